// Reset X check of obj_tile
`timescale 1ns/1ps
module xcheck_obj_tile;
  import epie_pkg::*;

  localparam realtime ClkPeriod = 0.7407;
  localparam int ResetCycles = 16;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = 'x;
  logic [TILE_CHAINS-1:0] scan_out;
  logic [2:0]             dn_op;
  logic [5:0]             dn_col = 'x;
  logic [7:0]             dn_row = 'x;
  logic                   dn_last;
  logic [15:0]            dn_beta = 'x;
  logic [63:0]            dn_probe = 'x;
  logic [63:0]            dn_data = 'x;
  logic                   up_valid;
  logic [63:0]            up_data;
  logic                   up_done;

  obj_tile dut (.*);

  always #(ClkPeriod / 2) clk = ~clk;

  // Control outputs. Not checked: up_data (data) and scan_out, which has no
  // defined value outside scan shift.
  localparam int Signals = 2;
  string names [Signals] = '{"up_valid", "up_done"};
  function automatic logic [Signals-1:0] unknown();
    return {$isunknown(up_done), $isunknown(up_valid)};
  endfunction

  // The command and its last flag are the tile's control inputs
  task automatic set_controls(input bit x);
    dn_op = x ? 'x : OP_IDLE;
    dn_last = x ? 'x : 1'b0;
  endtask

  task automatic apply_reset(input bit skip);
    rst_n = skip;
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  `include "xcheck_run.svh"
endmodule
