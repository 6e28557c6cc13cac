# Global routing, and detailed routing when DETAILED_ROUTE is 1

source flow/setup.tcl
open_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Clock nets stay on M4 and above, as the tree's wire estimate assumed M5.
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -clock M4-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

# Global route. Overflow is reported, not fatal, so that its map can be read.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_stage route
save_stage route

# Detailed route, bounded in time
if {[info exists ::env(DETAILED_ROUTE)] && $::env(DETAILED_ROUTE)} {
  set start [clock seconds]
  detailed_route -output_drc $stage_dir/droute_drc.rpt -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)
  puts "droute: [expr {[clock seconds] - $start}] s"
  save_stage droute
}
