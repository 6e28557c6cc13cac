# Timing patch of a routed level, after the single-corner stages, for a
# level that sets PATCH_GATES or PATCH_SETUP_MARGIN (flow/flow.mk)
#
# Hold repair at the clock tree stage pads a port's shared trunk where that
# mends the most ends at once. A clock gate that the port enables then
# carries that delay too, and its enable is due a whole gated branch ahead
# of the registers that set the port budget: at the base top a 25 ps
# buffer on objout_tready's trunk made the unload gate's enable miss setup
# by 13.4 ps in sign-off (timing run top-base-t1), while the ends that the
# buffer holds lie on the trunk's other branches. This stage takes such
# buffers off the gate's path and gives each other branch a buffer of its
# own, chosen so that its hold is no worse than before. It then sizes up
# the cells of paths that miss setup by the level's margin, and pads only
# the ends that then miss hold.

source flow/setup.tcl
open_stage holds
set_wire_rc -clock -layer M5

extract patch
puts [format "patch: setup %.1f ps, hold %.1f ps before" [sta::worst_slack -max] [sta::worst_slack -min]]

# Worst hold slack over pins, in ps
proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Input pins that a net drives, other than the given one
proc other_loads {net pin} {
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_full_name $load] ne [get_full_name $pin]} { lappend loads $load }
  }
  return $loads
}

# Takes the hold repair's buffers (hold*) off the worst setup path into
# the pin. Each net of the path behind such a buffer that also drives
# loads off the path gets a buffer ahead of those loads. Returns the count
# of buffers taken off.
proc move_hold_delay_off {end} {
  set path [lindex [find_timing_paths -path_delay max -to $end] 0]
  if {$path eq ""} { error "patch: no setup path to [get_full_name $end]" }
  # Points of the path: pins in order, input and output pins alternating
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} { lappend pins $pin }
  }
  set moved {}
  set branches {}
  set behind 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set next [lindex $pins [expr {$i + 1}]]
    if {[string match hold* [get_full_name $cell]] && [regexp {^BUF} [get_property $cell ref_name]]} {
      set ahead [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/A]] \
        -filter "direction == output"]
      if {[llength $ahead] != 1} { error "patch: [get_full_name $cell] is not driven by one cell pin" }
      lappend moved [list [get_full_name $cell] [get_property $cell ref_name] [get_full_name $ahead]]
      set behind 1
    }
    # Loads off the path on each net from the first such buffer on, by the
    # pin that drives them once the buffers are gone
    if {$behind && $next ne ""} {
      set loads [other_loads [get_nets -of_objects $pin] $next]
      if {[llength $loads] > 0} {
        lappend branches [list [get_full_name $pin] [lmap load $loads { get_full_name $load }] \
          [worst_hold $loads]]
      }
    }
  }
  if {[llength $moved] == 0} {
    puts "patch: no hold buffer on the setup path into [get_full_name $end]"
    return 0
  }
  foreach entry $moved {
    lassign $entry name master
    puts "patch: $name ($master) taken off the path into [get_full_name $end]"
    remove_buffers $name
  }
  # A branch behind a removed buffer is driven by the pin ahead of it
  foreach branch $branches {
    lassign $branch driver loads before
    while {[get_pins -quiet $driver] eq ""} {
      foreach entry $moved {
        lassign $entry name master ahead
        if {[string match $name/* $driver]} { set driver $ahead }
      }
    }
    set net [get_nets -of_objects [get_pins $driver]]
    set load_pins [get_pins $loads]
    insert_buffer -net [get_full_name $net] -load_pins $load_pins -buffer_cell BUFx2_ASAP7_75t_SL \
      -buffer_name hold_branch
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]]
    # The fastest master with which the branch holds as before, or by
    # 8 ps, which sign-off reads as about 4 at the fast corner
    set target [expr {min($before, 8.0)}]
    set chosen ""
    foreach candidate {BUFx2 BUFx3 BUFx4f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
      foreach threshold {SL L R} {
        replace_cell $buffer [get_lib_cells */${candidate}_ASAP7_75t_$threshold]
        if {[worst_hold $load_pins] >= $target} {
          set chosen ${candidate}_ASAP7_75t_$threshold
          break
        }
      }
      if {$chosen ne ""} break
    }
    if {$chosen eq ""} { set chosen [get_property $buffer ref_name] }
    set setup [get_property [get_pins [get_full_name $buffer]/Y] slack_max]
    puts [format "patch: %s ahead of %d loads of %s, hold %.1f ps (%.1f ps before), setup %.1f ps" \
      $chosen [llength $loads] $driver [worst_hold $load_pins] $before $setup]
  }
  return [llength $moved]
}

# Input port paths that the sizing above left under the margin: each
# buffer on the path, from the port on, takes the first master of those
# below that gives the end more setup slack while it still holds by the
# target (or by what it held before, if that was less), and the path stops
# changing once it reaches the margin. A delay cell may become a faster
# one or a plain buffer; a buffer may grow. At the base top, sizing left
# objin_tdata[59] 6.9 ps short in sign-off behind a BUFx2 on a 13 fF wire
# and a 45 ps delay cell (timing run top-base-t3).
proc size_port_paths {setup_margin hold_target} {
  set delays {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set buffers {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} { lappend cells $cell }
    }
    foreach cell $cells {
      set master [get_property $cell ref_name]
      regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> kind threshold
      if {[string match HB* $kind]} {
        set candidates [lrange $delays 0 [expr {[lsearch $delays $kind] - 1}]]
      } else {
        set candidates [lrange $buffers [expr {[lsearch $buffers $kind] + 1}] end]
      }
      set best_setup [get_property $end slack_max]
      set floor [expr {min($hold_target, [get_property $end slack_min])}]
      set best $master
      foreach candidate $candidates {
        replace_cell $cell [get_lib_cells */${candidate}_ASAP7_75t_$threshold]
        set setup [get_property $end slack_max]
        if {$setup > $best_setup + 0.1 && [get_property $end slack_min] >= $floor} {
          set best_setup $setup
          set best ${candidate}_ASAP7_75t_$threshold
          if {$setup >= $setup_margin} break
        }
      }
      replace_cell $cell [get_lib_cells */$best]
      if {$best ne $master} {
        incr changed
        puts [format "patch: %s %s to %s, setup %.1f ps at %s" [get_full_name $cell] $master $best \
          $best_setup [get_full_name $end]]
      }
      if {$best_setup >= $setup_margin} break
    }
  }
  puts "patch: $changed cells changed on input port paths under $setup_margin ps"
}

global_route -start_incremental
foreach gate $::env(PATCH_GATES) {
  move_hold_delay_off [get_pins $gate/ENA]
}
# Delay cells (HB*) drive weakly, and neither repair here takes them
set_dont_use [get_lib_cells */HB*]
set margin $::env(PATCH_SETUP_MARGIN)
if {$margin ne ""} {
  # Sizes only, and within each cell's threshold: the level's share of
  # SLVT cells stays where the stages before left it.
  repair_timing -setup -setup_margin $margin -sequence size -skip_vt_swap
  size_port_paths $margin 8.0
}
# Ends that now miss hold get padding, not at the cost of setup slack
# under 10 ps
repair_timing -hold -hold_margin 0 -setup_margin 10
route_repairs patch
puts [format "patch: setup %.1f ps, hold %.1f ps after" [sta::worst_slack -max] [sta::worst_slack -min]]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_stage patch
save_stage patch
