# Detailed routing

source flow/setup.tcl
open_stage route
set_propagated_clock [all_clocks]

set start [clock seconds]
detailed_route -output_drc $stage_dir/droute_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 1] -verbose 1
puts "droute: [expr {[clock seconds] - $start}] s"
save_stage droute
