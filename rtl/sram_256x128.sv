// Single-port 256x128 memory with registered read data. The macro drives
// its output for one cycle only, so the wrapper holds the word of the last
// read from the second cycle after the request until the next read.
module sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_pending;
  logic         rdata_clk;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
