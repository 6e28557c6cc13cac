// Probe store: four macros, word (r, s) in macro (r + s) % 4 at address 4r + s/4
//
// A vector of pair a and column group b needs rows 2a and 2a+1 of probe word
// group s = b / SPAN (SPAN = 4 / VECTOR_COLS vectors share a word), which
// are in two adjacent macros. The words are read for the first vector of a
// word only; the macros hold their output until the next read, so the other
// vectors of the word take their columns from it. For an update, the old
// columns are kept in a delay line, G is added when it returns and the words
// are written back, whole, exactly 16 cycles after the read of the word's
// last vector. With SPAN = 1 a read of vector v+16 then falls on the other
// two macros; with SPAN = 2 reads come in the cycles of even vectors and
// write-backs in those of odd ones. So the reads and writes of a cycle
// never meet in one macro. The word port serves load and unload while no
// position runs.
module probe_store
  import epie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // vector read, data in cycle c+2
  input  logic                vec_read,
  input  logic                vec_update,
  input  logic [4:0]          vec_pair,
  input  logic [COL_W-1:0]    vec_group,
  output logic [VECTOR_W-1:0] vec_data,

  // probe product of an update read, in cycle c+15
  input  logic [VECTOR_W-1:0] product,

  // word port, read data in cycle c+2
  input  logic                word_read,
  input  logic                word_write,
  input  logic [5:0]          word_row,
  input  logic [3:0]          word_group,
  input  logic [127:0]        word_wdata,
  output logic [127:0]        word_rdata
);

  localparam int WRITEBACK = 16;
  localparam int HOLD = WRITEBACK - 3;
  localparam int SPAN = 4 / VECTOR_COLS;
  localparam int SPAN_W = (SPAN > 1) ? $clog2(SPAN) : 1;
  localparam int C = VECTOR_COLS;

  // word group and the vector's place in it
  function automatic logic [3:0] word_of(input logic [COL_W-1:0] group);
    return 4'(group >> $clog2(SPAN));
  endfunction

  function automatic logic [SPAN_W-1:0] place_of(input logic [COL_W-1:0] group);
    return SPAN_W'(int'(group) % SPAN);
  endfunction

  logic [3:0]         vec_word;
  logic [1:0]         vec_bank;
  logic               vec_first;
  logic [1:0]         word_bank;
  logic [5:0]         writeback_row;
  logic               writeback_valid;
  logic [4:0]         writeback_pair;
  logic [COL_W-1:0]   writeback_group;
  logic [3:0]         writeback_word;
  logic [1:0]         writeback_bank;
  logic [COL_W+5:0]   read_tag;
  logic [COL_W+5:0]   update_tag;
  logic [1:0]         vec_bank_d1;
  logic [1:0]         vec_bank_d2;
  logic [SPAN_W-1:0]  vec_place_d1;
  logic [SPAN_W-1:0]  vec_place_d2;
  logic [1:0]         word_bank_d1;
  logic [1:0]         word_bank_d2;
  logic [VECTOR_W-1:0] held;
  logic [VECTOR_W-1:0] sum;
  logic [VECTOR_W-1:0] writeback_sum [SPAN];
  logic [255:0]       writeback_data;
  logic [3:0]         bank_read;
  logic [3:0]         bank_write;
  logic [7:0]         bank_addr [4];
  logic [127:0]       bank_wdata [4];
  logic [127:0]       bank_rdata [4];

  assign vec_word = word_of(vec_group);
  assign vec_bank = 2'({vec_pair[0], 1'b0} + vec_word[1:0]);
  assign vec_first = place_of(vec_group) == '0;
  assign word_bank = word_row[1:0] + word_group[1:0];

  // write-back schedule, from the last vector of a word
  assign update_tag = {vec_read & vec_update & (place_of(vec_group) == SPAN_W'(SPAN - 1)), vec_pair, vec_group};

  hub_delay #(
    .WIDTH (COL_W + 6),
    .DEPTH (WRITEBACK),
    .CLEAR (1'b1)
  ) u_writeback_tag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_tag),
    .q     (read_tag)
  );

  assign writeback_valid = read_tag[COL_W+5];
  assign writeback_pair = read_tag[COL_W+4:COL_W];
  assign writeback_group = read_tag[COL_W-1:0];
  assign writeback_word = word_of(writeback_group);
  assign writeback_bank = 2'({writeback_pair[0], 1'b0} + writeback_word[1:0]);
  assign writeback_row = {writeback_pair, 1'b0};

  // bank requests
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_read[m] = 1'b0;
      bank_write[m] = 1'b0;
      bank_addr[m] = '0;
      bank_wdata[m] = word_wdata;
    end

    if (vec_read && vec_first) begin
      bank_read[vec_bank] = 1'b1;
      bank_addr[vec_bank] = {vec_pair, 1'b0, vec_word[3:2]};
      bank_read[vec_bank+2'd1] = 1'b1;
      bank_addr[vec_bank+2'd1] = {vec_pair, 1'b1, vec_word[3:2]};
    end

    if (word_read || word_write) begin
      bank_read[word_bank] = word_read;
      bank_write[word_bank] = word_write;
      bank_addr[word_bank] = {word_row, word_group[3:2]};
    end

    if (writeback_valid) begin
      bank_write[writeback_bank] = 1'b1;
      bank_addr[writeback_bank] = {writeback_row, writeback_word[3:2]};
      bank_wdata[writeback_bank] = writeback_data[127:0];
      bank_write[writeback_bank+2'd1] = 1'b1;
      bank_addr[writeback_bank+2'd1] = {writeback_pair, 1'b1, writeback_word[3:2]};
      bank_wdata[writeback_bank+2'd1] = writeback_data[255:128];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank
    sram_256x128 u_probe_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_read[m] | bank_write[m]),
      .we        (bank_write[m]),
      .addr      (bank_addr[m]),
      .wdata     (bank_wdata[m]),
      .rdata     (bank_rdata[m])
    );
  end

  // read data select: lane column k of row t is sample C*place + k of the
  // word of row 2a+t
  always_ff @(posedge clk) begin
    vec_bank_d1 <= vec_bank;
    vec_bank_d2 <= vec_bank_d1;
    vec_place_d1 <= place_of(vec_group);
    vec_place_d2 <= vec_place_d1;
    word_bank_d1 <= word_bank;
    word_bank_d2 <= word_bank_d1;
  end

  logic [127:0] row_word [2];

  assign row_word[0] = bank_rdata[vec_bank_d2];
  assign row_word[1] = bank_rdata[vec_bank_d2+2'd1];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < C; k++) begin
        vec_data[32*(C*t + k) +: 32] = row_word[t][32*(C*int'(vec_place_d2) + k) +: 32];
      end
    end
  end

  assign word_rdata = bank_rdata[word_bank_d2];

  // old columns until the product returns
  hub_delay #(
    .WIDTH (VECTOR_W),
    .DEPTH (HOLD)
  ) u_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vec_data),
    .q     (held)
  );

  // P' = sat16(P + G) on every part
  for (genvar p = 0; p < 2 * LANES; p++) begin : g_part
    logic signed [16:0] total;

    assign total = 17'(signed'(held[16*p +: 16])) + 17'(signed'(product[16*p +: 16]));
    assign sum[16*p +: 16] = (total[16] != total[15]) ? {total[16], {15{!total[16]}}} : total[15:0];
  end

  // the sums of the SPAN vectors of a word, the newest in writeback_sum[0]
  always_ff @(posedge clk) begin
    writeback_sum[0] <= sum;
    for (int i = 1; i < SPAN; i++) begin
      writeback_sum[i] <= writeback_sum[i-1];
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int place = 0; place < SPAN; place++) begin
        for (int k = 0; k < C; k++) begin
          writeback_data[128*t + 32*(C*place + k) +: 32] = writeback_sum[SPAN - 1 - place][32*(C*t + k) +: 32];
        end
      end
    end
  end

  // The checks below start once a reset has acted. Before that the
  // registers hold their start values, and so may rst_n, a registered
  // copy of the reset. Only the assertions read this flag, so synthesis
  // drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no macro is read and written in one cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int m = 0; m < 4; m++) begin
        assert (!(bank_read[m] && bank_write[m])) else $error("probe_store: macro %0d read and written in one cycle", m);
      end
      assert (!(vec_read && (word_read || word_write))) else $error("probe_store: vector and word access in one cycle");
      assert (!(writeback_valid && (word_read || word_write))) else $error("probe_store: write-back and word access in one cycle");
    end
  end

endmodule
