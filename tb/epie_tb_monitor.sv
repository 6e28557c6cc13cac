// Protocol checks on the engine's outputs
`timescale 1ns/1ps

module epie_tb_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         amp_ready,
  input  logic         pos_ready,
  input  logic         objin_tready,
  input  logic         objout_tvalid,
  input  logic         objout_tready,
  input  logic         objout_tlast,
  input  logic [127:0] objout_tdata,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  bit           drain_expected,
  output int unsigned  violations
);

  // Readies must be low from the fifth clk edge of a core reset, and high
  // from the ninth edge after it while the streams are drained.
  localparam int unsigned ReadyLowEdges  = 4;
  localparam int unsigned ReadyHighEdges = 8;
  localparam int unsigned ReportLimit    = 20;

  int unsigned core_low_edges;
  int unsigned core_high_edges;
  int unsigned port_low_edges;
  int unsigned port_high_edges;

  logic         last_valid;
  logic         last_ready;
  logic         last_tlast;
  logic [127:0] last_tdata;
  logic         last_rst_n;
  logic         last_ack;
  logic         last_req;

  initial begin
    violations      = 0;
    core_low_edges  = 0;
    core_high_edges = 0;
    port_low_edges  = 0;
    port_high_edges = 0;
    last_valid      = 1'b0;
    last_ready      = 1'b0;
    last_tlast      = 1'b0;
    last_tdata      = '0;
    last_rst_n      = 1'b0;
    last_ack        = 1'b0;
    last_req        = 1'b0;
  end

  function automatic void violation(string message);
    violations++;
    if (violations <= ReportLimit) begin
      $display("[%0t] PROTOCOL %s", $time, message);
    end
  endfunction

  // Core clock side
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (core_low_edges >= ReadyLowEdges) begin
        if (amp_ready !== 1'b0)    violation("amp_ready not low during rst_n");
        if (pos_ready !== 1'b0)    violation("pos_ready not low during rst_n");
        if (objin_tready !== 1'b0) violation("objin_tready not low during rst_n");
      end
    end else if (core_high_edges >= ReadyHighEdges) begin
      if ($isunknown({amp_ready, pos_ready, objin_tready, objout_tvalid})) begin
        violation($sformatf("unknown control output: amp_ready %b pos_ready %b objin_tready %b objout_tvalid %b",
                            amp_ready, pos_ready, objin_tready, objout_tvalid));
      end
      if (objout_tvalid === 1'b1 && $isunknown({objout_tlast, objout_tdata})) begin
        violation("unknown objout_tdata or objout_tlast while objout_tvalid");
      end

      if (drain_expected && {amp_ready, pos_ready, objin_tready} !== 3'b111) begin
        violation($sformatf("streams not drained after rst_n: amp_ready %b pos_ready %b objin_tready %b",
                            amp_ready, pos_ready, objin_tready));
      end

      if (last_rst_n === 1'b1 && last_valid === 1'b1 && last_ready !== 1'b1) begin
        if (objout_tvalid !== 1'b1) begin
          violation("objout_tvalid fell before the beat was accepted");
        end else if (objout_tdata !== last_tdata || objout_tlast !== last_tlast) begin
          violation("objout_tdata or objout_tlast changed before the beat was accepted");
        end
      end
    end

    if (rst_n !== 1'b1) begin
      core_high_edges = 0;
      if (core_low_edges < 1000) core_low_edges++;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
    end
    last_rst_n = rst_n;
    last_valid = objout_tvalid;
    last_ready = objout_tready;
    last_tlast = objout_tlast;
    last_tdata = objout_tdata;
  end

  // Register port side
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (port_low_edges >= 3 && reg_ack !== 1'b0) violation("reg_ack not low during reg_rst_n");
    end else if (port_high_edges >= 2) begin
      if ($isunknown(reg_ack)) violation("reg_ack unknown");
      if (reg_ack === 1'b1 && last_ack !== 1'b1 && last_req !== 1'b1) begin
        violation("reg_ack rose without reg_req");
      end
      if (last_ack === 1'b1 && last_req === 1'b1 && reg_ack !== 1'b1) begin
        violation("reg_ack fell while reg_req was high");
      end
      if (reg_ack === 1'b1 && reg_we === 1'b0 && $isunknown(reg_rdata)) begin
        violation("reg_rdata unknown while reg_ack is high for a read");
      end
    end

    if (reg_rst_n !== 1'b1) begin
      port_high_edges = 0;
      if (port_low_edges < 1000) port_low_edges++;
    end else begin
      port_low_edges = 0;
      if (port_high_edges < 1000) port_high_edges++;
    end
    last_ack = reg_ack;
    last_req = reg_req;
  end

endmodule
