// One rotation step of the CORDIC on (u, v), 18-bit wrapping arithmetic,
// in the direction that the vectoring step took
module cordic_rotate_step #(
  parameter int STEP = 2
) (
  input  logic        clk,
  input  logic [17:0] u_in,
  input  logic [17:0] v_in,
  input  logic        up,
  output logic [17:0] u_out,
  output logic [17:0] v_out
);

  logic signed [17:0] u;
  logic signed [17:0] v;

  assign u = u_in;
  assign v = v_in;

  always_ff @(posedge clk) begin
    if (up) begin
      u_out <= u - (v >>> STEP);
      v_out <= v + (u >>> STEP);
    end else begin
      u_out <= u + (v >>> STEP);
      v_out <= v - (u >>> STEP);
    end
  end

endmodule
