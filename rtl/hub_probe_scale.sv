// Probe lanes to the tiles: P for a gather, Q = alpha * conj(P) for an update
//
// A radix-4 product in carry-save form: the factor is recoded into nine
// signed digits as it is registered, the first stage reduces the nine rows to
// a sum and a carry word, the second adds them with the rounding constant and
// the output stage saturates. A negated row enters as its bit inverse, and
// the one that completes the negation sits in the empty low end of the next
// row (the last one goes with the rounding constant). The conjugate is taken
// by negating the digits of the imaginary parts. A gather multiplies by 1.0 (4096) without the
// conjugate, so the rounding returns P unchanged.
module hub_probe_scale
  import epie_pkg::*;
(
  input  logic         clk,

  // cycle c+1 of the probe read
  input  logic [1:0]   amount,
  input  logic         update,
  input  logic [15:0]  alpha,

  // cycle c+2
  input  logic [VECTOR_W-1:0] lanes,

  // cycle c+5, tile t in bits 64t+63:64t
  output logic [255:0] tiles
);

  localparam logic [15:0] UNITY = 16'd4096;
  localparam int DIGITS = 9;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  // digits of a factor, negated on request; a zero digit stays positive
  function automatic digit_t [DIGITS-1:0] recode(input logic [15:0] factor, input logic invert);
    logic [18:0] bits;
    logic [2:0]  triple;
    digit_t [DIGITS-1:0] digit;
    bits = {2'b00, factor, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      triple = bits[2*j +: 3];
      digit[j].one = triple[1] ^ triple[0];
      digit[j].two = (triple == 3'b011) || (triple == 3'b100);
      digit[j].negative = (triple[2] ^ invert) && (digit[j].one || digit[j].two);
    end
    return digit;
  endfunction

  // 3:2 compression, carries moved up one place
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [1:0]                  amount_q;
  digit_t [DIGITS-1:0]         plain;
  digit_t [DIGITS-1:0]         conjugate;
  logic [255:0]                rotated;
  logic [15:0]                 sample [16];
  digit_t [DIGITS-1:0]         digits [16];
  logic [31:0]                 sum_word [16];
  logic [31:0]                 carry_word [16];
  logic                        last_negative [16];
  logic signed [19:0]          shifted [16];

  rotate_down #(
    .WIDTH (32)
  ) u_rotate (
    .amount (amount_q),
    .lanes  (lanes),
    .tiles  (rotated)
  );

  // recoded factor, then one copy a part to keep the fanout of a digit to
  // one row
  always_ff @(posedge clk) begin
    amount_q <= amount;
    plain <= recode(update ? alpha : UNITY, 1'b0);
    conjugate <= recode(update ? alpha : UNITY, update);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      sample[p] <= rotated[16*p +: 16];
      digits[p] <= (p % 2 == 1) ? conjugate : plain;
    end
  end

  // rows and their reduction to sum and carry
  for (genvar p = 0; p < 16; p++) begin : g_product
    digit_t [DIGITS-1:0] digit;
    logic [31:0]         row [DIGITS];
    logic [16:0]         single;
    logic [16:0]         double;
    logic [63:0]         level1 [3];
    logic [63:0]         level2 [2];
    logic [63:0]         level3;
    logic [63:0]         level4;

    assign digit = digits[p];
    assign single = {sample[p][15], sample[p]};
    assign double = {sample[p], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_row
      logic [16:0] magnitude;

      assign magnitude = ({17{digit[j].one}} & single) | ({17{digit[j].two}} & double);
      if (j == 0) begin : g_first
        assign row[j] = {{15{magnitude[16]}}, magnitude} ^ {32{digit[j].negative}};
      end else begin : g_next
        assign row[j] = (({{15{magnitude[16]}}, magnitude} ^ {32{digit[j].negative}}) << (2 * j))
                      | (32'(digit[j-1].negative) << (2 * j - 2));
      end
    end

    assign level1[0] = compress(row[0], row[1], row[2]);
    assign level1[1] = compress(row[3], row[4], row[5]);
    assign level1[2] = compress(row[6], row[7], row[8]);
    assign level2[0] = compress(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
    assign level2[1] = compress(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
    assign level3 = compress(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
    assign level4 = compress(level3[31:0], level3[63:32], level2[1][63:32]);

    always_ff @(posedge clk) begin
      sum_word[p] <= level4[31:0];
      carry_word[p] <= level4[63:32];
      last_negative[p] <= digit[DIGITS-1].negative;
    end

    // rnd(v, 12); a product of 16 by 16 bits fits 32 bits
    logic [31:0] total;
    logic [31:0] constant;

    assign constant = (32'(last_negative[p]) << (2 * DIGITS - 2)) | 32'd2048;
    assign total = sum_word[p] + carry_word[p] + constant;

    always_ff @(posedge clk) begin
      shifted[p] <= signed'(total[31:12]);
    end

    // sat16
    assign tiles[16*p +: 16] = (shifted[p] > 20'sd32767) ? 16'h7fff
                             : (shifted[p] < -20'sd32768) ? 16'h8000
                             : shifted[p][15:0];
  end

endmodule
