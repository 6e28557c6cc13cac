// 64-point FFT engine, two transforms side by side, FFT_POINTS positions of
// each per cycle (position FFT_POINTS*g + l of group g in lane l, the second
// transform in the upper half of the lanes). Every lane owns one shift
// register of FFT_LATENCY stages that the forward and the inverse share: the
// butterflies of each direction read and write it at their own taps, picked
// by the tag (valid, direction, group) that moves along with the data. A
// butterfly of stride s positions pairs lanes in one stage when s is below
// FFT_POINTS, and otherwise pairs stages s/FFT_POINTS apart in one lane. The
// taps are placed so that both directions reach the L=64 twiddle multiplier
// at the same stage, which is then shared too. A pair of transforms leaves
// exactly FFT_LATENCY cycles after it came.
module fft_engine
  import epie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [GROUP_W-1:0]  in_group,
  input  logic                in_inverse,
  input  logic signed [4:0]   in_shift,
  input  logic [VECTOR_W-1:0] in_data,
  output logic                out_valid,
  output logic [GROUP_W-1:0]  out_group,
  output logic [VECTOR_W-1:0] out_data
);

  localparam int DEPTH = FFT_LATENCY;
  localparam int P = FFT_POINTS;
  localparam int LP = $clog2(FFT_POINTS);

  // Schedule. Step s of the forward transform has stride 2^(5-s), step s of
  // the inverse stride 2^s. A step at tap k reads its newer operand in stage
  // k and its older one in stage k+D (D = stride/P, 0 across lanes) and
  // writes stages k+1 and k+D+1, so the next step can read from k+D+1 on.
  // An if and not a ?:, because Verilator's line coverage faults on a ?:
  // here once the tap functions are inlined in the unrolled control loop.
  function automatic int span(input int stride);
    if (stride >= P) begin
      return stride / P + 1;
    end
    return 1;
  endfunction

  function automatic int tw64_tap();
    return 2 + span(32) + span(16);
  endfunction

  function automatic int fwd_tap(input int s);
    case (s)
      0: return 2;
      1: return 2 + span(32);
      2: return tw64_tap() + 2;
      3: return tw64_tap() + 2 + span(8);
      4: return tw64_tap() + 2 + span(8) + span(4) + 2;
      default: return tw64_tap() + 2 + span(8) + span(4) + 2 + span(2);
    endcase
  endfunction

  function automatic int fwd_tw16_tap();
    return tw64_tap() + 2 + span(8) + span(4);
  endfunction

  function automatic int inv_tap(input int s);
    int first;
    first = tw64_tap() - span(8) - span(4) - 2 - span(2) - span(1);
    case (s)
      0: return first;
      1: return first + span(1);
      2: return first + span(1) + span(2) + 2;
      3: return first + span(1) + span(2) + 2 + span(4);
      4: return tw64_tap() + 2;
      default: return tw64_tap() + 2 + span(16);
    endcase
  endfunction

  function automatic int inv_tw16_tap();
    return inv_tap(1) + span(2);
  endfunction

  localparam int TW64 = tw64_tap();
  localparam int FWD_TW16 = fwd_tw16_tap();
  localparam int INV_TW16 = inv_tw16_tap();

  if (inv_tap(0) < 2 || fwd_tap(5) + span(1) > DEPTH || inv_tap(5) + span(32) != DEPTH) begin : g_bad_schedule
    $error("fft_engine: taps do not fit FFT_LATENCY");
  end

  // Arithmetic helpers
  // Halvings round half to even: add one to the floor when the dropped bit
  // is set and the kept LSB is odd. The result is held to +-32767, so that a
  // part turned by -j or +j never needs a saturating negation.
  function automatic logic [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] s;
    logic [15:0]        half;
    s = 17'(a) + 17'(b);
    half = s[16:1] + 16'(s[0] & s[1]);
    if (half == 16'h8000) begin
      return 16'h8001;
    end
    return half;
  endfunction

  function automatic logic [15:0] half_diff(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [17:0] s;
    logic [16:0]        half;
    s = 18'(a) - 18'(b);
    half = s[17:1] + 17'(s[0] & s[1]);
    if (half[16] != half[15]) begin
      return 16'h7fff;
    end
    if (half[15:0] == 16'h8000) begin
      return 16'h8001;
    end
    return half[15:0];
  endfunction

  function automatic logic [31:0] bf_sum(input logic [31:0] a, input logic [31:0] b);
    return {half_sum(a[31:16], b[31:16]), half_sum(a[15:0], b[15:0])};
  endfunction

  function automatic logic [31:0] bf_diff(input logic [31:0] a, input logic [31:0] b);
    return {half_diff(a[31:16], b[31:16]), half_diff(a[15:0], b[15:0])};
  endfunction

  // Butterfly of a and x, with x turned by -j or +j first. Only differences
  // are ever turned, and a difference lies in [-32767, 32767], so instead of
  // negating a part, x comes with its parts swapped (the butterfly that wrote
  // it swaps them) and the sum and difference of the part that would be
  // negated are traded: the imaginary part for -j, the real part for +j.
  // Returns {difference, sum}.
  function automatic logic [63:0] butterfly(input logic [31:0] a, input logic [31:0] x,
                                            input logic trade_im, input logic trade_re);
    logic [31:0] sum;
    logic [31:0] difference;
    sum = bf_sum(a, x);
    difference = bf_diff(a, x);
    return {trade_im ? sum[31:16] : difference[31:16], trade_re ? sum[15:0] : difference[15:0],
            trade_im ? difference[31:16] : sum[31:16], trade_re ? difference[15:0] : sum[15:0]};
  endfunction

  function automatic logic [31:0] swapped(input logic [31:0] x);
    return {x[15:0], x[31:16]};
  endfunction

  // Input normalization: sat16(v << amount), or rnd(v, 1) when halving. The
  // mask marks the bits of v that the shift pushes into or past the sign.
  function automatic logic [15:0] normalize(input logic signed [15:0] v, input logic halve,
                                            input logic [3:0] amount, input logic [14:0] mask);
    logic signed [16:0] halved;
    logic [15:0]        shifted;
    logic               overflow;
    halved = 17'(v) + 17'sd1;
    shifted = v << amount;
    overflow = |((v[14:0] ^ {15{v[15]}}) & mask);
    if (halve) begin
      return halved[16:1];
    end
    if (overflow) begin
      return v[15] ? 16'h8000 : 16'h7fff;
    end
    return shifted;
  endfunction

  // Twiddles as {3 wi, wi, 3 wr, wr}, with (wr, wi) = round(16384 cos) and
  // round(-16384 sin) of the angle 2 pi k/64, conjugated for the inverse
  function automatic int cos_quarter(input int k);
    case (k)
      0: return 16384;
      1: return 16305;
      2: return 16069;
      3: return 15679;
      4: return 15137;
      5: return 14449;
      6: return 13623;
      7: return 12665;
      8: return 11585;
      9: return 10394;
      10: return 9102;
      11: return 7723;
      12: return 6270;
      13: return 4756;
      14: return 3196;
      15: return 1606;
      default: return 0;
    endcase
  endfunction

  function automatic int cos64(input int k);
    int r;
    r = k % 64;
    if (r <= 16) return cos_quarter(r);
    if (r <= 32) return -cos_quarter(32 - r);
    if (r <= 48) return -cos_quarter(r - 32);
    return cos_quarter(64 - r);
  endfunction

  function automatic logic [65:0] twiddle_word(input int k, input logic inverse);
    int wr;
    int wi;
    wr = cos64(k);
    wi = cos64(k + 48);
    if (!inverse) begin
      wi = -wi;
    end
    return {17'(3 * wi), 16'(wi), 17'(3 * wr), 16'(wr)};
  endfunction

  // Twiddle exponent of position p in a block of 4^level points: the
  // quarter q and the offset n in the quarter give k = bitrev2(q) n 64/L
  function automatic int twiddle_k(input int p, input int length);
    int q;
    int n;
    q = (p % length) / (length / 4);
    n = p % (length / 4);
    return (2 * (q % 2) + q / 2) * n * (64 / length);
  endfunction

  function automatic logic [65:0] twiddle_of(input int lane, input logic [GROUP_W-1:0] group,
                                             input int length, input logic inverse);
    return twiddle_word(twiddle_k(P * int'(group) + lane, length), inverse);
  endfunction

  // Bit b of the position of lane l in a group
  function automatic logic position_bit(input int lane, input int b, input logic [GROUP_W-1:0] group);
    if (b < LP) begin
      return 1'((lane >> b) & 1);
    end
    return group[b - LP];
  endfunction

  // Tags
  logic [DEPTH:1]     tag_valid;
  logic [DEPTH:1]     tag_inverse;
  logic [GROUP_W-1:0] tag_group [1:DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_inverse <= {tag_inverse[DEPTH-1:1], in_inverse};
    tag_group[1] <= in_group;
    for (int k = 2; k <= DEPTH; k++) begin
      tag_group[k] <= tag_group[k-1];
    end
  end

  // Twiddles by lane position, looked up a stage ahead. The L=64 ones are
  // shared by both directions and by the lanes of both transforms.
  logic [65:0] twiddle64 [P];
  logic [65:0] twiddle16_fwd [P];
  logic [65:0] twiddle16_inv [P];

  always_ff @(posedge clk) begin
    for (int l = 0; l < P; l++) begin
      twiddle64[l] <= twiddle_of(l, tag_group[TW64-1], 64, tag_inverse[TW64-1]);
      twiddle16_fwd[l] <= twiddle_of(l, tag_group[FWD_TW16-1], 16, 1'b0);
      twiddle16_inv[l] <= twiddle_of(l, tag_group[INV_TW16-1], 16, 1'b1);
    end
  end

  // Shift registers of all lanes
  logic [31:0] stage [LANES][1:DEPTH];

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    localparam int L = n % P;

    // Controls of every tap, decoded from the tags one stage ahead. Each
    // lane registers its own copy, so no select fans out over more than one
    // lane. For every step: fire, and the swap (even steps) or trade (odd
    // steps) flag.
    logic [5:0]  fwd_fire;
    logic [5:0]  fwd_flag;
    logic [5:0]  inv_fire;
    logic [5:0]  inv_flag;
    logic        fwd_tw16;
    logic        inv_tw16;
    logic        halve;
    logic [3:0]  amount;
    logic [14:0] mask;

    always_ff @(posedge clk) begin
      for (int s = 0; s < 6; s++) begin
        if ((1 << (5 - s)) >= P) begin
          fwd_fire[s] <= tag_valid[fwd_tap(s)-1] & ~tag_inverse[fwd_tap(s)-1]
                       & position_bit(L, 5 - s, tag_group[fwd_tap(s)-1]);
        end else begin
          fwd_fire[s] <= ~tag_inverse[fwd_tap(s)-1];
        end
        if ((1 << s) >= P) begin
          inv_fire[s] <= tag_valid[inv_tap(s)-1] & tag_inverse[inv_tap(s)-1]
                       & position_bit(L, s, tag_group[inv_tap(s)-1]);
        end else begin
          inv_fire[s] <= tag_inverse[inv_tap(s)-1];
        end
        fwd_flag[s] <= position_bit(L, (s % 2 == 0) ? 4 - s : 6 - s, tag_group[fwd_tap(s)-1]);
        inv_flag[s] <= position_bit(L, (s % 2 == 0) ? s + 1 : s - 1, tag_group[inv_tap(s)-1]);
      end
      fwd_tw16 <= ~tag_inverse[FWD_TW16];
      inv_tw16 <= tag_inverse[INV_TW16];
      halve <= in_shift < 0;
      amount <= in_shift[3:0];
      mask <= ~(15'h7fff >> in_shift[3:0]);
    end

    // Butterfly outputs of every step, {difference, sum} in this lane's
    // order: for a step across lanes, the lane with the step's bit clear
    // keeps the sum and its partner the difference.
    logic [63:0] fwd_out [6];
    logic [63:0] inv_out [6];

    for (genvar s = 0; s < 6; s++) begin : g_step
      localparam int FB = 5 - s;
      localparam int IB = s;
      localparam int FK = fwd_tap(s);
      localparam int IK = inv_tap(s);

      if ((1 << FB) >= P) begin : g_fwd_shift
        localparam int D = (1 << FB) / P;
        assign fwd_out[s] = butterfly(stage[n][FK+D], stage[n][FK], (s % 2 == 1) & fwd_flag[s], 1'b0);
      end else begin : g_fwd_cross
        localparam int M = n ^ (1 << FB);
        if ((n & (1 << FB)) == 0) begin : g_low
          assign fwd_out[s] = butterfly(stage[n][FK], stage[M][FK], (s % 2 == 1) & fwd_flag[s], 1'b0);
        end else begin : g_high
          assign fwd_out[s] = butterfly(stage[M][FK], stage[n][FK], (s % 2 == 1) & fwd_flag[s], 1'b0);
        end
      end

      if ((1 << IB) >= P) begin : g_inv_shift
        localparam int D = (1 << IB) / P;
        assign inv_out[s] = butterfly(stage[n][IK+D], stage[n][IK], 1'b0, (s % 2 == 1) & inv_flag[s]);
      end else begin : g_inv_cross
        localparam int M = n ^ (1 << IB);
        if ((n & (1 << IB)) == 0) begin : g_low
          assign inv_out[s] = butterfly(stage[n][IK], stage[M][IK], 1'b0, (s % 2 == 1) & inv_flag[s]);
        end else begin : g_high
          assign inv_out[s] = butterfly(stage[M][IK], stage[n][IK], 1'b0, (s % 2 == 1) & inv_flag[s]);
        end
      end
    end

    // Twiddle multipliers: L=64 shared, L=16 one a direction
    logic [31:0] product64;
    logic [31:0] product16_fwd;
    logic [31:0] product16_inv;

    fft_twiddle u_twiddle64 (
      .clk     (clk),
      .sample  (stage[n][TW64]),
      .twiddle (twiddle64[L]),
      .product (product64)
    );

    fft_twiddle u_twiddle16_fwd (
      .clk     (clk),
      .sample  (stage[n][FWD_TW16]),
      .twiddle (twiddle16_fwd[L]),
      .product (product16_fwd)
    );

    fft_twiddle u_twiddle16_inv (
      .clk     (clk),
      .sample  (stage[n][INV_TW16]),
      .twiddle (twiddle16_inv[L]),
      .product (product16_inv)
    );

    logic [31:0] next [2:DEPTH];

    always_comb begin
      for (int k = 3; k <= DEPTH; k++) begin
        next[k] = stage[n][k-1];
      end
      next[2] = {normalize(stage[n][1][31:16], halve, amount, mask),
                 normalize(stage[n][1][15:0], halve, amount, mask)};

      // Steps of both directions. No two write one stage in a cycle: the
      // element that moves into a stage has one direction, and the steps
      // of a direction follow each other.
      for (int s = 0; s < 6; s++) begin
        if (fwd_fire[s]) begin
          if ((1 << (5 - s)) >= P) begin
            next[fwd_tap(s) + 1] = (s % 2 == 0 && fwd_flag[s]) ? swapped(fwd_out[s][63:32]) : fwd_out[s][63:32];
            next[fwd_tap(s) + (1 << (5 - s)) / P + 1] = fwd_out[s][31:0];
          end else if ((n & (1 << (5 - s))) == 0) begin
            next[fwd_tap(s) + 1] = fwd_out[s][31:0];
          end else begin
            next[fwd_tap(s) + 1] = (s % 2 == 0 && fwd_flag[s]) ? swapped(fwd_out[s][63:32]) : fwd_out[s][63:32];
          end
        end
        if (inv_fire[s]) begin
          if ((1 << s) >= P) begin
            next[inv_tap(s) + 1] = (s % 2 == 0 && inv_flag[s]) ? swapped(inv_out[s][63:32]) : inv_out[s][63:32];
            next[inv_tap(s) + (1 << s) / P + 1] = inv_out[s][31:0];
          end else if ((n & (1 << s)) == 0) begin
            next[inv_tap(s) + 1] = inv_out[s][31:0];
          end else begin
            next[inv_tap(s) + 1] = (s % 2 == 0 && inv_flag[s]) ? swapped(inv_out[s][63:32]) : inv_out[s][63:32];
          end
        end
      end

      // Twiddles. Stage TW64+1 lives inside the shared multiplier; the
      // stage after an L=16 multiplier carries the other direction past it.
      next[TW64+2] = product64;
      if (fwd_tw16) begin
        next[FWD_TW16+2] = product16_fwd;
      end
      if (inv_tw16) begin
        next[INV_TW16+2] = product16_inv;
      end
    end

    always_ff @(posedge clk) begin
      stage[n][1] <= in_data[32*n +: 32];
      for (int k = 2; k <= DEPTH; k++) begin
        if (k != TW64 + 1) begin
          stage[n][k] <= next[k];
        end
      end
    end

    assign out_data[32*n +: 32] = stage[n][DEPTH];
  end

  assign out_valid = tag_valid[DEPTH];
  assign out_group = tag_group[DEPTH];

endmodule
