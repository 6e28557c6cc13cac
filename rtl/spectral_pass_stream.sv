// Walk of the 512 steps of a pass, a fixed number of cycles after its command
module spectral_pass_stream #(
  parameter int DELAY = 10,
  parameter int CONTEXT_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [CONTEXT_W-1:0] start_context,
  output logic                 waiting,
  output logic                 active,
  output logic [8:0]           index,
  output logic [CONTEXT_W-1:0] pass_context
);

  // A command may come while the previous walk still runs, so it waits here
  // with its own context. DELAY (2 to 65) is below 512, so one slot is
  // enough.
  logic                 pending;
  logic [5:0]           wait_count;
  logic [CONTEXT_W-1:0] pending_context;
  logic                 launch;

  assign launch = pending & (wait_count == 6'd0);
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
      wait_count <= 6'(DELAY - 2);
      pending_context <= start_context;
    end else if (pending) begin
      wait_count <= wait_count - 6'd1;
    end
  end

  // Steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
    end else if (active && index == 9'd511) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      index <= 9'd0;
      pass_context <= pending_context;
    end else if (active) begin
      index <= index + 9'd1;
    end
  end

endmodule
