// Twiddles of the L=16 stage, by lane, direction and quarter
module fft_rom16 (
  input  logic [1:0]  lane,
  input  logic        inverse,
  input  logic [1:0]  quarter,
  output logic [65:0] twiddle
);

  // Entries hold {3 wi, wi, 3 wr, wr}, where (wr, wi) are round(16384 cos)
  // and round(-16384 sin) of the angle 2 pi k/64, conjugated for the
  // inverse. Lane 0 and quarter 0 have k = 0.
  always_comb begin
    case ({lane, inverse, quarter})
      5'd9: twiddle = {-17'sd34755, -16'sd11585, 17'sd34755, 16'sd11585};
      5'd10: twiddle = {-17'sd18810, -16'sd6270, 17'sd45411, 16'sd15137};
      5'd11: twiddle = {-17'sd45411, -16'sd15137, 17'sd18810, 16'sd6270};
      5'd13: twiddle = {17'sd34755, 16'sd11585, 17'sd34755, 16'sd11585};
      5'd14: twiddle = {17'sd18810, 16'sd6270, 17'sd45411, 16'sd15137};
      5'd15: twiddle = {17'sd45411, 16'sd15137, 17'sd18810, 16'sd6270};
      5'd17: twiddle = {-17'sd49152, -16'sd16384, 17'sd0, 16'sd0};
      5'd18: twiddle = {-17'sd34755, -16'sd11585, 17'sd34755, 16'sd11585};
      5'd19: twiddle = {-17'sd34755, -16'sd11585, -17'sd34755, -16'sd11585};
      5'd21: twiddle = {17'sd49152, 16'sd16384, 17'sd0, 16'sd0};
      5'd22: twiddle = {17'sd34755, 16'sd11585, 17'sd34755, 16'sd11585};
      5'd23: twiddle = {17'sd34755, 16'sd11585, -17'sd34755, -16'sd11585};
      5'd25: twiddle = {-17'sd34755, -16'sd11585, -17'sd34755, -16'sd11585};
      5'd26: twiddle = {-17'sd45411, -16'sd15137, 17'sd18810, 16'sd6270};
      5'd27: twiddle = {17'sd18810, 16'sd6270, -17'sd45411, -16'sd15137};
      5'd29: twiddle = {17'sd34755, 16'sd11585, -17'sd34755, -16'sd11585};
      5'd30: twiddle = {17'sd45411, 16'sd15137, 17'sd18810, 16'sd6270};
      5'd31: twiddle = {-17'sd18810, -16'sd6270, -17'sd45411, -16'sd15137};
      default: twiddle = {17'sd0, 16'sd0, 17'sd49152, 16'sd16384};
    endcase
  end

endmodule
