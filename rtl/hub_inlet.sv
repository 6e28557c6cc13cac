// Input stream behind a pin register: ready from a flop, beats kept or drained
//
// The owner says for the next cycle whether beats are taken or drained. Ready
// is registered, so room is reserved for a beat that may be accepted now and
// one in the next cycle. A drained beat is accepted at the pins and dropped.
// Ready follows the synchronizer output, a cycle ahead of the registered
// reset, so that it is low in the first cycle of a reset.
module hub_inlet #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,

  // pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // mode of the next cycle
  input  logic             take_next,
  input  logic             drain_next,

  // consumer
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data,

  // status
  output logic             taking,
  output logic             captured,
  output logic             empty,
  output logic             quiet
);

  logic             take_q;
  logic             pin_valid;
  logic [WIDTH-1:0] pin_data;
  logic             fifo_empty;
  logic [$clog2(DEPTH):0] fifo_count;
  logic [$clog2(DEPTH)+1:0] reserved;
  logic             room;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid & in_ready & take_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  hub_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pin_valid),
    .push_data (pin_data),
    .pop       (out_pop),
    .head      (out_data),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  // room for the beat in flight and one more
  assign reserved = ($clog2(DEPTH)+2)'(fifo_count)
                  + ($clog2(DEPTH)+2)'(pin_valid)
                  - ($clog2(DEPTH)+2)'(out_pop)
                  + ($clog2(DEPTH)+2)'(taking);
  assign room = (reserved < ($clog2(DEPTH)+2)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      in_ready <= 1'b0;
      take_q <= 1'b0;
    end else begin
      in_ready <= drain_next | (take_next & room);
      take_q <= take_next & room;
    end
  end

  assign out_valid = !fifo_empty;
  assign taking = in_ready & take_q;
  assign captured = pin_valid;
  assign empty = fifo_empty & !pin_valid;
  assign quiet = empty & !taking;

endmodule
