# Clock tree, with the SRAMs' clock pins on the register tree

source flow/setup.tcl
source flow/scan.tcl
source flow/clock_leaves.tcl
open_stage place
if {$::env(PLACE_OPTIONS_HOOK) ne ""} {
  source $::env(PLACE_OPTIONS_HOOK)
}

# The platform's clock wire value (51 ohm/um) is that of the lower layers.
# The tree is routed on M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Instances and clock pins of the SRAMs
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set pin [$inst findITerm clk]
      if {$pin ne "NULL"} { lappend pins $pin }
    }
  }
  return $pins
}

# The tree builder puts macros on a tree of their own, which arrives far
# from the flops' tree. The SRAMs are taken off the clock before the tree
# and hung on the register tree after it.
set sram_pins [sram_clock_pins]
set clock_net [[lindex $sram_pins 0] getNet]
foreach pin $sram_pins {
  $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$clock_net getName]"

# Tree
set_cts_config -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -apply_ndr none
estimate_parasitics -placement
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
} else {
  clock_tree_synthesis
}
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Leaf buffers of registers held in a region
#
# Tree buffers join no region, so legalization puts a leaf buffer of
# registers that fill a region outside it. At the revised top three leaves
# of the tiles' hub registers in the south corridor were driven from 27 to
# 44 um past one end of their loads and reached 82 ps of clock slew at
# sign-off, against 60. A level that sets CLOCK_LEAF_CENTRE (um) puts such
# a buffer into its loads' region, at their centre if it stands further
# away than that.
if {$::env(CLOCK_LEAF_CENTRE) ne ""} {
  set limit [expr {round($::env(CLOCK_LEAF_CENTRE) * 1000)}]
  set moved 0
  foreach leaf [region_leaves] {
    lassign $leaf - driver group centre_x centre_y distance
    $group addInst $driver
    if {$distance > $limit} {
      $driver setLocation $centre_x $centre_y
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  puts "cts: $moved leaf buffers moved to the middle of their registers' region"
}

# Inputs of the buffers of the ungated tree, traced from the clock port
# through buffers
proc root_tree_inputs {net} {
  set found {}
  set front [list $net]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found $pin
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
      }
    }
  }
  return $found
}

# Late arrival (ps) at an odb pin
proc arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  get_property [get_pins $name] arrival_max_rise
}

# Mean late arrival (ps) at the flops' clock pins
proc mean_flop_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Tree buffer input for a branch to a pin: of those that the clock reaches
# by latest, the one that costs least in time missed and in wire to the
# pin, at 0.4 ps a micron. The nearest in space alone took a trunk buffer
# 380 ps early, and the latest in time alone one far across the die. Each
# branch already at a tap adds 30 ps to its cost: four drivers at one trunk
# buffer of the tile drew 1.6% of static drop there, against 1%.
proc tree_tap {pin inputs latest {taken {}}} {
  lassign [object_centre $pin] x y
  set best ""
  foreach input $inputs {
    set time [arrival $input]
    if {$time > $latest} continue
    lassign [object_centre $input] tree_x tree_y
    set cost [expr {$latest - $time + 0.4e-3 * (abs($tree_x - $x) + abs($tree_y - $y))}]
    if {[dict exists $taken $input]} {
      set cost [expr {$cost + 30.0 * [dict get $taken $input]}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $input
      set best_cost $cost
    }
  }
  return $best
}

# Moves a branch driver from its tap towards the pin that its branch
# clocks, by a fifth of the way and at most 20 um, and feeds it from the
# tap's net. Drivers of several SRAMs at one tap otherwise stand together.
proc hang_buffer {buffer tap pin} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$tap getNet]
  lassign [object_centre $tap] x y
  lassign [object_centre $pin] pin_x pin_y
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set share [expr {$distance > 0 ? min(0.2, 20000.0 / $distance) : 0}]
  $buffer setLocation [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]
  $buffer setPlacementStatus PLACED
}

# Each SRAM is clocked by two buffers of its own: a driver placed at a tap
# on the flops' tree, whose net only sees its input there, and a buffer
# beside the macro's clock pin. The SRAM must see its edge about 50 ps
# ahead of the mean flop, so that its inputs hold without delay cells. Taps
# are chosen from the arrivals of the tree and the branch's own delay, then
# chosen again once the branches exist and their delay is known.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean_arrival [mean_flop_arrival]
set sram_lead 50.0
set branch_delay 80.0
set tree_inputs [root_tree_inputs $clock_net]
set driver_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branches {}
set taps_taken {}
set index 0
foreach pin $sram_pins {
  set macro [$pin getInst]
  set target [expr {$mean_arrival - $sram_lead - $branch_delay}]
  set tap [tree_tap $pin $tree_inputs $target $taps_taken]
  dict incr taps_taken $tap
  set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$index]
  set branch_net [odb::dbNet_create $block sram_clock_branch_$index]
  $branch_net setSigType CLOCK
  [$driver findITerm Y] connect $branch_net
  hang_buffer $driver $tap $pin

  # An instance never shares its net's name, which a SPEF reader can take
  # for the other.
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [object_centre $pin] x y
  set box [$macro getBBox]
  $buffer setLocation [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3000 : [$box xMax] + 3000}] $y
  $buffer setPlacementStatus PLACED
  lappend branches [list $pin $driver]
  incr index
}

# Clock buffers and port buffers draw more current than other cells, so
# each keeps 8 sites free on either side: a tree buffer and two SRAM branch
# drivers side by side drew 1.26% of static drop on the tile's VSS, and the
# port buffers packed along its south edge 1.14%, against 1%.
set_placement_padding -instances [get_cells {clkbuf_* sram_clock_* input* output*}] -left 8 -right 8
detailed_placement

# Second choice of taps, from each branch's measured delay
estimate_parasitics -placement
set taps_taken {}
foreach branch $branches {
  lassign $branch pin driver
  set delay [expr {[arrival $pin] - [arrival [$driver findITerm A]]}]
  set target [expr {$mean_arrival - $sram_lead - $delay}]
  set tap [tree_tap $pin $tree_inputs $target $taps_taken]
  dict incr taps_taken $tap
  hang_buffer $driver $tap $pin
}
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch pin driver
  puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of the mean flop, tapped at %.1f ps" \
    [[$pin getInst] getName] [arrival $pin] [expr {$mean_arrival - [arrival $pin]}] [arrival [$driver findITerm A]]]
}

# Input port registers ahead of the mean
#
# A port's input budget counts from the mean flop, and the path pays the
# derate on the whole tree at both ends, with no common part credited: at
# the top that is about 120 ps of a 900 ps tree at the slow corner and
# 70 ps at the fast one. Setup and hold then leave windows of a few ps on
# the stream inputs, and the delay cells that hold wants cost 2.5 times as
# much at the slow corner. A level that sets PORT_REGISTER_LEAD clocks the
# registers behind its PORT_REGISTER_INPUTS about that much ahead of the
# mean, each group on a buffer of its own hung from a net further up the
# tree, so that their inputs hold with few delay cells. The tree's levels
# are about 40 ps apart, so the lead that a group gets is coarse.
if {$::env(PORT_REGISTER_LEAD) ne ""} {
  set lead $::env(PORT_REGISTER_LEAD)
  set inputs [get_ports $::env(PORT_REGISTER_INPUTS)]
  set inputs [lmap port $inputs { if {[get_property $port direction] eq "input"} { set port } else continue }]

  # Registers that an input reaches through buffers and at most one gate.
  # Behind more logic, as behind objout_tready, a lead costs more setup
  # than it saves in delay cells: led too, objout_tready's registers
  # missed by 37 ps at the end of the flow, against 20 ps without.
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set gates 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      if {![regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} { incr gates }
    }
    if {$gates > 2} continue
    set inst [$block findInst [get_full_name [$endpoint instance]]]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] $inst
    }
  }

  # Branches of at most 24 registers in 12 um squares
  set bins {}
  dict for {name inst} $registers {
    lassign [object_centre $inst] x y
    dict lappend bins "[expr {$x / 12000}] [expr {$y / 12000}]" $inst
  }
  set clusters {}
  dict for {bin insts} $bins {
    for {set first 0} {$first < [llength $insts]} {incr first 24} {
      lappend clusters [lrange $insts $first [expr {$first + 23}]]
    }
  }

  # Nets up the tree from a register's clock pin through buffers, with the
  # arrival at each net's driver, nearest first
  proc tree_ancestors {pin} {
    set found {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      lappend found [list $net [arrival $driver]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
  }

  # Latest net up the tree that clocks the branch at the target
  proc lead_tap {pin target delay} {
    set best ""
    foreach entry [tree_ancestors $pin] {
      lassign $entry net time
      if {$time + $delay <= $target} { return $net }
      set best $net
    }
    return $best
  }

  set lead_branches {}
  set old_nets {}
  set index 0
  set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set buffer_delay 40.0
  foreach cluster $clusters {
    set first [[lindex $cluster 0] findITerm CLK]
    set tap [lead_tap $first [expr {$mean_arrival - $lead}] $buffer_delay]
    set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$index]
    set net [odb::dbNet_create $block port_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach inst $cluster {
      set pin [$inst findITerm CLK]
      dict set old_nets [[$pin getNet] getName] [$pin getNet]
      $pin disconnect
      $pin connect $net
      lassign [object_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    lappend lead_branches [list $first $buffer]
    incr index
  }
  puts "cts: [dict size $registers] input port registers on $index branches"
  if {$::env(CLOCK_BUFFER_SPREAD) ne ""} {
    set_placement_padding -instances [get_cells port_clock_buffer_*] -left 8 -right 8
  }
  detailed_placement

  # Second choice of taps, from each branch's measured delay. The tap is
  # looked for above the old leaf, which the branch no longer loads.
  estimate_parasitics -placement
  foreach branch $lead_branches {
    lassign $branch pin buffer
    set input [$buffer findITerm A]
    set tap_net [$input getNet]
    set delay [expr {[arrival $pin] - [arrival $input]}]
    set ancestors [list [list $tap_net [arrival $input]]]
    foreach entry [tree_ancestors $input] { lappend ancestors $entry }
    set chosen ""
    foreach entry $ancestors {
      lassign $entry net time
      set chosen $net
      if {$time + $delay <= $mean_arrival - $lead} break
    }
    $input disconnect
    $input connect $chosen
  }

  # Tree buffers left without a load, once the taps are chosen
  set removed 0
  dict for {name net} $old_nets {
    set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $loads] == 0} {
      foreach pin [$net getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "cts: $removed tree buffers left without a load removed"
  detailed_placement
  estimate_parasitics -placement
  set arrivals [lmap branch $lead_branches { arrival [lindex $branch 0] }]
  puts [format "cts: input port registers clocked %.1f to %.1f ps ahead of the mean flop" \
    [expr {$mean_arrival - [tcl::mathfunc::max {*}$arrivals]}] [expr {$mean_arrival - [tcl::mathfunc::min {*}$arrivals]}]]
}

# Clock buffers in rows next to each other share the supply rail between
# them, which padding does not keep apart. At the revised top two of them,
# one above the other at a row's end, drew 2.04% of static drop on VSS
# against 2%, and four input port register buffers side by side 2.01% on
# VDD. A layout that sets CLOCK_BUFFER_SPREAD pads those buffers as the
# tree's are padded, and moves the upper of each stacked pair 16 sites
# along its row.
if {$::env(CLOCK_BUFFER_SPREAD) ne ""} {
  set clock_buffers [lmap inst [$block getInsts] {
    if {[regexp {^(clkbuf_|port_clock_buffer_|sram_clock_)} [$inst getName]]} { set inst } else continue
  }]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach lower $clock_buffers {
    set below [$lower getBBox]
    foreach upper $clock_buffers {
      set above [$upper getBBox]
      if {[$above yMin] != [$below yMax]} continue
      if {[$above xMin] >= [$below xMax] + 8 * $site_width || [$above xMax] <= [$below xMin] - 8 * $site_width} continue
      lassign [$upper getLocation] x y
      $upper setLocation [expr {$x + 16 * $site_width}] $y
      incr moved
    }
  }
  detailed_placement
  puts "cts: $moved clock buffers moved off the rows next to others"
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design_rules
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min

# Insertion delay and clock slew at the flops, and arrival at the SRAMs
proc report_tree {} {
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      puts [format "tree: macro %s arrival %.1f ps" [get_full_name $cell] $arrival]
      continue
    }
    lappend arrivals $arrival
    lappend slews [get_property $pin slew_max_rise]
  }
  set count [llength $arrivals]
  puts [format "tree: %d flops, arrival min %.1f mean %.1f max %.1f ps" $count \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::max {*}$arrivals]]
  puts [format "tree: clock slew at flops mean %.1f max %.1f ps" \
    [expr {[tcl::mathop::+ {*}$slews] / $count}] [tcl::mathfunc::max {*}$slews]]
}
report_tree
puts "cts: cells added [expr {[llength [$block getInsts]] - $cells_before}], of these $tree_cells by the tree"

report_stage cts
save_stage cts
