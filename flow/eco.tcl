# Timing ECO on the routed database: repair on extracted parasitics, with
# incremental routing of what the repair changed

source flow/setup.tcl
open_stage droute
set_wire_rc -clock -layer M5

extract eco
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# A round of repair, with the new and resized cells legalized among the
# routed ones and routed again. Setup takes 10 ps of margin and hold 5, as
# sign-off's own extraction read a tile's port paths 4 to 9 ps worse than
# this one. The repair also closes near misses at higher prices: without
# that, spectral's input ports kept the delay cells of hold padding and
# missed setup by 28 ps where a plain buffer met both.
proc repair_round {round} {
  global_route -start_incremental
  repair_design_rules
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 5
  if {[limit_slvt 0.33 20] > 0} {
    repair_timing -setup
  }
  set start [clock seconds]
  route_repairs eco
  puts "eco: round $round, routed in [expr {[clock seconds] - $start}] s"
}

# The wires of a round's changes can take back a few picoseconds, so a
# second and a third round follow while an end still misses, and while the
# last round gained: in spectral, rounds that repeated -15.3 ps only cost
# another route each.
set last_setup ""
set last_hold ""
for {set round 1} {$round <= 3} {incr round} {
  repair_round $round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} break
  if {$last_setup ne "" && $setup <= $last_setup + 0.1 && $hold <= $last_hold + 0.1} {
    puts "eco: round $round gained nothing, no further round"
    break
  }
  set last_setup $setup
  set last_hold $hold
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_stage eco
save_stage eco
