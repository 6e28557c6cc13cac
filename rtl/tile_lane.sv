// Arithmetic of one patch row in a tile. The object product gives the exit
// wave O x P on a gather and conj(O) x D on an update, and the step product
// gives Q x D, which is added to the old object. The scale stage multiplies
// the object product by beta, or by 1.0 on a gather so that the exit wave
// passes unchanged. The operands are registered once more inside the lane,
// so that the wires from the pin registers get a cycle of their own.
module tile_lane (
  input  logic        clk,
  input  logic        gather,
  input  logic        update,
  input  logic [31:0] object,
  input  logic [31:0] probe,
  input  logic [31:0] difference,
  input  logic        add_step,
  input  logic [15:0] scale,
  output logic [31:0] object_out,
  output logic [31:0] result
);

  // Operand registers, stage 5
  logic [31:0] object_at5;
  logic [31:0] operand_at5;
  logic [31:0] probe_at5;
  logic [31:0] difference_at5;
  logic        conj_at5;

  always_ff @(posedge clk) begin
    object_at5 <= object;
    operand_at5 <= gather ? probe : difference;
    probe_at5 <= probe;
    difference_at5 <= difference;
    conj_at5 <= update;
  end

  // Stages 5 to 7, products
  logic [31:0] object_product;
  logic [31:0] step_product;

  cmul_q15 u_object_product (
    .clk     (clk),
    .a       (object_at5),
    .b       (operand_at5),
    .conj_a  (conj_at5),
    .product (object_product)
  );

  cmul_q15 u_step_product (
    .clk     (clk),
    .a       (probe_at5),
    .b       (difference_at5),
    .conj_a  (1'b0),
    .product (step_product)
  );

  logic [31:0] object_at6;
  logic [31:0] object_at7;
  logic [31:0] object_at8;

  always_ff @(posedge clk) begin
    object_at6 <= object_at5;
    object_at7 <= object_at6;
    object_at8 <= object_at7;
  end

  // Stage 8, object update. Gathers and unloads pass the old sample through,
  // because add_step is low for them.
  logic signed [16:0] new_re;
  logic signed [16:0] new_im;
  logic [31:0]        step_added;

  assign step_added = add_step ? step_product : 32'd0;
  assign new_re = $signed(object_at8[15:0]) + $signed(step_added[15:0]);
  assign new_im = $signed(object_at8[31:16]) + $signed(step_added[31:16]);

  always_ff @(posedge clk) begin
    object_out[15:0] <= new_re[16] == new_re[15] ? new_re[15:0] : {new_re[16], {15{~new_re[16]}}};
    object_out[31:16] <= new_im[16] == new_im[15] ? new_im[15:0] : {new_im[16], {15{~new_im[16]}}};
  end

  // Stage 8, scale by an unsigned Q4.12 factor
  logic signed [15:0] value_re;
  logic signed [15:0] value_im;
  logic signed [23:0] re_high;
  logic signed [23:0] re_low;
  logic signed [23:0] im_high;
  logic signed [23:0] im_low;

  assign value_re = object_product[15:0];
  assign value_im = object_product[31:16];
  assign re_high = value_re * $signed({1'b0, scale[15:8]});
  assign re_low = value_re * $signed({1'b0, scale[7:0]});
  assign im_high = value_im * $signed({1'b0, scale[15:8]});
  assign im_low = value_im * $signed({1'b0, scale[7:0]});

  logic signed [23:0] re_high_q;
  logic signed [23:0] re_low_q;
  logic signed [23:0] im_high_q;
  logic signed [23:0] im_low_q;

  always_ff @(posedge clk) begin
    re_high_q <= re_high;
    re_low_q <= re_low;
    im_high_q <= im_high;
    im_low_q <= im_low;
  end

  // Stage 9, rounding and saturation into the output register of the tile
  localparam logic signed [31:0] SCALE_ROUND = 32'sd2048;

  logic signed [31:0] re_high_wide;
  logic signed [31:0] re_low_wide;
  logic signed [31:0] im_high_wide;
  logic signed [31:0] im_low_wide;
  logic signed [31:0] re_scaled;
  logic signed [31:0] im_scaled;

  assign re_high_wide = 32'(re_high_q);
  assign re_low_wide = 32'(re_low_q);
  assign im_high_wide = 32'(im_high_q);
  assign im_low_wide = 32'(im_low_q);
  assign re_scaled = (re_high_wide <<< 8) + re_low_wide + SCALE_ROUND;
  assign im_scaled = (im_high_wide <<< 8) + im_low_wide + SCALE_ROUND;

  always_comb begin
    if (re_scaled[31:27] == 5'b00000 || re_scaled[31:27] == 5'b11111) begin
      result[15:0] = re_scaled[27:12];
    end else begin
      result[15:0] = re_scaled[31] ? 16'h8000 : 16'h7fff;
    end
    if (im_scaled[31:27] == 5'b00000 || im_scaled[31:27] == 5'b11111) begin
      result[31:16] = im_scaled[27:12];
    end else begin
      result[31:16] = im_scaled[31] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
