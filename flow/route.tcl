# Global routing with repair on its parasitics, then detailed routing

source flow/setup.tcl
open_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Clock nets stay on M4 and above, as the tree's wire estimate assumed M5.
# M2 and M3 are derated most, since the cells' pins crowd them. M5 and M6
# get no derating: their overflow was where buses cross over the SRAM rows,
# where no cell pin needs access, and at the mouths of the macros' pin
# edges.
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-$top_layer 0

# At the top, the corridor under spectral's exit-wave pins overflowed by one
# or two tracks on 9 horizontal edges. Its cells leave M2 freer than the
# partitions' do, and M4 there carries only corridor buses.
if {$level eq "epie_engine"} {
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M4 0
}

# Global route. Overflow is reported here, and fails the stage after the
# map is written.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/route_congestion.rpt
estimate_parasitics -global_routing
puts "route: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
global_route -start_incremental
repair_design_rules
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
if {[limit_slvt 0.33 20] > 0} {
  repair_timing -setup -skip_last_gasp
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/route_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_stage route
save_stage route

# Edges of a congestion report whose usage exceeds their capacity. The
# report also lists edges that are exactly full, which the router can
# still complete. A route that finds no congestion stores no markers and
# writes no report.
proc overflowing_edges {report} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers eq "NULL" || [$markers getMarkerCount] == 0} { return 0 }
  set file [open $report]
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
      incr count
    }
  }
  close $file
  return $count
}

# The incremental route has few rip-up rounds, and left an edge or two over
# where repair crowded buffers, so a full route follows when it overflows.
# The block keeps the markers of the last route that found congestion, and
# a route that finds none writes those old markers into its own report: at
# the top, a full route with no overflow reported the incremental route's
# one edge. They are removed first.
set report $stage_dir/route_congestion_repaired.rpt
if {[overflowing_edges $report] > 0} {
  odb::dbMarkerCategory_destroy [[ord::get_db_block] findMarkerCategory "Global route"]
  set report $stage_dir/route_congestion_final.rpt
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  estimate_parasitics -global_routing
  report_stage route
  save_stage route
}
set overflow [overflowing_edges $report]
puts "route: $overflow edges over capacity"
if {$overflow > 0} {
  error "route: global route overflows after repair ($report); detailed routing not started"
}
