# Hold at the fast corner alone, after the slow corner's setup repair
#
# Port budgets count from the register nearest the fast corner's own mean
# arrival here, as sign-off times hold. The repair only pads ends that miss
# by this view, and keeps no margin: with 5 ps it gave the delay cell of
# spectral's ew_data[67] back, which then missed setup by 4.8 ps in
# sign-off. A layout that meets hold leaves the stage as it came.

source flow/setup.tcl
open_stage ports
set_wire_rc -clock -layer M5

extract holds
set hold [sta::worst_slack -min]
puts [format "holds: hold %.1f ps at the fast corner alone" $hold]
if {$::env(SINGLE_CORNER_REPAIR) && $hold < 0} {
  report_checks -path_delay min -group_path_count 10 -format end
  global_route -start_incremental
  # This corner does not see setup, and the delay cells (HB*) drive
  # weakly: at the top, objout_tready's port buffer became an HB1xp67 on a
  # net of eight loads, which took 125 ps at the slow corner and missed
  # setup by 112 ps in sign-off (timing run top-t5). Buffers pad hold
  # here, as in the ports stage.
  set_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 0
  route_repairs holds
  puts [format "holds: hold %.1f ps after repair" [sta::worst_slack -min]]
} else {
  file copy -force $stage_dir/ports_drc.rpt $stage_dir/holds_drc.rpt
}

report_checks -path_delay min -group_path_count 5 -format end
report_stage holds
save_stage holds
