// Modulus replacement of one sample in 16 cycles. A vectoring CORDIC turns
// the sample onto the positive x axis, and the scaled amplitude (u, 0) is
// turned back by the same steps, which gives a * 2^t * Psi / |Psi|. The
// scaled amplitude is ready after three cycles, so the rotation does its
// steps 0 and 1 in one cycle, follows one step behind the vectoring, and
// undoes the flip and saturates in its last step.
module cordic_lane (
  input  logic               clk,
  input  logic [31:0]        sample,
  input  logic [15:0]        amplitude,
  input  logic signed [4:0]  scale,
  output logic [31:0]        result
);

  // Width of y before each vectoring step. These hold the largest y that
  // any of the 2^32 inputs reaches (x never exceeds 76313), so no value is
  // cut.
  function automatic int y_width(input int step);
    case (step)
      0: return 17;
      1, 2: return 16;
      3: return 15;
      4, 5: return 14;
      6: return 13;
      7: return 12;
      8: return 11;
      9: return 10;
      10: return 9;
      11: return 8;
      12: return 7;
      default: return 6;
    endcase
  endfunction

  // Flip into the right half plane
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [15:0]        x_flipped;
  logic signed [16:0] y_flipped;
  logic [16:0]        x [13];
  logic signed [16:0] y [13];
  logic [15:1]        flip;

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];

  always_ff @(posedge clk) begin
    flip[1] <= sample_re < 0;
    x_flipped <= (sample_re < 0) ? 16'(-17'(sample_re)) : 16'(sample_re);
    y_flipped <= (sample_re < 0) ? -17'(sample_im) : 17'(sample_im);
    flip[15:2] <= flip[14:1];
  end

  assign x[0] = 17'(x_flipped);
  assign y[0] = y_flipped;

  // Amplitude scaling: u0 = rnd(as * 19898, 15) with as = a << t or
  // rnd(a, -t). For t >= 0 the shift is folded into the rounding, as
  // rnd(a * 19898, 15 - t). The product is kept halved, since 19898 is even.
  logic [15:0] scaled;
  logic [3:0]  shift_right [1:2];
  logic [29:0] half_product;
  logic [30:0] product;
  logic [17:0] u0;

  always_ff @(posedge clk) begin
    if (scale < 0) begin
      scaled <= 16'((17'(amplitude) + (17'd1 << (-scale - 5'sd1))) >> -scale);
      shift_right[1] <= 4'd15;
    end else begin
      scaled <= amplitude;
      shift_right[1] <= 4'(5'sd15 - scale);
    end
    shift_right[2] <= shift_right[1];
    half_product <= 30'(scaled) * 30'd9949;
  end

  assign product = {half_product, 1'b0};

  // Rounding shift, as ((p >> (s - 1)) + 1) >> 1
  logic [30:0] shifted_product;

  assign shifted_product = product >> (shift_right[2] - 4'd1);

  always_ff @(posedge clk) begin
    if (shift_right[2] == 4'd0) begin
      u0 <= product[17:0];
    end else begin
      u0 <= 18'((19'(shifted_product) + 19'd1) >> 1);
    end
  end

  // Vectoring steps 0 to 11, one a cycle
  logic [11:0] up;

  for (genvar k = 0; k < 12; k++) begin : g_vector
    logic signed [y_width(k+1)-1:0] y_next;

    cordic_vector_step #(
      .STEP      (k),
      .WIDTH_IN  (y_width(k)),
      .WIDTH_OUT (y_width(k+1))
    ) u_step (
      .clk   (clk),
      .x_in  (x[k]),
      .y_in  (y[k][y_width(k)-1:0]),
      .x_out (x[k+1]),
      .y_out (y_next),
      .up    (up[k])
    );

    assign y[k+1] = 17'(y_next);
  end

  // Step 12 only needs the sign of y13
  logic signed [18:0] y13;
  logic               up12;
  logic               up13_early;
  logic               up13;

  always_comb begin
    if (y[12] >= 0) begin
      y13 = 19'(y[12]) - 19'(x[12] >> 12);
    end else begin
      y13 = 19'(y[12]) + 19'(x[12] >> 12);
    end
  end

  always_ff @(posedge clk) begin
    up12 <= y[12] >= 0;
    up13_early <= y13 >= 0;
    up13 <= up13_early;
  end

  // Rotation steps 0 and 1 in one cycle. With v1 = d0 u0 and q = u0 >> 1,
  // (-u0) >> 1 is ~q plus one when u0 is even, so u2 needs one adder with a
  // carry in.
  logic        up0_late;
  logic [17:0] u2;
  logic [17:0] v2;
  logic [17:0] u [2:13];
  logic [17:0] v [2:13];

  always_ff @(posedge clk) begin
    up0_late <= up[0];
  end

  logic signed [17:0] half;
  logic               carry_in;

  assign half = $signed(u0) >>> 1;
  assign carry_in = up0_late ? up[1] : (up[1] ? u0[0] : ~u0[0]);

  always_ff @(posedge clk) begin
    u2 <= u0 + ((up0_late == up[1]) ? ~half : half) + 18'(carry_in);
    v2 <= (up0_late ? u0 : -u0) + (up[1] ? half : -half);
  end

  assign u[2] = u2;
  assign v[2] = v2;

  // Rotation steps 2 to 12, one a cycle
  for (genvar i = 2; i < 13; i++) begin : g_rotate
    logic direction;

    if (i == 12) begin : g_last
      assign direction = up12;
    end else begin : g_inner
      assign direction = up[i];
    end

    cordic_rotate_step #(
      .STEP (i)
    ) u_step (
      .clk   (clk),
      .u_in  (u[i]),
      .v_in  (v[i]),
      .up    (direction),
      .u_out (u[i+1]),
      .v_out (v[i+1])
    );
  end

  // Step 13, the flip back and saturation
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [17:0] u13;
  logic signed [17:0] v13;
  logic signed [17:0] step_u;
  logic signed [17:0] step_v;
  logic signed [17:0] final_u;
  logic signed [17:0] final_v;

  always_comb begin
    u13 = u[13];
    v13 = v[13];
    step_u = v13 >>> 13;
    step_v = u13 >>> 13;
    final_u = (flip[15] ? -u13 : u13) + ((up13 ^ flip[15]) ? -step_u : step_u);
    final_v = (flip[15] ? -v13 : v13) + ((up13 ^ flip[15]) ? step_v : -step_v);
  end

  always_ff @(posedge clk) begin
    result <= {saturate(final_v), saturate(final_u)};
  end

endmodule
