# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl LEVEL SDC OUT_DIR RTL_FILES..

set argv [lassign $argv level sdc out_dir]
set rtl_files $argv
file mkdir $out_dir

# Libraries: slow corner, every threshold, the SRAM last
set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# Registers keep their names and polarity for the equivalence check and the
# scan swap in layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Partitions stand as black boxes at the top.
set read_options [list -top $level -ignore_assertions]
foreach box [split $::env(BLACK_BOXES)] {
  if {$box ne ""} { lappend read_options -blackbox $box }
}
read_rtl {*}$read_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc

# The constraints count port delays from the mean clock arrival at the
# registers, which an ideal clock stands for.
set_clock_latency 0 [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/synth.results
report_cell_usage > $out_dir/synth.cells
report_checks -path_count 20 -format end > $out_dir/synth.timing
report_checks -path_count 3 >> $out_dir/synth.timing
report_estimate > $out_dir/synth.estimate

# Cells by threshold; the SRAMs count apart
set counts [dict create L 0 R 0 SL 0 macro 0]
set areas [dict create L 0.0 R 0.0 SL 0.0 macro 0.0]
set report [open $out_dir/synth.cells]
foreach line [split [read $report] \n] {
  if {[llength $line] != 3 || ![string is double [lindex $line 1]]} continue
  lassign $line count area cell
  if {[string match fakeram* $cell]} {
    set kind macro
  } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> kind]} {
    continue
  }
  dict incr counts $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
close $report
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set summary [open $out_dir/synth.summary w]
puts $summary "level $level"
puts $summary "cells $cells"
puts $summary "macros [dict get $counts macro]"
puts $summary [format "cell_area_um2 %.1f" [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]]
puts $summary [format "macro_area_um2 %.1f" [dict get $areas macro]]
foreach kind {L R SL} {
  puts $summary [format "share_%svt_pct %.1f" [string tolower $kind] [expr {100.0 * [dict get $counts $kind] / max($cells, 1)}]]
}
# Slack by the layout estimate that the netlist was built for, and by ideal
# wires before any repair
set estimate [open $out_dir/synth.estimate]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set estimated [tcl::mathfunc::min {*}[lmap {match value} $slacks { set value }]]
puts $summary [format "estimated_slack_ps %.1f" $estimated]
puts $summary [format "unrepaired_slack_ps %.1f" [sta::worst_slack -max]]
close $summary
