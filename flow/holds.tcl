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

# Delay cells (HB*) on input paths that this corner holds by more than the
# margin without them. The stages before, with the slow and the fast
# corner loaded together, count port budgets from a register that neither
# corner's mean gives, and pad inputs that the fast corner alone holds: at
# the revised top, 56 of the 128 objin_tdata inputs had delay cells (10 in
# the base), and sign-off missed setup on 7 of them. A cell comes out
# where the end still holds by the margin without its delay; else, and
# always at a port, where sign-off wants a buffer, it becomes the fastest
# of a plain buffer and the smaller delay cells with which the end still
# holds by the margin. Returns the count of cells changed.
proc recover_delay_cells {margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[string match HB* [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  set removed 0
  set swapped 0
  foreach name [dict keys $cells] {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set cell [get_cells $name]
    set at_port [expr {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]] > 0}]
    # A pin that the timer no longer reaches has no finite arrival
    if {[catch {expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
                          [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}} delay]
        || [catch {expr {[get_property $output slack_min] - $delay}} spare]
        || abs($delay) > 1e6 || abs($spare) > 1e6} continue
    if {!$at_port && $spare >= $margin && [llength [get_cells -quiet $name]] == 1} {
      # Named one at a time: remove_buffers with no name takes every buffer
      remove_buffers $name
      incr removed
      continue
    }
    set master [get_property $cell ref_name]
    regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> kind threshold
    set faster [lrange {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} 0 [expr {[lsearch {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} $kind] - 1}]]
    foreach candidate $faster {
      replace_cell $cell [get_lib_cells */${candidate}_ASAP7_75t_$threshold]
      if {[get_property [get_pins $name/Y] slack_min] >= $margin} {
        incr swapped
        break
      }
      replace_cell $cell [get_lib_cells */$master]
    }
  }
  puts "holds: $removed delay cells taken off and $swapped made faster on input paths, keeping $margin ps of hold"
  return [expr {$removed + $swapped}]
}

extract holds
set hold [sta::worst_slack -min]
puts [format "holds: hold %.1f ps at the fast corner alone" $hold]
set recovery $::env(HOLD_RECOVERY_MARGIN)
set routed 0
if {$::env(SINGLE_CORNER_REPAIR) && $recovery ne ""} {
  global_route -start_incremental
  recover_delay_cells $recovery
  route_repairs holds
  set routed 1
  set hold [sta::worst_slack -min]
  puts [format "holds: hold %.1f ps after the delay cells came off" $hold]
}
if {$::env(SINGLE_CORNER_REPAIR) && $hold < 0} {
  report_checks -path_delay min -group_path_count 10 -format end
  global_route -start_incremental
  # This corner does not see setup, and the delay cells (HB*) drive
  # weakly: at the top, objout_tready's port buffer became an HB1xp67 on a
  # net of eight loads, which took 125 ps at the slow corner and missed
  # setup by 112 ps in sign-off (timing run top-t5). Buffers pad hold
  # here, as in the ports stage. Where delay cells were recovered, the
  # repair makes no cell smaller: at the revised top it took a BUFx6f on a
  # 26 fF input wire down to a BUFx2, which then missed setup by 35 ps at
  # the slow corner.
  set_dont_use [get_lib_cells */HB*]
  if {$recovery ne ""} {
    repair_timing -hold -hold_margin 0 -skip_size_down
  } else {
    repair_timing -hold -hold_margin 0
  }
  route_repairs holds
  puts [format "holds: hold %.1f ps after repair" [sta::worst_slack -min]]
} elseif {!$routed} {
  file copy -force $stage_dir/ports_drc.rpt $stage_dir/holds_drc.rpt
}

report_checks -path_delay min -group_path_count 5 -format end
report_stage holds
save_stage holds
