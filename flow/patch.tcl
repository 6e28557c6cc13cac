# Timing patch of a routed level, after the single-corner stages, for a
# level that sets any of the PATCH_ settings in flow/flow.mk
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
source flow/scan.tcl
source flow/clock_leaves.tcl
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
# below that gives the end more setup slack while every end behind the
# cell still holds by the target (or by what it held before, if that was
# less), and the path stops changing once it reaches the margin. A delay
# cell may become a faster one or a plain buffer; a buffer may grow. At
# the base top, sizing left objin_tdata[59] 6.9 ps short in sign-off
# behind a BUFx2 on a 13 fF wire and a 45 ps delay cell (timing run
# top-base-t3). Where a level lists faster thresholds (L, then SL), the
# same masters in those come after the cell's own: at the revised top
# u_xfer.occupancy[1] missed setup by 1.9 ps in sign-off behind an RVT
# delay cell of 50 ps at the slow corner, which this pass kept, as each
# smaller RVT cell took the end's hold under the target here (timing run
# toprev-t9; an OpenSTA probe of that run's layout read the end's hold at
# the fast corner at +7.7 ps).
proc size_port_paths {setup_margin hold_target {faster {}}} {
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
      set masters [lmap candidate $candidates { format %s_ASAP7_75t_%s $candidate $threshold }]
      foreach other [lrange {R L SL} [expr {[lsearch {R L SL} $threshold] + 1}] end] {
        if {$other ni $faster} continue
        foreach candidate [list $kind {*}$candidates] { lappend masters ${candidate}_ASAP7_75t_$other }
      }
      set output [get_pins [get_full_name $cell]/Y]
      set best_setup [get_property $end slack_max]
      set floor [expr {min($hold_target, [get_property $output slack_min])}]
      set best $master
      foreach candidate $masters {
        replace_cell $cell [get_lib_cells */$candidate]
        set setup [get_property $end slack_max]
        if {$setup > $best_setup + 0.1 && [get_property $output slack_min] >= $floor} {
          set best_setup $setup
          set best $candidate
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

# Gives a clock gate's enable a copy of its driving gate of its own, beside
# the clock gate, fed from the port's own buffer where an input comes from
# a port through a chain of buffers. A clock gate is clocked a whole gated
# branch ahead of the registers that set the port budget, 224 ps at the
# base top's unload gate, and its enable had shared an OR2 with six other
# loads 60 um away, reached from objout_tready through two more BUFx12f on
# a 120 um detour: -1.5 ps in this flow once the hold buffer was gone.
proc own_enable_driver {pin} {
  set block [ord::get_db_block]
  set gate_name [get_full_name [get_cells -of_objects $pin]]
  set gate [$block findInst $gate_name]
  set enable [$gate findITerm [get_property $pin lib_pin_name]]
  set net [$enable getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [llength [$net getITerms]] <= 2} {
    puts "patch: the enable of $gate_name has a driver of its own"
    return
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_enable]
  foreach iterm [$driver getITerms] {
    set source [$iterm getNet]
    if {![$iterm isInputSignal] || $source eq "NULL"} continue
    # Back through buffers to the first one behind a port
    set walk $source
    while 1 {
      set up ""
      foreach other [$walk getITerms] {
        if {[$other isOutputSignal]} { set up [$other getInst] }
      }
      if {$up eq "" || ![regexp {^(BUF|HB)} [[$up getMaster] getName]]} break
      set ahead [[$up findITerm A] getNet]
      if {[llength [$ahead getBTerms]] > 0} { set source $walk; break }
      set walk $ahead
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $source
  }
  set output [odb::dbNet_create $block [$driver getName]_enable_y]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { [$copy findITerm [[$iterm getMTerm] getName]] connect $output }
  }
  $enable disconnect
  $enable connect $output
  lassign [$gate getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "patch: [$copy getName] ([[$copy getMaster] getName]) drives the enable of $gate_name alone"
}

# Input port paths that still miss hold by the margin, where the repair
# found no room for a buffer ahead of setup: a buffer on the path takes a
# slower master (a higher threshold, a smaller size, a delay cell) with
# which the end holds by the margin while every end behind the cell keeps
# setup slack above the floor, or else the one that gets closest. At spectral's revision the
# repair only resized cells, and amp_data[49] stayed 1.0 ps short at the
# slow corner behind its single BUFx4 port buffer.
proc slow_port_paths {hold_margin setup_floor} {
  set changed 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF\w+|HB\w+)_ASAP7_75t_(L|R|SL)$} $master -> kind threshold]} continue
      set candidates {}
      foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $threshold] + 1}] end] {
        lappend candidates ${kind}_ASAP7_75t_$slower
      }
      foreach size {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        if {$size ne $kind} { lappend candidates ${size}_ASAP7_75t_R }
      }
      # A port buffer held by the floorplan (spectral's amplitude inputs)
      # is let go for the swap only
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set held [expr {$inst ne "NULL" && [$inst isDoNotTouch]}]
      if {$held} { $inst setDoNotTouch 0 }
      set best $master
      set best_hold [get_property $end slack_min]
      foreach candidate $candidates {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        set hold [get_property $end slack_min]
        if {$hold > $best_hold + 0.1 && [get_property $pin slack_max] >= $setup_floor} {
          set best $candidate
          set best_hold $hold
          if {$hold >= $hold_margin} break
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      if {$held} { $inst setDoNotTouch 1 }
      if {$best ne $master} {
        incr changed
        puts [format "patch: %s %s to %s, hold %.1f ps at %s" [get_full_name $cell] $master $best \
          $best_hold [get_full_name $end]]
      }
      if {$best_hold >= $hold_margin} break
    }
  }
  puts "patch: $changed cells changed on input port paths under $hold_margin ps of hold"
}

# Ends that still miss hold by the margin get a buffer on the hold path,
# ahead of the input pin of that path with the most setup slack through
# it: the fastest of a plain buffer and the delay cells with which the end
# holds by the target while setup through that pin stays above the floor
# (the setup margin of this stage, where the level sets one). At the base
# top the repair left u_xfer.occupancy[2] at 1.9 ps in this stage's view,
# and sign-off read -2.2 ps; a buffer at its D pin took 32 ps of the 34 ps
# of setup slack there, while the hold path joins the setup path only at
# the last three gates.
proc pad_hold_ends {margin target setup_floor} {
  set padded 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set before [get_property $end slack_min]
    set pin ""
    set most ""
    foreach point [get_property $path points] {
      set candidate [get_property $point pin]
      if {[get_property $candidate is_port] || [get_property $candidate direction] ne "input"} continue
      set slack [get_property $candidate slack_max]
      if {[string is double -strict $slack] && ($most eq "" || $slack > $most)} {
        set most $slack
        set pin $candidate
      }
    }
    if {$pin eq ""} continue
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_end
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set chosen ""
    foreach candidate {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
      replace_cell $cell [lindex [get_lib_cells */${candidate}_ASAP7_75t_R] 0]
      if {[get_property $pin slack_max] < $setup_floor} break
      set chosen ${candidate}_ASAP7_75t_R
      if {[get_property $end slack_min] >= $target} break
    }
    if {$chosen eq ""} {
      remove_buffers [get_full_name $cell]
      puts [format "patch: no room for hold at %s (%.1f ps)" [get_full_name $end] $before]
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
    incr padded
    puts [format "patch: %s ahead of %s for %s, hold %.1f ps (%.1f ps before), setup %.1f ps" $chosen \
      [get_full_name $pin] [get_full_name $end] [get_property $end slack_min] $before [get_property $pin slack_max]]
  }
  puts "patch: $padded ends padded for hold"
}

# The timer's pattern for a database name: escapes taken off, brackets
# escaped once
proc sta_name {name} {
  regsub -all {([][])} [string map {\\ {}} $name] {\\\1}
}

# Utilization in percent, as report_stage counts it: cells, taps and
# macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Takes cells to a smaller drive of their own kind (the same name up to
# the drive, the same threshold) where every output keeps more than the
# margin (ps) of setup slack and hold does not get worse than it was or
# than 5 ps, cells with the most slack first, until the utilization is at
# most the limit. Clock, sequential and test cells keep their size.
# Spectral's revision ended 0.14 points over its 66% after the repairs on
# global routes had sized 16,000 cells up (layout of r18).
proc recover_area {limit margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  set excess [expr {([utilization] - $limit) / 100.0 * $core_area}]
  if {$excess <= 0} {
    puts [format "patch: utilization %.2f%%, within %.2f%%" [utilization] $limit]
    return
  }
  set ranked {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive threshold]} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|DECAP|FILL|CKINV)} $kind] || [[$inst getMaster] isSequential]} continue
    set worst ""
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
      if {![$iterm isOutputSignal]} continue
      set slack [get_property [get_pins [sta_name [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$clock || $worst eq "" || $worst < 2 * $margin} continue
    lappend ranked [list $worst $inst $kind $threshold [[$inst getMaster] getWidth]]
  }
  set saved 0.0
  set changed 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$saved >= $excess} break
    lassign $entry - inst kind threshold width
    set cell [get_cells [sta_name [$inst getName]]]
    set master [get_property $cell ref_name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set hold_before [expr {min(5.0, [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_min }]])}]
    # Smaller cells of the kind, the largest first
    set key $kind/$threshold
    if {![info exists ::smaller_cells($key)]} {
      set found {}
      foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
          if {[regexp "^${kind}x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_ASAP7_75t_$threshold\$" [$other getName]]} {
            lappend found [list [$other getName] [$other getWidth]]
          }
        }
      }
      set ::smaller_cells($key) [lsort -integer -decreasing -index 1 $found]
    }
    set smaller {}
    foreach entry $::smaller_cells($key) {
      if {[lindex $entry 1] < $width} { lappend smaller {*}$entry }
    }
    set done 0
    foreach {candidate candidate_width} $smaller {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set setup [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
      set hold [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_min }]]
      if {$setup > $margin && $hold >= $hold_before} {
        set saved [expr {$saved + double($width - $candidate_width) * [[$inst getMaster] getHeight]}]
        incr changed
        set done 1
        break
      }
    }
    if {!$done} { replace_cell $cell [lindex [get_lib_cells */$master] 0] }
  }
  puts [format "patch: %d cells sized down, %.1f um2 of %.1f um2 over, utilization %.2f%% against %.2f%%" \
    $changed [expr {$saved / 1e6}] [expr {$excess / 1e6}] [utilization] $limit]
}

# Moves the driver of each clock leaf whose registers all stand in one
# region to its registers' centre, where it stands further away than the
# limit (um). The clock tree stage does the same at a limit of its own
# (CLOCK_LEAF_CENTRE); done here, the rest of the routed layout stays as
# it was. The timing passes below still time the moved leaves on their
# old wires, until this stage's routing and extraction at its end. At the revised
# top a BUFx24 10.4 um from its 40 hub registers' centre, at the east end
# of their 14 um row, gave the far ones 60.9 ps of clock slew at TT
# against 60, and the near ones 32 ps (timing run toprev-t9); moved by the
# clock tree stage at 5 um, 19 leaves moved and the top's stages came out
# 14 ps short of setup on objout_tready's paths.
proc centre_leaf_drivers {limit} {
  set limit [expr {round($limit * 1000)}]
  set moved 0
  foreach leaf [region_leaves] {
    lassign $leaf net driver - centre_x centre_y distance loads
    if {$distance <= $limit} continue
    puts [format "patch: %s moved %.1f um to the centre of the %d loads of %s" [$driver getName] \
      [expr {$distance / 1000.0}] $loads [$net getName]]
    lassign [object_centre $driver] x y
    lassign [$driver getLocation] origin_x origin_y
    $driver setLocation [expr {$origin_x + $centre_x - $x}] [expr {$origin_y + $centre_y - $y}]
    $driver setPlacementStatus PLACED
    incr moved
  }
  puts "patch: $moved clock leaf drivers moved to their registers' centre"
}

global_route -start_incremental
if {$::env(PATCH_LEAF_CENTRE) ne ""} {
  centre_leaf_drivers $::env(PATCH_LEAF_CENTRE)
}
foreach gate $::env(PATCH_GATES) {
  move_hold_delay_off [get_pins $gate/ENA]
  own_enable_driver [get_pins $gate/ENA]
}
# Delay cells (HB*) drive weakly, and neither repair here takes them
set_dont_use [get_lib_cells */HB*]
set margin $::env(PATCH_SETUP_MARGIN)
if {$margin ne ""} {
  # Sizes only, and within each cell's threshold: the level's share of
  # SLVT cells stays where the stages before left it.
  if {$::env(PATCH_SIZING_HOOK) ne ""} {
    source $::env(PATCH_SIZING_HOOK)
  } else {
    repair_timing -setup -setup_margin $margin -sequence sizeup -skip_vt_swap
  }
  size_port_paths $margin 8.0 $::env(PATCH_PORT_THRESHOLDS)
}
# Ends that now miss hold get padding, up to the level's margin
# (PATCH_HOLD_MARGIN, 0 unless set), not at the cost of setup slack under
# 5 ps over this stage's setup margin, or else the level's port setup
# margin (PORT_SETUP_MARGIN) and at least 10 ps. The slow corner counts too: spectral's revision left amp_data[49]
# 1.0 ps short of hold at the slow corner, which the holds stage, loading
# the fast corner alone, does not see (sign-off -0.9 ps, timing run
# specrev-t1).
set hold_margin [expr {$::env(PATCH_HOLD_MARGIN) ne "" ? $::env(PATCH_HOLD_MARGIN) : 0}]
set setup_floor [expr {$margin ne "" ? $margin + 5 : max(10, $::env(PORT_SETUP_MARGIN))}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor
slow_port_paths $hold_margin $setup_floor
pad_hold_ends $hold_margin [expr {$hold_margin + 3}] [expr {$margin ne "" ? $margin : $setup_floor}]
if {$::env(PATCH_MAX_UTILIZATION) ne ""} {
  recover_area $::env(PATCH_MAX_UTILIZATION) 40.0
  # Smaller drivers slew more: at spectral's revision the pass left 211
  # pins over the cells' 320 ps at the slow corner (whole run specrev3,
  # up to 514 ps), which design-rule repair takes back
  repair_design_rules
  puts [format "patch: utilization %.2f%% after design-rule repair" [utilization]]
}
route_repairs patch
puts [format "patch: setup %.1f ps, hold %.1f ps after" [sta::worst_slack -max] [sta::worst_slack -min]]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_stage patch
save_stage patch
