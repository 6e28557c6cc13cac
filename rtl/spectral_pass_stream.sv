// Walk of the VECTORS_PER_FRAME steps of a pass, a fixed number of cycles
// after its command
module spectral_pass_stream
  import epie_pkg::*;
#(
  parameter int DELAY = 10,
  parameter int CONTEXT_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [CONTEXT_W-1:0] start_context,
  output logic                 waiting,
  output logic                 active,
  output logic [INDEX_W-1:0]   index,
  output logic [CONTEXT_W-1:0] pass_context
);

  // A command may come while the previous walk still runs, so it waits here
  // with its own context. DELAY (at least 2) is below a pass, so one slot is
  // enough.
  localparam int WAIT_W = $clog2(DELAY);

  if (DELAY < 2 || DELAY >= VECTORS_PER_FRAME) begin : g_bad_delay
    $error("spectral_pass_stream: DELAY out of range");
  end

  logic                 pending;
  logic [WAIT_W-1:0]    wait_count;
  logic [CONTEXT_W-1:0] pending_context;
  logic                 launch;

  assign launch = pending & (wait_count == '0);
  assign waiting = pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wait_count <= WAIT_W'(DELAY - 2);
      pending_context <= start_context;
    end else if (pending) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // Steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
    end else if (active && index == INDEX_W'(VECTORS_PER_FRAME - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      index <= '0;
      pass_context <= pending_context;
    end else if (active) begin
      index <= index + 1'b1;
    end
  end

endmodule
