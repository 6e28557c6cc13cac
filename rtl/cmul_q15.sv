// Complex product of two Q1.15 samples, with each part formed exactly and
// narrowed as sat16(rnd(v, 15)). The product appears three cycles after a and
// b, and conj_a takes the conjugate of a. Each 16x16 product is split at the
// middle of its b part, so the first stage holds only 16x8 multipliers. The
// second stage adds the halves with the rounding constant, the third saturates.
module cmul_q15 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        conj_a,
  output logic [31:0] product
);

  localparam logic signed [32:0] ROUND = 33'sd16384;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re = b[15:0];
  assign b_im = b[31:16];

  // 16x8 partial products. They take most of the cycle, so a and b must come
  // straight from registers.
  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;

  assign rr_high = a_re * $signed(b_re[15:8]);
  assign rr_low = a_re * $signed({1'b0, b_re[7:0]});
  assign ii_high = a_im * $signed(b_im[15:8]);
  assign ii_low = a_im * $signed({1'b0, b_im[7:0]});
  assign ri_high = a_re * $signed(b_im[15:8]);
  assign ri_low = a_re * $signed({1'b0, b_im[7:0]});
  assign ir_high = a_im * $signed(b_re[15:8]);
  assign ir_low = a_im * $signed({1'b0, b_re[7:0]});

  logic signed [23:0] rr_high_q;
  logic signed [23:0] rr_low_q;
  logic signed [23:0] ii_high_q;
  logic signed [23:0] ii_low_q;
  logic signed [23:0] ri_high_q;
  logic signed [23:0] ri_low_q;
  logic signed [23:0] ir_high_q;
  logic signed [23:0] ir_low_q;
  logic               conj_q;

  always_ff @(posedge clk) begin
    rr_high_q <= rr_high;
    rr_low_q <= rr_low;
    ii_high_q <= ii_high;
    ii_low_q <= ii_low;
    ri_high_q <= ri_high;
    ri_low_q <= ri_low;
    ir_high_q <= ir_high;
    ir_low_q <= ir_low;
    conj_q <= conj_a;
  end

  // Sums of the halves
  logic signed [32:0] rr_high_wide;
  logic signed [32:0] rr_low_wide;
  logic signed [32:0] ii_high_wide;
  logic signed [32:0] ii_low_wide;
  logic signed [32:0] ri_high_wide;
  logic signed [32:0] ri_low_wide;
  logic signed [32:0] ir_high_wide;
  logic signed [32:0] ir_low_wide;

  assign rr_high_wide = 33'(rr_high_q);
  assign rr_low_wide = 33'(rr_low_q);
  assign ii_high_wide = 33'(ii_high_q);
  assign ii_low_wide = 33'(ii_low_q);
  assign ri_high_wide = 33'(ri_high_q);
  assign ri_low_wide = 33'(ri_low_q);
  assign ir_high_wide = 33'(ir_high_q);
  assign ir_low_wide = 33'(ir_low_q);

  // The subtracted product is inverted and its two carries are added back,
  // which keeps the sign choice out of the multipliers.
  logic               re_negate;
  logic               im_negate;
  logic signed [32:0] re_flip;
  logic signed [32:0] im_flip;
  logic signed [32:0] re_carry;
  logic signed [32:0] im_carry;

  assign re_negate = ~conj_q;
  assign im_negate = conj_q;
  assign re_flip = {33{re_negate}};
  assign im_flip = {33{im_negate}};
  assign re_carry = {31'd0, re_negate, 1'b0};
  assign im_carry = {31'd0, im_negate, 1'b0};

  logic signed [32:0] re_sum;
  logic signed [32:0] im_sum;

  assign re_sum = (rr_high_wide <<< 8) + rr_low_wide + ((ii_high_wide <<< 8) ^ re_flip) + (ii_low_wide ^ re_flip) + re_carry + ROUND;
  assign im_sum = (ri_high_wide <<< 8) + ri_low_wide + ((ir_high_wide <<< 8) ^ im_flip) + (ir_low_wide ^ im_flip) + im_carry + ROUND;

  logic signed [17:0] re_rounded;
  logic signed [17:0] im_rounded;

  always_ff @(posedge clk) begin
    re_rounded <= re_sum[32:15];
    im_rounded <= im_sum[32:15];
  end

  // Saturation
  logic [15:0] re_narrow;
  logic [15:0] im_narrow;

  always_comb begin
    if (re_rounded[17:15] == 3'b000 || re_rounded[17:15] == 3'b111) begin
      re_narrow = re_rounded[15:0];
    end else begin
      re_narrow = re_rounded[17] ? 16'h8000 : 16'h7fff;
    end
    if (im_rounded[17:15] == 3'b000 || im_rounded[17:15] == 3'b111) begin
      im_narrow = im_rounded[15:0];
    end else begin
      im_narrow = im_rounded[17] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    product <= {im_narrow, re_narrow};
  end

endmodule
