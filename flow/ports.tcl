# Setup and hold at the slow corner alone, after the ECO
#
# Port budgets count from the register nearest the mean clock arrival. With
# the slow and the fast corner in one session, that register is the one
# nearest the mean at both, and in spectral it was clocked 16 ps ahead of
# the slow corner's mean: the ECO met setup on the exit-wave input ports,
# while sign-off, one corner at a time, read -11.8 ps there. The same
# choice made hold at the fast corner look 30 ps worse than sign-off read
# it, so those ports carried delay cells that sign-off did not need. This
# stage loads the slow corner only. On input paths that miss setup it
# takes the hold delay cells out, repairs setup to 5 ps, since sign-off
# read some exit-wave ports 1 ps worse than this extraction, and routes
# what changed; the next stage repairs hold with the fast corner alone.

source flow/setup.tcl
open_stage eco
set_wire_rc -clock -layer M5

extract ports
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ports: setup %.1f ps, hold %.1f ps at the slow corner alone" $setup $hold]
if {$setup < 5 || $hold < 0} {
  report_checks -path_delay max -group_path_count 10 -format end
  global_route -start_incremental

  # Delay cells of hold repair on input paths that miss
  set delay_cells {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match hold* [get_full_name $cell]]} {
        lappend delay_cells [get_full_name $cell]
      }
    }
  }
  set delay_cells [lsort -unique $delay_cells]
  puts "ports: [llength $delay_cells] hold delay cells taken off input paths that miss setup"
  if {[llength $delay_cells] > 0} {
    remove_buffers {*}$delay_cells
  }
  repair_timing -setup -setup_margin 5

  # Hold at this corner too: with the delay cells gone, an exit-wave input
  # missed hold by 0.8 ps at the slow corner in sign-off, where the tree's
  # variation is largest.
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $stage_dir/ports_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 1] -verbose 1
  extract ports
  puts [format "ports: setup %.1f ps, hold %.1f ps after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  file copy -force $stage_dir/eco_drc.rpt $stage_dir/ports_drc.rpt
}

report_checks -path_delay max -group_path_count 5 -format end
report_stage ports
save_stage ports
