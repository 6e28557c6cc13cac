// Probe store: four macros, word (r, s) in macro (r + s) % 4 at address 4r + s/4
//
// A vector read fetches rows 2a and 2a+1 of column group b from two adjacent
// macros. For an update, the words are kept in a delay line, G is added when
// it returns and the sum is written back exactly 16 cycles after the read. A
// read of vector v+16 then falls on the other two macros, so the two reads and
// two writes of a cycle never meet in one macro. The word port serves load and
// unload while no position runs.
module probe_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // vector read, data in cycle c+2
  input  logic         vec_read,
  input  logic         vec_update,
  input  logic [4:0]   vec_pair,
  input  logic [3:0]   vec_group,
  output logic [255:0] vec_data,

  // probe product of an update read, in cycle c+15
  input  logic [255:0] product,

  // word port, read data in cycle c+2
  input  logic         word_read,
  input  logic         word_write,
  input  logic [5:0]   word_row,
  input  logic [3:0]   word_group,
  input  logic [127:0] word_wdata,
  output logic [127:0] word_rdata
);

  localparam int WRITEBACK = 16;
  localparam int HOLD = WRITEBACK - 3;

  logic [1:0]   vec_bank;
  logic [1:0]   word_bank;
  logic [5:0]   writeback_row;
  logic         writeback_valid;
  logic [4:0]   writeback_pair;
  logic [3:0]   writeback_group;
  logic [1:0]   writeback_bank;
  logic [9:0]   read_tag;
  logic [9:0]   update_tag;
  logic [1:0]   vec_bank_d1;
  logic [1:0]   vec_bank_d2;
  logic [1:0]   word_bank_d1;
  logic [1:0]   word_bank_d2;
  logic [255:0] held;
  logic [255:0] sum;
  logic [255:0] writeback_data;
  logic [3:0]   bank_read;
  logic [3:0]   bank_write;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_wdata [4];
  logic [127:0] bank_rdata [4];

  assign vec_bank = 2'({vec_pair[0], 1'b0} + vec_group[1:0]);
  assign word_bank = word_row[1:0] + word_group[1:0];

  // write-back schedule
  assign update_tag = {vec_read & vec_update, vec_pair, vec_group};

  hub_delay #(
    .WIDTH (10),
    .DEPTH (WRITEBACK),
    .CLEAR (1'b1)
  ) u_writeback_tag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_tag),
    .q     (read_tag)
  );

  assign writeback_valid = read_tag[9];
  assign writeback_pair = read_tag[8:4];
  assign writeback_group = read_tag[3:0];
  assign writeback_bank = 2'({writeback_pair[0], 1'b0} + writeback_group[1:0]);
  assign writeback_row = {writeback_pair, 1'b0};

  // bank requests
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_read[m] = 1'b0;
      bank_write[m] = 1'b0;
      bank_addr[m] = '0;
      bank_wdata[m] = word_wdata;
    end

    if (vec_read) begin
      bank_read[vec_bank] = 1'b1;
      bank_addr[vec_bank] = {vec_pair, 1'b0, vec_group[3:2]};
      bank_read[vec_bank+2'd1] = 1'b1;
      bank_addr[vec_bank+2'd1] = {vec_pair, 1'b1, vec_group[3:2]};
    end

    if (word_read || word_write) begin
      bank_read[word_bank] = word_read;
      bank_write[word_bank] = word_write;
      bank_addr[word_bank] = {word_row, word_group[3:2]};
    end

    if (writeback_valid) begin
      bank_write[writeback_bank] = 1'b1;
      bank_addr[writeback_bank] = {writeback_row, writeback_group[3:2]};
      bank_wdata[writeback_bank] = writeback_data[127:0];
      bank_write[writeback_bank+2'd1] = 1'b1;
      bank_addr[writeback_bank+2'd1] = {writeback_pair, 1'b1, writeback_group[3:2]};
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

  // read data select
  always_ff @(posedge clk) begin
    vec_bank_d1 <= vec_bank;
    vec_bank_d2 <= vec_bank_d1;
    word_bank_d1 <= word_bank;
    word_bank_d2 <= word_bank_d1;
  end

  assign vec_data = {bank_rdata[vec_bank_d2+2'd1], bank_rdata[vec_bank_d2]};
  assign word_rdata = bank_rdata[word_bank_d2];

  // old words until the product returns
  hub_delay #(
    .WIDTH (256),
    .DEPTH (HOLD)
  ) u_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vec_data),
    .q     (held)
  );

  // P' = sat16(P + G) on every part
  for (genvar p = 0; p < 16; p++) begin : g_part
    logic signed [16:0] total;

    assign total = 17'(signed'(held[16*p +: 16])) + 17'(signed'(product[16*p +: 16]));
    assign sum[16*p +: 16] = (total[16] != total[15]) ? {total[16], {15{!total[16]}}} : total[15:0];
  end

  always_ff @(posedge clk) begin
    writeback_data <= sum;
  end

  // no macro is read and written in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 4; m++) begin
        assert (!(bank_read[m] && bank_write[m])) else $error("probe_store: macro %0d read and written in one cycle", m);
      end
      assert (!(vec_read && (word_read || word_write))) else $error("probe_store: vector and word access in one cycle");
      assert (!(writeback_valid && (word_read || word_write))) else $error("probe_store: write-back and word access in one cycle");
    end
  end

endmodule
