// Small level around the tile netlist, for the scan shift self-test
module scan_mini_top (clk,
    reg_clk,
    rst_n,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] d;
 output q;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire si0_buf;
 wire tile_out0;
 wire tile_out1;
 wire tile_out2;
 wire hub_q0;
 wire hub_q1;
 wire hub_q1_n;
 wire hub_q2;
 wire hub_gclk;
 wire tree1;
 wire tree2;
 wire tree3;
 wire tree4;
 wire reg_q0;
 wire reg_q1;
 wire up_valid;
 wire up_done;
 wire [63:0] up_data;

 // chain 0: scan_in[0], buffer, tile chain 1, a flop of this level
 BUFx2_ASAP7_75t_SL in_buf0 (.A(scan_in[0]),
    .Y(si0_buf));
 SDFHx1_ASAP7_75t_R hub_tail (.CLK(clk),
    .QN(scan_out[0]),
    .D(d[0]),
    .SE(scan_en),
    .SI(tile_out1));
 // chain 1: scan_in[1], tile chain 0, inverter
 INVx1_ASAP7_75t_L out_inv1 (.A(tile_out0),
    .Y(scan_out[1]));
 // chain 2: tile chain 2 straight through
 BUFx2_ASAP7_75t_R out_buf2 (.A(tile_out2),
    .Y(scan_out[2]));
 obj_tile u_tile (.clk(clk),
    .dn_last(1'b0),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .up_done(up_done),
    .up_valid(up_valid),
    .dn_beta(16'h0000),
    .dn_col(6'h00),
    .dn_data(64'h0),
    .dn_op(3'b000),
    .dn_probe(64'h0),
    .dn_row(8'h00),
    .scan_in({scan_in[2], si0_buf, scan_in[1]}),
    .scan_out({tile_out2, tile_out1, tile_out0}),
    .up_data(up_data));
 // chain 3: flops on a gated clk and on a clock tree four buffers deep,
 // whose flop must still take its SI from before the edge
 BUFx4_ASAP7_75t_R tree_buf1 (.A(clk),
    .Y(tree1));
 BUFx4_ASAP7_75t_L tree_buf2 (.A(tree1),
    .Y(tree2));
 BUFx4_ASAP7_75t_SL tree_buf3 (.A(tree2),
    .Y(tree3));
 BUFx4_ASAP7_75t_R tree_buf4 (.A(tree3),
    .Y(tree4));
 ICGx1_ASAP7_75t_L hub_gate (.CLK(clk),
    .ENA(d[1]),
    .SE(test_mode),
    .GCLK(hub_gclk));
 SDFHx1_ASAP7_75t_L hub_f0 (.CLK(hub_gclk),
    .QN(hub_q0),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx2_ASAP7_75t_SL hub_f1 (.CLK(hub_gclk),
    .QN(hub_q1),
    .D(d[1]),
    .SE(scan_en),
    .SI(hub_q0));
 INVx1_ASAP7_75t_R hub_inv (.A(hub_q1),
    .Y(hub_q1_n));
 SDFHx1_ASAP7_75t_R hub_f2 (.CLK(tree4),
    .QN(scan_out[3]),
    .D(d[0]),
    .SE(scan_en),
    .SI(hub_q1_n));
 // chain 4: two flops on reg_clk, a synchronizer's first stage not last
 SDFHx1_ASAP7_75t_R reg_sync_stage1 (.CLK(reg_clk),
    .QN(reg_q0),
    .D(d[1]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R reg_sync_stage2 (.CLK(reg_clk),
    .QN(scan_out[4]),
    .D(reg_q0),
    .SE(scan_en),
    .SI(reg_q0));
 assign q = up_valid;
endmodule
