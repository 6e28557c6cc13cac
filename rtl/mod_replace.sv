// Modulus replacement of LANES samples a cycle, one CORDIC lane each
module mod_replace
  import epie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [VECTOR_W-1:0] in_spectrum,
  input  logic [16*LANES-1:0] in_amplitude,
  input  logic signed [4:0]   in_scale,
  output logic                out_valid,
  output logic [VECTOR_W-1:0] out_spectrum
);

  // Every lane takes 16 cycles, which is MODREP_LATENCY
  logic [MODREP_LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[MODREP_LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[MODREP_LATENCY];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cordic_lane u_lane (
      .clk       (clk),
      .sample    (in_spectrum[32*l +: 32]),
      .amplitude (in_amplitude[16*l +: 16]),
      .scale     (in_scale),
      .result    (out_spectrum[32*l +: 32])
    );
  end

endmodule
