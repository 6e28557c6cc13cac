// One vectoring step of the CORDIC: turns (x, y) towards y = 0 and keeps
// the direction taken. x is never negative here.
module cordic_vector_step #(
  parameter int STEP = 0,
  parameter int WIDTH_IN = 17,
  parameter int WIDTH_OUT = 16
) (
  input  logic                        clk,
  input  logic [16:0]                 x_in,
  input  logic signed [WIDTH_IN-1:0]  y_in,
  output logic [16:0]                 x_out,
  output logic signed [WIDTH_OUT-1:0] y_out,
  output logic                        up
);

  logic signed [18:0] x_wide;
  logic signed [18:0] y_wide;
  logic signed [18:0] x_next;
  logic signed [18:0] y_next;

  always_comb begin
    x_wide = {2'b00, x_in};
    y_wide = 19'(y_in);
    if (y_in >= 0) begin
      x_next = x_wide + (y_wide >>> STEP);
      y_next = y_wide - (x_wide >>> STEP);
    end else begin
      x_next = x_wide - (y_wide >>> STEP);
      y_next = y_wide + (x_wide >>> STEP);
    end
  end

  always_ff @(posedge clk) begin
    x_out <= x_next[16:0];
    y_out <= y_next[WIDTH_OUT-1:0];
    up <= y_in >= 0;
  end

endmodule
