// Difference of I2: the inverse output aligned to Q1.15, minus the exit wave
module spectral_difference
  import epie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [INDEX_W-1:0]  in_index,
  input  logic [5:0]          in_scale,
  input  logic                in_bad,
  input  logic [VECTOR_W-1:0] in_data,
  input  logic [VECTOR_W-1:0] exit_wave,
  output logic                df_valid,
  output logic [INDEX_W-1:0]  df_index,
  output logic [VECTOR_W-1:0] df_data
);

  localparam int PARTS = 2 * LANES;

  // Part m with F fraction bits goes to Q1.15 as m << (15 - F), or as
  // rnd(m, F - 15) for F > 15. We take bits 17:0 of (m << 16) >>> F, which
  // hold the aligned value in 17 bits and the bit below it, and the
  // subtraction adds that bit as the rounding. A left shift overflows 17
  // bits when |m| needs more than F + 1 bits; it is found beside the
  // shifter and clamped without rounding, which still saturates the
  // difference the same way.
  function automatic logic [17:0] align(input logic signed [15:0] m, input logic [5:0] scale, input logic [14:0] too_wide);
    logic signed [31:0] wide;
    logic [31:0]        shifted;
    logic [14:0]        magnitude;
    wide = {m, 16'd0};
    shifted = wide >>> scale;
    magnitude = m[14:0] ^ {15{m[15]}};
    if ((magnitude & too_wide) != 15'd0) begin
      return m[15] ? {-17'sd65536, 1'b0} : {17'sd65535, 1'b0};
    end
    return shifted[17:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [18:0] v);
    if (v > 19'sd32767) begin
      return 16'sd32767;
    end
    if (v < -19'sd32768) begin
      return -16'sd32768;
    end
    return v[15:0];
  endfunction

  // Magnitude bits beyond F + 1, none for F of 14 and more
  logic [14:0] too_wide;

  always_comb begin
    for (int b = 0; b < 15; b++) begin
      too_wide[b] = 6'(b) > in_scale;
    end
  end

  // Alignment
  logic               aligned_valid;
  logic [INDEX_W-1:0] aligned_index;
  logic               aligned_bad;
  logic signed [16:0] aligned [PARTS];
  logic [PARTS-1:0]   round_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_index <= in_index;
    aligned_bad <= in_bad;
    for (int part = 0; part < PARTS; part++) begin
      {aligned[part], round_up[part]} <= align(in_data[16*part +: 16], in_scale, too_wide);
    end
  end

  // Subtraction into the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      df_valid <= 1'b0;
    end else begin
      df_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    df_index <= aligned_index;
    for (int part = 0; part < PARTS; part++) begin
      if (aligned_bad) begin
        df_data[16*part +: 16] <= 16'd0;
      end else begin
        df_data[16*part +: 16] <= sat16(19'(aligned[part]) + 19'(round_up[part]) - 19'(signed'(exit_wave[16*part +: 16])));
      end
    end
  end

endmodule
