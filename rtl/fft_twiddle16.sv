// Multiply by an L=16 twiddle, sat16(rnd(v, 14)) on each part. A lane of
// the L=16 stage only sees W(0), W(4n), W(8n) and W(12n), so every part is
// 16384 y, 11585 (+-yr +-yi), or 15137 a + 6270 b with a and b the parts of
// y in some order and sign. The operands, with the sum of parts for 11585,
// are picked from the previous stage and registered. The next cycle runs
// them through one carry-save tree of fixed shifts, so the product is ready
// in the cycle after the sample, like that of fft_twiddle.
module fft_twiddle16 #(
  parameter int LANE = 1,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic [1:0]  quarter_early,
  input  logic [31:0] sample_early,
  input  logic [31:0] sample,
  output logic [31:0] product
);

  // W(k) = (round(16384 cos), round(-16384 sin)) of 2 pi k/64, for k a
  // multiple of 4
  function automatic int twiddle_re(input int k);
    case ((k % 64) / 4)
      0: return 16384;
      1: return 15137;
      2: return 11585;
      3: return 6270;
      4: return 0;
      5: return -6270;
      6: return -11585;
      7: return -15137;
      8: return -16384;
      9: return -15137;
      10: return -11585;
      11: return -6270;
      12: return 0;
      13: return 6270;
      14: return 11585;
      default: return 15137;
    endcase
  endfunction

  function automatic int twiddle_im(input int k);
    return twiddle_re(k + 16);
  endfunction

  // Quarter q of the lane uses W(4 n bitrev2(q)), conjugated for the inverse
  function automatic int angle(input int q);
    return 4 * LANE * (2 * (q % 2) + q / 2);
  endfunction

  // Coefficients of (yr, yi) in part p
  function automatic int coefficient(input int q, input int p, input int of_imag);
    int wr;
    int wi;
    wr = twiddle_re(angle(q));
    wi = INVERSE ? -twiddle_im(angle(q)) : twiddle_im(angle(q));
    if (p == 0) begin
      return (of_imag != 0) ? -wi : wr;
    end
    return (of_imag != 0) ? wr : wi;
  endfunction

  function automatic int magnitude(input int v);
    return (v < 0) ? -v : v;
  endfunction

  // How part p of quarter q is formed. A negated operand is taken as its
  // one's complement, and the missing ones are added back in the constant.
  typedef struct packed {
    logic        pass;
    logic        pass_imag;
    logic        pass_negate;
    logic        rotate;
    logic        swap;
    logic        negate_re;
    logic        negate_im;
    logic [30:0] constant;
  } recipe_t;

  function automatic recipe_t recipe(input int q, input int p);
    recipe_t r;
    int c_re;
    int c_im;
    int ones;
    c_re = coefficient(q, p, 0);
    c_im = coefficient(q, p, 1);
    r = '0;
    r.negate_re = c_re < 0;
    r.negate_im = c_im < 0;
    if (magnitude(c_re) == 16384 || magnitude(c_im) == 16384) begin
      r.pass = 1'b1;
      r.pass_imag = magnitude(c_im) == 16384;
      r.pass_negate = (c_re < 0) || (c_im < 0);
    end else if (magnitude(c_re) == 11585) begin
      r.rotate = 1'b1;
      ones = 11585 * (int'(c_re < 0) + int'(c_im < 0));
    end else if (magnitude(c_re) == 15137) begin
      ones = 15137 * int'(c_re < 0) + 6270 * int'(c_im < 0);
    end else begin
      r.swap = 1'b1;
      ones = 6270 * int'(c_re < 0) + 15137 * int'(c_im < 0);
    end
    r.constant = 31'(8192 + ones);
    return r;
  endfunction

  logic [1:0] quarter;

  always_ff @(posedge clk) begin
    quarter <= quarter_early;
  end

  for (genvar p = 0; p < 2; p++) begin : g_part
    recipe_t            early;
    recipe_t            late;
    logic signed [16:0] first_early;
    logic signed [16:0] second_early;
    logic signed [16:0] first;
    logic signed [16:0] second;
    logic               pass;
    logic               pass_imag;
    logic               pass_negate;
    logic [2:0]         rotate;
    logic signed [16:0] passed;
    logic signed [30:0] sum;
    logic signed [16:0] rounded;

    always_comb begin
      early = recipe(0, p);
      late = recipe(0, p);
      for (int q = 1; q < 4; q++) begin
        if (quarter_early == 2'(q)) begin
          early = recipe(q, p);
        end
        if (quarter == 2'(q)) begin
          late = recipe(q, p);
        end
      end
    end

    // Operands, a cycle ahead: first takes 15137 and second 6270, or both
    // take +-yr +-yi
    always_comb begin
      first_early = 17'($signed((early.swap ? sample_early[31:16] : sample_early[15:0])
                                ^ {16{early.swap ? early.negate_im : early.negate_re}}));
      second_early = 17'($signed((early.swap ? sample_early[15:0] : sample_early[31:16])
                                 ^ {16{early.swap ? early.negate_re : early.negate_im}}));
      if (early.rotate) begin
        first_early = 17'($signed(sample_early[15:0] ^ {16{early.negate_re}}))
                    + 17'($signed(sample_early[31:16] ^ {16{early.negate_im}}));
        second_early = first_early;
      end
    end

    // The rotate select is kept three times to spread its load
    always_ff @(posedge clk) begin
      first <= first_early;
      second <= second_early;
      pass <= early.pass;
      pass_imag <= early.pass_imag;
      pass_negate <= early.pass_negate;
      rotate <= {3{early.rotate}};
    end

    // 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1 on first, then on second either
    // 6270 = 2^13 - 2^11 + 2^7 - 2 or, for 11585 = 15137 - 3552, the
    // -3552 = -2^12 + 2^9 + 2^5
    always_comb begin
      sum = (31'(first) <<< 14) - (31'(first) <<< 10) - (31'(first) <<< 8) + (31'(first) <<< 5) + 31'(first)
          + (rotate[0] ? -(31'(second) <<< 12) : (31'(second) <<< 13))
          + (rotate[1] ? (31'(second) <<< 9) : -(31'(second) <<< 11))
          + (rotate[2] ? (31'(second) <<< 5) : (31'(second) <<< 7))
          - (rotate[2] ? 31'sd0 : (31'(second) <<< 1))
          + $signed(late.constant);
    end

    // Round, saturate, or pass +-16384 y through
    assign rounded = sum[30:14];
    assign passed = pass_imag ? 17'($signed(sample[31:16])) : 17'($signed(sample[15:0]));

    always_comb begin
      if (pass) begin
        if (pass_negate) begin
          product[16*p +: 16] = (passed == -17'sd32768) ? 16'h7fff : 16'(-passed);
        end else begin
          product[16*p +: 16] = passed[15:0];
        end
      end else if (rounded > 17'sd32767) begin
        product[16*p +: 16] = 16'h7fff;
      end else if (rounded < -17'sd32768) begin
        product[16*p +: 16] = 16'h8000;
      end else begin
        product[16*p +: 16] = rounded[15:0];
      end
    end
  end

endmodule
