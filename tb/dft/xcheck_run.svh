// Reset X check, shared by the level benches

localparam int SettleCycles = 16;
localparam int CheckCycles = 64;

int first_bad [Signals];
int bad_cycles [Signals];

function automatic bit waived(string name);
  string list;
  int start;
  if (!$value$plusargs("waive=%s", list)) return 1'b0;
  start = 0;
  for (int i = 0; i <= list.len(); i++) begin
    if (i == list.len() || list[i] == ",") begin
      if (list.substr(start, i - 1) == name) return 1'b1;
      start = i + 1;
    end
  end
  return 1'b0;
endfunction

initial begin : xcheck
  bit skip_reset;
  bit x_controls;
  int failed;
  int waivers;
  skip_reset = $test$plusargs("skip_reset");
  x_controls = $test$plusargs("x_controls");
  set_controls(x_controls);
  apply_reset(skip_reset);
  repeat (SettleCycles) @(negedge clk);
  foreach (first_bad[i]) first_bad[i] = -1;
  for (int cycle = 0; cycle < CheckCycles; cycle++) begin
    logic [Signals-1:0] x;
    @(negedge clk);
    x = unknown();
    for (int i = 0; i < Signals; i++) begin
      if (x[i]) begin
        bad_cycles[i]++;
        if (first_bad[i] < 0) first_bad[i] = cycle;
      end
    end
  end
  failed = 0;
  waivers = 0;
  for (int i = 0; i < Signals; i++) begin
    if (bad_cycles[i] == 0) begin
      $display("XCHECK %s known", names[i]);
    end else if (waived(names[i])) begin
      $display("XCHECK %s UNKNOWN in %0d of %0d cycles, waived", names[i], bad_cycles[i], CheckCycles);
      waivers++;
    end else begin
      $display("XCHECK %s UNKNOWN in %0d of %0d cycles, first in cycle %0d", names[i], bad_cycles[i], CheckCycles,
               first_bad[i]);
      failed++;
    end
  end
  $display("XCHECK reset %s, controls %s, checked %0d clk cycles from %0d after the release",
           skip_reset ? "skipped" : "asserted", x_controls ? "unknown" : "inactive", CheckCycles, SettleCycles);
  if (failed == 0) begin
    $display("XCHECK PASS %0d signals, %0d waived", Signals, waivers);
  end else begin
    $display("XCHECK FAIL %0d of %0d signals", failed, Signals);
    $error("control outputs unknown after reset");
  end
  $finish;
end
