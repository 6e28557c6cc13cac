// One frame buffer: a 64x64 frame of 2x2 blocks in four macros
module spectral_frame_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         read_valid,
  input  logic         read_column,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  input  logic         write_valid,
  input  logic         write_column,
  input  logic         write_half,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic [127:0] bank0_data,
  output logic [127:0] bank1_data,
  output logic [127:0] bank2_data,
  output logic [127:0] bank3_data
);

  // A row step touches the banks whose bit 0 is the row pair's low bit, a
  // column step the banks whose bit 1 is the column pair's low bit.
  logic [3:0]   read_bank;
  logic [3:0]   write_bank;
  logic [3:0]   enable;
  logic [7:0]   address [4];
  logic [127:0] word [4];
  logic [127:0] row_first;
  logic [127:0] row_second;
  logic [127:0] column_first;
  logic [127:0] column_second;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_column) begin
        read_bank[bank] = read_valid & (bank[1] == read_half);
      end else begin
        read_bank[bank] = read_valid & (bank[0] == read_half);
      end
      if (write_column) begin
        write_bank[bank] = write_valid & (bank[1] == write_half);
      end else begin
        write_bank[bank] = write_valid & (bank[0] == write_half);
      end
      enable[bank] = read_bank[bank] | write_bank[bank];
      address[bank] = write_bank[bank] ? write_address : read_address;
    end
  end

  // Lanes to block words, samples (0,0) (0,1) (1,0) (1,1) of the block
  assign row_first = {write_data[5*32 +: 32], write_data[4*32 +: 32], write_data[1*32 +: 32], write_data[0*32 +: 32]};
  assign row_second = {write_data[7*32 +: 32], write_data[6*32 +: 32], write_data[3*32 +: 32], write_data[2*32 +: 32]};
  assign column_first = {write_data[5*32 +: 32], write_data[1*32 +: 32], write_data[4*32 +: 32], write_data[0*32 +: 32]};
  assign column_second = {write_data[7*32 +: 32], write_data[3*32 +: 32], write_data[6*32 +: 32], write_data[2*32 +: 32]};

  assign word[0] = write_column ? column_first : row_first;
  assign word[1] = write_column ? column_second : row_first;
  assign word[2] = write_column ? column_first : row_second;
  assign word[3] = write_column ? column_second : row_second;

  // Banks
  sram_256x128 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[0]),
    .we        (write_bank[0]),
    .addr      (address[0]),
    .wdata     (word[0]),
    .rdata     (bank0_data)
  );

  sram_256x128 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[1]),
    .we        (write_bank[1]),
    .addr      (address[1]),
    .wdata     (word[1]),
    .rdata     (bank1_data)
  );

  sram_256x128 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[2]),
    .we        (write_bank[2]),
    .addr      (address[2]),
    .wdata     (word[2]),
    .rdata     (bank2_data)
  );

  sram_256x128 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable[3]),
    .we        (write_bank[3]),
    .addr      (address[3]),
    .wdata     (word[3]),
    .rdata     (bank3_data)
  );

  // A single-port macro takes one access a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_bank & write_bank) == 4'b0)
        else $error("frame buffer bank read and written in one cycle");
    end
  end

endmodule
