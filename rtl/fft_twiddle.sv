// Complex multiply by a Q2.14 twiddle in two cycles, sat16(rnd(v, 14)) on
// each part. Radix-8 Booth digits of the sample parts pick w, 2w, 3w or 4w
// of a twiddle part (3w comes with the twiddle), and the 13 rows of a part
// are reduced to three carry-save rows, which are registered. The second
// cycle adds them, rounds and saturates, so the product leaves one register
// after the sample.
module fft_twiddle (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [65:0] twiddle,
  output logic [31:0] product
);

  // Every row stands as {~sign, low 17 bits} minus 2^17 at its place, and
  // the minus terms of all twelve rows sum to -0x49240000 (mod 2^33). The
  // rounding constant 2^13 comes with them.
  localparam logic [32:0] BIAS = 33'h0_0000_2000 - 33'h0_4924_0000;

  // Radix-8 digit j of y as {negative, 4, 3, 2, 1}, one-hot in magnitude.
  // With p, q, r the changes between neighbouring bits of the window, the
  // magnitude is 1 for ~p & r, 2 for q & ~r, 3 for p & r and 4 for
  // p & ~q & ~r.
  function automatic logic [4:0] booth_digit(input logic [15:0] y, input int j);
    logic [17:0] extended;
    logic [3:0]  window;
    logic        p;
    logic        q;
    logic        r;
    extended = {{2{y[15]}}, y};
    window = {extended[3*j+2], extended[3*j+1], extended[3*j], (j == 0) ? 1'b0 : extended[3*j-1]};
    p = window[3] ^ window[2];
    q = window[2] ^ window[1];
    r = window[1] ^ window[0];
    return {window[3], p & ~q & ~r, p & r, q & ~r, ~p & r};
  endfunction

  // Row of a digit times w, without its sign extension, and the one to add
  // at its lowest bit when the row is negative
  function automatic logic [18:0] booth_row(input logic [4:0] digit, input logic [32:0] multiples,
                                            input logic subtract);
    logic [17:0] single;
    logic [17:0] triple;
    logic [17:0] row;
    logic        negative;
    single = 18'($signed(multiples[15:0]));
    triple = 18'($signed(multiples[32:16]));
    row = ({18{digit[0]}} & single)
        | ({18{digit[1]}} & (single << 1))
        | ({18{digit[2]}} & triple)
        | ({18{digit[3]}} & (single << 2));
    negative = digit[4] ^ subtract;
    row = row ^ {18{negative}};
    return {negative, ~row[17], row[16:0]};
  endfunction

  // Full adders on every bit, carry moved up one place
  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[31:0], 1'b0, sum};
  endfunction

  // Three rows that sum to y1 w1 + s y2 w2, with s = -1 when subtract is
  // set. The one of a negative row goes into the free low bits of the next
  // row of its product; those of the two last rows go into the constants.
  function automatic logic [98:0] carry_save(input logic [15:0] y1, input logic [32:0] w1,
                                             input logic [15:0] y2, input logic [32:0] w2,
                                             input logic subtract);
    logic [32:0] level0 [13];
    logic [32:0] level1 [9];
    logic [32:0] level2 [6];
    logic [32:0] level3 [4];
    logic [18:0] row1;
    logic [18:0] row2;
    logic        carry1;
    logic        carry2;
    carry1 = 1'b0;
    carry2 = 1'b0;
    for (int j = 0; j < 6; j++) begin
      row1 = booth_row(booth_digit(y1, j), w1, 1'b0);
      row2 = booth_row(booth_digit(y2, j), w2, subtract);
      level0[j] = 33'(row1[17:0]) << (3 * j);
      level0[j+6] = 33'(row2[17:0]) << (3 * j);
      if (j > 0) begin
        level0[j][3*j-3] = carry1;
        level0[j+6][3*j-3] = carry2;
      end
      carry1 = row1[18];
      carry2 = row2[18];
    end
    level0[12] = BIAS | (33'(carry1 ^ carry2) << 15) | (33'(carry1 & carry2) << 16);
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(level0[3*i], level0[3*i+1], level0[3*i+2]);
    end
    level1[8] = level0[12];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    return {level3[3], compress(level3[0], level3[1], level3[2])};
  endfunction

  // Carry-save rows of both parts. Of the rows {extra, carry, sum}, the
  // tree always leaves bits 1:0 of carry and bits 32, 9:8 and 6:0 of extra
  // at zero, so those are not stored.
  function automatic logic [86:0] packed_rows(input logic [98:0] rows);
    return {rows[97:76], rows[73], rows[65:35], rows[32:0]};
  endfunction

  function automatic logic [98:0] unpacked_rows(input logic [86:0] stored);
    return {1'b0, stored[86:65], 2'b00, stored[64], 7'd0, stored[63:33], 2'b00, stored[32:0]};
  endfunction

  logic [86:0] rows_re;
  logic [86:0] rows_im;

  always_ff @(posedge clk) begin
    rows_re <= packed_rows(carry_save(sample[15:0], twiddle[32:0], sample[31:16], twiddle[65:33], 1'b1));
    rows_im <= packed_rows(carry_save(sample[15:0], twiddle[65:33], sample[31:16], twiddle[32:0], 1'b0));
  end

  // Add, round and saturate
  function automatic logic [15:0] resolved(input logic [98:0] rows);
    logic [65:0] pair;
    logic [32:0] sum;
    logic signed [18:0] rounded;
    pair = compress(rows[32:0], rows[65:33], rows[98:66]);
    sum = pair[32:0] + pair[65:33];
    rounded = sum[32:14];
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign product = {resolved(unpacked_rows(rows_im)), resolved(unpacked_rows(rows_re))};

endmodule
