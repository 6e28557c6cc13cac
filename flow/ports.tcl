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
# takes the hold delay cells out, repairs setup to the level's margin
# (PORT_SETUP_MARGIN), since sign-off reads some ports a few ps worse than
# this extraction, and routes what changed; the next stage repairs hold
# with the fast corner alone.

source flow/setup.tcl
open_stage eco
set_wire_rc -clock -layer M5

# Input ports whose net reaches logic other than a buffer or an inverter.
# Placement's logic rebuilding took the buffer of spectral's amp_valid into
# an AND2, and sign-off asks for a buffer at every port. The test controls
# are left out: their trees come from design-rule repair, and sign-off
# passed the tile with a few scan enables and clock gates on the pin's net.
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {scan_en test_mode}} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB|INV)} [$master getName]] && ![$master isBlock]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

extract ports
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set unbuffered [unbuffered_inputs]
puts [format "ports: setup %.1f ps, hold %.1f ps at the slow corner alone, %d inputs without a buffer" \
  $setup $hold [llength $unbuffered]]
set margin $::env(PORT_SETUP_MARGIN)
if {$::env(SINGLE_CORNER_REPAIR) && ($setup < $margin || $hold < 0 || [llength $unbuffered] > 0)} {
  report_checks -path_delay max -group_path_count 10 -format end
  global_route -start_incremental
  foreach bterm $unbuffered {
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name input_port
  }

  # Delay cells on input paths within PORT_DELAY_WINDOW (12 ps unless a
  # level sets it) of missing setup come out, or become a plain buffer
  # where one stands alone at its port. Sign-off counts the port budgets
  # from a register about 10 ps later than this extraction does (384.0
  # against 374.4 ps in spectral), so its inputs read that much worse:
  # cfg_cmd_pass[0] met by 2.6 ps here and missed by 4.0 ps there, with a
  # 54 ps delay cell on its path. Hold is repaired below and in the next
  # stage, where it needs them.
  set window [expr {$::env(PORT_DELAY_WINDOW) ne "" ? $::env(PORT_DELAY_WINDOW) : 12}]
  set delay_cells {}
  set port_cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $window -group_path_count 10000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {![string match HB* [get_property $cell ref_name]]} continue
      if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
        lappend port_cells [get_full_name $cell]
      } else {
        lappend delay_cells [get_full_name $cell]
      }
    }
  }
  set delay_cells [lsort -unique $delay_cells]
  set port_cells [lsort -unique $port_cells]
  puts "ports: [llength $delay_cells] delay cells taken off and [llength $port_cells] made buffers on input paths within $window ps"
  if {[llength $delay_cells] > 0} {
    remove_buffers {*}$delay_cells
  }
  foreach cell $port_cells {
    regexp {_ASAP7_75t_(\w+)$} [get_property [get_cells $cell] ref_name] -> threshold
    replace_cell [get_cells $cell] [get_lib_cells */BUFx2_ASAP7_75t_$threshold]
  }
  # Delay cells (HB*) are for hold, and drive weakly: setup repair made
  # one the single buffer at spectral's ew_data[86], 57 ps at this corner
  # where a buffer takes about 20. Neither repair here takes them.
  set_dont_use [get_lib_cells */HB*]
  repair_timing -setup -setup_margin $margin
  # A level may follow with a pass that only sizes cells up
  # (PORT_SIZEUP_PASS). The flow's extraction reads long wires about 15%
  # lighter than sign-off's: at the revised top the repair above left
  # objin_tdata[67]'s last buffer a BUFx2 on a 15 fF wire, +14.2 ps here
  # and -7.4 ps in sign-off (run toprev-t4), weighing the change as not
  # worth its area; sized up alone it became a BUFx3, at +36.9 ps.
  if {$::env(PORT_SIZEUP_PASS) ne ""} {
    repair_timing -setup -setup_margin $margin -sequence sizeup
  }

  # Hold at this corner too: with the delay cells gone, an exit-wave input
  # missed hold by 0.8 ps at the slow corner in sign-off, where the tree's
  # variation is largest. No margin here, since sign-off reads the inputs'
  # hold as much better as it reads their setup worse: a margin of 5 ps
  # gave ew_data[67] its delay cell back and -4.8 ps of setup.
  repair_timing -hold -hold_margin 0
  route_repairs ports
  puts [format "ports: setup %.1f ps, hold %.1f ps after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  file copy -force $stage_dir/eco_drc.rpt $stage_dir/ports_drc.rpt
}

report_checks -path_delay max -group_path_count 5 -format end
report_stage ports
save_stage ports
