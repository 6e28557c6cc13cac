// Reset X check of epie_engine
`timescale 1ns/1ps
module xcheck_epie_engine;
  import epie_pkg::*;

  localparam realtime ClkPeriod = 0.7407;
  localparam realtime RegClkPeriod = 5.0;
  localparam int ResetCycles = 48;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  reg_clk = 1'b0;
  logic                  reg_rst_n = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = 'x;
  logic [TOP_CHAINS-1:0] scan_out;
  logic                  amp_valid;
  logic                  amp_ready;
  logic                  amp_last;
  logic [63:0]           amp_data = 'x;
  logic                  pos_valid;
  logic                  pos_ready;
  logic [31:0]           pos_data = 'x;
  logic                  objin_tvalid;
  logic                  objin_tready;
  logic                  objin_tlast;
  logic [127:0]          objin_tdata = 'x;
  logic                  objout_tvalid;
  logic                  objout_tready;
  logic                  objout_tlast;
  logic [127:0]          objout_tdata;
  logic                  reg_req;
  logic                  reg_we = 'x;
  logic [11:0]           reg_addr = 'x;
  logic [31:0]           reg_wdata = 'x;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;

  epie_engine dut (.*);

  always #(ClkPeriod / 2) clk = ~clk;
  initial begin
    #1.3;
    forever #(RegClkPeriod / 2) reg_clk = ~reg_clk;
  end

  // Control outputs at the pins, then the valid-type signals at the
  // partitions' ports. Not checked: objout_tdata and reg_rdata (data),
  // scan_out (undefined outside scan shift), and the partitions' data,
  // index and command-field ports.
  localparam int Signals = 29;
  string names [Signals] = '{
    "amp_ready", "pos_ready", "objin_tready", "objout_tvalid", "objout_tlast", "reg_ack",
    "u_tile0.dn_op", "u_tile0.dn_last", "u_tile0.up_valid", "u_tile0.up_done",
    "u_tile1.dn_op", "u_tile1.dn_last", "u_tile1.up_valid", "u_tile1.up_done",
    "u_tile2.dn_op", "u_tile2.dn_last", "u_tile2.up_valid", "u_tile2.up_done",
    "u_tile3.dn_op", "u_tile3.dn_last", "u_tile3.up_valid", "u_tile3.up_done",
    "u_spectral.ew_valid", "u_spectral.cfg_run", "u_spectral.cfg_cmd_valid", "u_spectral.cfg_amp_drop",
    "u_spectral.df_valid", "u_spectral.df_amp_frames", "u_spectral.df_amp_error"};
  function automatic logic [Signals-1:0] unknown();
    logic [Signals-1:0] x;
    x[0] = $isunknown(amp_ready);
    x[1] = $isunknown(pos_ready);
    x[2] = $isunknown(objin_tready);
    x[3] = $isunknown(objout_tvalid);
    x[4] = $isunknown(objout_tlast);
    x[5] = $isunknown(reg_ack);
    x[6] = $isunknown(dut.u_tile0.dn_op);
    x[7] = $isunknown(dut.u_tile0.dn_last);
    x[8] = $isunknown(dut.u_tile0.up_valid);
    x[9] = $isunknown(dut.u_tile0.up_done);
    x[10] = $isunknown(dut.u_tile1.dn_op);
    x[11] = $isunknown(dut.u_tile1.dn_last);
    x[12] = $isunknown(dut.u_tile1.up_valid);
    x[13] = $isunknown(dut.u_tile1.up_done);
    x[14] = $isunknown(dut.u_tile2.dn_op);
    x[15] = $isunknown(dut.u_tile2.dn_last);
    x[16] = $isunknown(dut.u_tile2.up_valid);
    x[17] = $isunknown(dut.u_tile2.up_done);
    x[18] = $isunknown(dut.u_tile3.dn_op);
    x[19] = $isunknown(dut.u_tile3.dn_last);
    x[20] = $isunknown(dut.u_tile3.up_valid);
    x[21] = $isunknown(dut.u_tile3.up_done);
    x[22] = $isunknown(dut.u_spectral.ew_valid);
    x[23] = $isunknown(dut.u_spectral.cfg_run);
    x[24] = $isunknown(dut.u_spectral.cfg_cmd_valid);
    x[25] = $isunknown(dut.u_spectral.cfg_amp_drop);
    x[26] = $isunknown(dut.u_spectral.df_valid);
    x[27] = $isunknown(dut.u_spectral.df_amp_frames);
    x[28] = $isunknown(dut.u_spectral.df_amp_error);
    return x;
  endfunction

  // Valids, lasts, the unload sink's ready and the register request are
  // control inputs; reg_we is qualified by reg_req and left unknown
  task automatic set_controls(input bit x);
    amp_valid = x ? 'x : 1'b0;
    amp_last = x ? 'x : 1'b0;
    pos_valid = x ? 'x : 1'b0;
    objin_tvalid = x ? 'x : 1'b0;
    objin_tlast = x ? 'x : 1'b0;
    objout_tready = x ? 'x : 1'b0;
    reg_req = x ? 'x : 1'b0;
  endtask

  // Both resets from time 0, rst_n released on a falling clk edge and
  // reg_rst_n on a falling reg_clk edge, then four reg_clk cycles for the
  // register port's synchronizers
  task automatic apply_reset(input bit skip);
    bit skip_reg;
    skip_reg = skip || $test$plusargs("skip_reg_reset");
    rst_n = skip;
    reg_rst_n = skip_reg;
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  `include "xcheck_run.svh"
endmodule
