// 64-point FFT engine, two transforms side by side, four positions of each
// per cycle. Every lane owns one 32-stage shift register that the forward
// and the inverse share: the butterflies of each direction read and write
// it at their own taps, picked by the tag (valid, direction, group) that
// moves along with the data. The taps are placed so that both directions
// reach the L=64 twiddle multiplier at the same stage, which is then shared
// too. A pair of transforms leaves exactly FFT_LATENCY cycles after it came.
module fft_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [3:0]         in_group,
  input  logic               in_inverse,
  input  logic signed [4:0]  in_shift,
  input  logic [255:0]       in_data,
  output logic               out_valid,
  output logic [3:0]         out_group,
  output logic [255:0]       out_data
);

  import epie_pkg::*;

  localparam int DEPTH = FFT_LATENCY;

  // Stage at which each step reads its newer operand. A butterfly of
  // stride D at stage k reads stages k and k+D and writes k+1 and k+D+1.
  // The last inverse butterfly writes stage 32, so these taps fit
  // FFT_LATENCY = 32 and no other value.
  localparam int FWD_BF8 = 2;
  localparam int FWD_BF4 = 11;
  localparam int TW64 = 16;
  localparam int FWD_BF2 = 18;
  localparam int FWD_BF1 = 23;
  localparam int FWD_TW16 = 25;
  localparam int FWD_CROSS = 27;
  localparam int INV_CROSS = 7;
  localparam int INV_TW16 = 9;
  localparam int INV_BF1 = 11;
  localparam int INV_BF2 = 13;
  localparam int INV_BF4 = 18;
  localparam int INV_BF8 = 23;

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

  // Tags
  logic [DEPTH:1]    tag_valid;
  logic [DEPTH:1]    tag_inverse;
  logic [3:0]        tag_group [1:DEPTH];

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

  // Controls of every tap, decoded from the tags one stage ahead. Each lane
  // registers its own copy, so no select fans out over more than one lane.
  typedef struct packed {
    logic             fwd_bf8;
    logic             fwd_bf8_swap;
    logic             fwd_bf4;
    logic             fwd_bf4_rotate;
    logic             fwd_bf2;
    logic             fwd_bf2_swap;
    logic             fwd_bf1;
    logic             fwd_bf1_rotate;
    logic             fwd_tw16;
    logic             fwd_cross1;
    logic             fwd_cross2;
    logic             inv_cross1;
    logic             inv_cross2;
    logic             inv_tw16;
    logic             inv_bf1;
    logic             inv_bf1_swap;
    logic             inv_bf2;
    logic             inv_bf2_rotate;
    logic             inv_bf4;
    logic             inv_bf4_swap;
    logic             inv_bf8;
    logic             inv_bf8_rotate;
    logic [1:0]       fwd_quarter;
    logic [1:0]       inv_quarter;
    logic             halve;
    logic [3:0]       amount;
    logic [14:0]      mask;
  } lane_control_t;

  function automatic logic forward_at(input int k, input int bit_index);
    return tag_valid[k-1] & ~tag_inverse[k-1] & tag_group[k-1][bit_index];
  endfunction

  function automatic logic inverse_at(input int k, input int bit_index);
    return tag_valid[k-1] & tag_inverse[k-1] & tag_group[k-1][bit_index];
  endfunction

  lane_control_t control_next;

  always_comb begin
    control_next.fwd_bf8 = forward_at(FWD_BF8, 3);
    control_next.fwd_bf8_swap = tag_group[FWD_BF8-1][2];
    control_next.fwd_bf4 = forward_at(FWD_BF4, 2);
    control_next.fwd_bf4_rotate = tag_group[FWD_BF4-1][3];
    control_next.fwd_bf2 = forward_at(FWD_BF2, 1);
    control_next.fwd_bf2_swap = tag_group[FWD_BF2-1][0];
    control_next.fwd_bf1 = forward_at(FWD_BF1, 0);
    control_next.fwd_bf1_rotate = tag_group[FWD_BF1-1][1];
    control_next.fwd_tw16 = ~tag_inverse[FWD_TW16];
    control_next.fwd_cross1 = ~tag_inverse[FWD_CROSS-1];
    control_next.fwd_cross2 = ~tag_inverse[FWD_CROSS];
    control_next.inv_cross1 = tag_inverse[INV_CROSS-1];
    control_next.inv_cross2 = tag_inverse[INV_CROSS];
    control_next.inv_tw16 = tag_inverse[INV_TW16];
    control_next.inv_bf1 = inverse_at(INV_BF1, 0);
    control_next.inv_bf1_swap = tag_group[INV_BF1-1][1];
    control_next.inv_bf2 = inverse_at(INV_BF2, 1);
    control_next.inv_bf2_rotate = tag_group[INV_BF2-1][0];
    control_next.inv_bf4 = inverse_at(INV_BF4, 2);
    control_next.inv_bf4_swap = tag_group[INV_BF4-1][3];
    control_next.inv_bf8 = inverse_at(INV_BF8, 3);
    control_next.inv_bf8_rotate = tag_group[INV_BF8-1][2];
    control_next.fwd_quarter = tag_group[FWD_TW16-1][1:0];
    control_next.inv_quarter = tag_group[INV_TW16-1][1:0];
    control_next.halve = in_shift < 0;
    control_next.amount = in_shift[3:0];
    control_next.mask = ~(15'h7fff >> in_shift[3:0]);
  end

  // L=64 twiddles as {3w, w} of each part, looked up a stage ahead and
  // shared by the lanes of A and B
  logic [65:0] twiddle64 [4];

  for (genvar l = 0; l < 4; l++) begin : g_rom
    logic [65:0] word64;

    fft_rom64 u_rom64 (
      .lane    (2'(l)),
      .inverse (tag_inverse[TW64-1]),
      .group   (tag_group[TW64-1]),
      .twiddle (word64)
    );

    always_ff @(posedge clk) begin
      twiddle64[l] <= word64;
    end
  end

  // Shift registers of all lanes
  logic [31:0] stage [LANES][1:DEPTH];
  logic [31:0] cross_fwd1 [LANES];
  logic [31:0] cross_fwd2 [LANES];
  logic [31:0] cross_inv1 [LANES];
  logic [31:0] cross_inv2 [LANES];

  // L=4 stage across the four lanes of a transform
  for (genvar t = 0; t < 2; t++) begin : g_cross
    localparam int B = 4 * t;

    logic [63:0] fwd_turned;
    logic [63:0] inv_turned;

    // The last quarter is turned inside the second butterfly
    assign fwd_turned = butterfly(stage[B+2][FWD_CROSS+1], swapped(stage[B+3][FWD_CROSS+1]), 1'b1, 1'b0);
    assign inv_turned = butterfly(stage[B+1][INV_CROSS+1], swapped(stage[B+3][INV_CROSS+1]), 1'b0, 1'b1);

    // Forward
    assign cross_fwd1[B] = bf_sum(stage[B][FWD_CROSS], stage[B+2][FWD_CROSS]);
    assign cross_fwd1[B+1] = bf_sum(stage[B+1][FWD_CROSS], stage[B+3][FWD_CROSS]);
    assign cross_fwd1[B+2] = bf_diff(stage[B][FWD_CROSS], stage[B+2][FWD_CROSS]);
    assign cross_fwd1[B+3] = bf_diff(stage[B+1][FWD_CROSS], stage[B+3][FWD_CROSS]);
    assign cross_fwd2[B] = bf_sum(stage[B][FWD_CROSS+1], stage[B+1][FWD_CROSS+1]);
    assign cross_fwd2[B+1] = bf_diff(stage[B][FWD_CROSS+1], stage[B+1][FWD_CROSS+1]);
    assign cross_fwd2[B+2] = fwd_turned[31:0];
    assign cross_fwd2[B+3] = fwd_turned[63:32];

    // Inverse
    assign cross_inv1[B] = bf_sum(stage[B][INV_CROSS], stage[B+1][INV_CROSS]);
    assign cross_inv1[B+1] = bf_diff(stage[B][INV_CROSS], stage[B+1][INV_CROSS]);
    assign cross_inv1[B+2] = bf_sum(stage[B+2][INV_CROSS], stage[B+3][INV_CROSS]);
    assign cross_inv1[B+3] = bf_diff(stage[B+2][INV_CROSS], stage[B+3][INV_CROSS]);
    assign cross_inv2[B] = bf_sum(stage[B][INV_CROSS+1], stage[B+2][INV_CROSS+1]);
    assign cross_inv2[B+1] = inv_turned[31:0];
    assign cross_inv2[B+2] = bf_diff(stage[B][INV_CROSS+1], stage[B+2][INV_CROSS+1]);
    assign cross_inv2[B+3] = inv_turned[63:32];
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    localparam int L = n % 4;

    lane_control_t control;
    logic [31:0] next [2:DEPTH];
    logic [31:0] product64;
    logic [31:0] product16_fwd;
    logic [31:0] product16_inv;
    logic [63:0] fwd_bf8_out;
    logic [63:0] fwd_bf4_out;
    logic [63:0] fwd_bf2_out;
    logic [63:0] fwd_bf1_out;
    logic [63:0] inv_bf1_out;
    logic [63:0] inv_bf2_out;
    logic [63:0] inv_bf4_out;
    logic [63:0] inv_bf8_out;

    // Shared L=64 twiddle
    fft_twiddle u_twiddle64 (
      .clk     (clk),
      .sample  (stage[n][TW64]),
      .twiddle (twiddle64[L]),
      .product (product64)
    );

    // L=16 twiddles, none on lane 0
    if (L != 0) begin : g_tw16
      fft_twiddle16 #(
        .LANE    (L),
        .INVERSE (1'b0)
      ) u_twiddle16_fwd (
        .clk           (clk),
        .quarter_early (control.fwd_quarter),
        .sample_early  (stage[n][FWD_TW16]),
        .sample        (stage[n][FWD_TW16+1]),
        .product       (product16_fwd)
      );

      fft_twiddle16 #(
        .LANE    (L),
        .INVERSE (1'b1)
      ) u_twiddle16_inv (
        .clk           (clk),
        .quarter_early (control.inv_quarter),
        .sample_early  (stage[n][INV_TW16]),
        .sample        (stage[n][INV_TW16+1]),
        .product       (product16_inv)
      );
    end else begin : g_no_tw16
      assign product16_fwd = stage[n][FWD_TW16+1];
      assign product16_inv = stage[n][INV_TW16+1];
    end

    // Butterflies, the last quarter turned by -j (forward) or +j (inverse).
    // The butterfly ahead of a turning one swaps the parts of the differences
    // that will be turned.
    assign fwd_bf8_out = butterfly(stage[n][FWD_BF8+8], stage[n][FWD_BF8], 1'b0, 1'b0);
    assign fwd_bf4_out = butterfly(stage[n][FWD_BF4+4], stage[n][FWD_BF4], control.fwd_bf4_rotate, 1'b0);
    assign fwd_bf2_out = butterfly(stage[n][FWD_BF2+2], stage[n][FWD_BF2], 1'b0, 1'b0);
    assign fwd_bf1_out = butterfly(stage[n][FWD_BF1+1], stage[n][FWD_BF1], control.fwd_bf1_rotate, 1'b0);
    assign inv_bf1_out = butterfly(stage[n][INV_BF1+1], stage[n][INV_BF1], 1'b0, 1'b0);
    assign inv_bf2_out = butterfly(stage[n][INV_BF2+2], stage[n][INV_BF2], 1'b0, control.inv_bf2_rotate);
    assign inv_bf4_out = butterfly(stage[n][INV_BF4+4], stage[n][INV_BF4], 1'b0, 1'b0);
    assign inv_bf8_out = butterfly(stage[n][INV_BF8+8], stage[n][INV_BF8], 1'b0, control.inv_bf8_rotate);

    always_comb begin
      for (int k = 3; k <= DEPTH; k++) begin
        next[k] = stage[n][k-1];
      end
      next[2] = {normalize(stage[n][1][31:16], control.halve, control.amount, control.mask),
                 normalize(stage[n][1][15:0], control.halve, control.amount, control.mask)};

      // Forward L=64
      if (control.fwd_bf8) begin
        next[FWD_BF8+1] = control.fwd_bf8_swap ? swapped(fwd_bf8_out[63:32]) : fwd_bf8_out[63:32];
        next[FWD_BF8+9] = fwd_bf8_out[31:0];
      end
      if (control.fwd_bf4) begin
        next[FWD_BF4+1] = fwd_bf4_out[63:32];
        next[FWD_BF4+5] = fwd_bf4_out[31:0];
      end

      // Inverse L=4 and L=16
      if (control.inv_cross1) begin
        next[INV_CROSS+1] = cross_inv1[n];
      end
      if (control.inv_cross2) begin
        next[INV_CROSS+2] = cross_inv2[n];
      end
      if (control.inv_tw16) begin
        next[INV_TW16+2] = product16_inv;
      end
      if (control.inv_bf1) begin
        next[INV_BF1+1] = control.inv_bf1_swap ? swapped(inv_bf1_out[63:32]) : inv_bf1_out[63:32];
        next[INV_BF1+2] = inv_bf1_out[31:0];
      end
      if (control.inv_bf2) begin
        next[INV_BF2+1] = inv_bf2_out[63:32];
        next[INV_BF2+3] = inv_bf2_out[31:0];
      end

      // Shared L=64 twiddle
      next[TW64+2] = product64;

      // Forward L=16
      if (control.fwd_bf2) begin
        next[FWD_BF2+1] = control.fwd_bf2_swap ? swapped(fwd_bf2_out[63:32]) : fwd_bf2_out[63:32];
        next[FWD_BF2+3] = fwd_bf2_out[31:0];
      end
      if (control.fwd_bf1) begin
        next[FWD_BF1+1] = fwd_bf1_out[63:32];
        next[FWD_BF1+2] = fwd_bf1_out[31:0];
      end

      // Inverse L=64
      if (control.inv_bf4) begin
        next[INV_BF4+1] = control.inv_bf4_swap ? swapped(inv_bf4_out[63:32]) : inv_bf4_out[63:32];
        next[INV_BF4+5] = inv_bf4_out[31:0];
      end
      if (control.inv_bf8) begin
        next[INV_BF8+1] = inv_bf8_out[63:32];
        next[INV_BF8+9] = inv_bf8_out[31:0];
      end

      // Forward L=16 twiddle and L=4
      if (control.fwd_tw16) begin
        next[FWD_TW16+2] = product16_fwd;
      end
      if (control.fwd_cross1) begin
        next[FWD_CROSS+1] = cross_fwd1[n];
      end
      if (control.fwd_cross2) begin
        next[FWD_CROSS+2] = cross_fwd2[n];
      end
    end

    // Stage 17 lives inside the L=64 multiplier
    always_ff @(posedge clk) begin
      control <= control_next;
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
