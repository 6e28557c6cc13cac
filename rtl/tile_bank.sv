// One object macro with its request multiplexers and write merge
module tile_bank (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [3:0]   write_mask,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [7:0]   address;
  logic [127:0] merged;

  assign address = write_enable ? write_address : read_address;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged[32 * i +: 32] = write_mask[i] ? write_data[32 * i +: 32] : read_data[32 * i +: 32];
    end
  end

  sram_256x128 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (read_enable | write_enable),
    .we        (write_enable),
    .addr      (address),
    .wdata     (merged),
    .rdata     (read_data)
  );

endmodule
