// One frame buffer: a 64x64 frame of 2x2 blocks in four macros. A step
// touches BLOCKS_PER_STEP blocks, each in its own macro.
module spectral_frame_buffer
  import epie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                read_valid,
  input  logic                read_column,
  input  logic [4:0]          read_line,
  input  logic [GROUP_W-1:0]  read_group,
  input  logic                write_valid,
  input  logic                write_column,
  input  logic [4:0]          write_line,
  input  logic [GROUP_W-1:0]  write_group,
  input  logic [VECTOR_W-1:0] write_data,
  output logic [127:0]        bank_data [4]
);

  logic [3:0]   read_bank;
  logic [3:0]   write_bank;
  logic [3:0]   enable;
  logic [7:0]   read_address [4];
  logic [7:0]   write_address [4];
  logic [7:0]   address [4];
  logic [127:0] block_word [BLOCKS_PER_STEP];
  logic [127:0] word [4];

  // Lanes to block words, samples (0,0) (0,1) (1,0) (1,1) of each block
  always_comb begin
    for (int u = 0; u < BLOCKS_PER_STEP; u++) begin
      block_word[u] = '0;
    end
    for (int n = 0; n < LANES; n++) begin
      if (write_column) begin
        block_word[lane_block(n)][32*lane_sample(1'b1, n) +: 32] = write_data[32*n +: 32];
      end else begin
        block_word[lane_block(n)][32*lane_sample(1'b0, n) +: 32] = write_data[32*n +: 32];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_bank[bank] = 1'b0;
      write_bank[bank] = 1'b0;
      read_address[bank] = '0;
      write_address[bank] = '0;
      word[bank] = block_word[0];
      for (int u = 0; u < BLOCKS_PER_STEP; u++) begin
        if (block_bank(read_column, read_line, read_group, u) == 2'(bank)) begin
          read_bank[bank] = read_valid;
          read_address[bank] = block_address(read_column, read_line, read_group, u);
        end
        if (block_bank(write_column, write_line, write_group, u) == 2'(bank)) begin
          write_bank[bank] = write_valid;
          write_address[bank] = block_address(write_column, write_line, write_group, u);
          word[bank] = block_word[u];
        end
      end
      enable[bank] = read_bank[bank] | write_bank[bank];
      address[bank] = write_bank[bank] ? write_address[bank] : read_address[bank];
    end
  end

  // Banks
  sram_256x128 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[0]),
    .we        (write_bank[0]),
    .addr      (address[0]),
    .wdata     (word[0]),
    .rdata     (bank_data[0])
  );

  sram_256x128 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[1]),
    .we        (write_bank[1]),
    .addr      (address[1]),
    .wdata     (word[1]),
    .rdata     (bank_data[1])
  );

  sram_256x128 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[2]),
    .we        (write_bank[2]),
    .addr      (address[2]),
    .wdata     (word[2]),
    .rdata     (bank_data[2])
  );

  sram_256x128 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[3]),
    .we        (write_bank[3]),
    .addr      (address[3]),
    .wdata     (word[3]),
    .rdata     (bank_data[3])
  );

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

  // A single-port macro takes one access a cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((read_bank & write_bank) == 4'b0)
        else $error("frame buffer bank read and written in one cycle");
    end
  end

endmodule
