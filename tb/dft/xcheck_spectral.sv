// Reset X check of spectral
`timescale 1ns/1ps
module xcheck_spectral;
  import epie_pkg::*;

  localparam realtime ClkPeriod = 0.7407;
  localparam int ResetCycles = 16;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b1;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [SPECTRAL_CHAINS-1:0] scan_in = 'x;
  logic [SPECTRAL_CHAINS-1:0] scan_out;
  logic                       amp_valid;
  logic                       amp_ready;
  logic                       amp_last;
  logic [63:0]                amp_data = 'x;
  logic                       ew_valid;
  logic [INDEX_W-1:0]         ew_index = 'x;
  logic                       ew_xbuf = 'x;
  logic [VECTOR_W-1:0]        ew_data = 'x;
  logic                       cfg_run;
  logic                       cfg_cmd_valid;
  logic [1:0]                 cfg_cmd_pass = 'x;
  logic                       cfg_cmd_xbuf = 'x;
  logic                       cfg_cmd_rbuf = 'x;
  logic                       cfg_amp_drop;
  logic                       df_valid;
  logic [INDEX_W-1:0]         df_index;
  logic [VECTOR_W-1:0]        df_data;
  logic [1:0]                 df_amp_frames;
  logic                       df_amp_error;

  spectral dut (.*);

  always #(ClkPeriod / 2) clk = ~clk;

  // Control and status outputs. Not checked: df_index and df_data (data,
  // qualified by df_valid) and scan_out, undefined outside scan shift.
  localparam int Signals = 4;
  string names [Signals] = '{"amp_ready", "df_valid", "df_amp_frames", "df_amp_error"};
  function automatic logic [Signals-1:0] unknown();
    return {$isunknown(df_amp_error), $isunknown(df_amp_frames), $isunknown(df_valid), $isunknown(amp_ready)};
  endfunction

  // Valids, the last flag, run, command valid and drop are control inputs;
  // the command's fields are data, qualified by cfg_cmd_valid
  task automatic set_controls(input bit x);
    amp_valid = x ? 'x : 1'b0;
    amp_last = x ? 'x : 1'b0;
    ew_valid = x ? 'x : 1'b0;
    cfg_run = x ? 'x : 1'b0;
    cfg_cmd_valid = x ? 'x : 1'b0;
    cfg_amp_drop = x ? 'x : 1'b0;
  endtask

  task automatic apply_reset(input bit skip);
    rst_n = skip;
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  `include "xcheck_run.svh"
endmodule
