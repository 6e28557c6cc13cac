# Floorplan: outline, macros, pins and the scan flops

source flow/setup.tcl
source flow/scan.tcl
source flow/pins.tcl

# The one SRAM macro whose instance name, read without escapes, matches the
# glob pattern
proc sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match $pattern $name]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} { error "[llength $found] SRAMs match $pattern" }
  return [lindex $found 0]
}

# Places SRAM pairs in two rows along the core, pairs 0 to N-1 in the south
# row and N to 2N-1 in the north row, from west to east. In a pair the first
# macro has its pins east and the second west, across the pair's pin channel
# (one width a pair). The north row is flipped in y so that the address and
# clock pins of both rows face the band between them.
proc place_sram_pairs {pairs channels} {
  set core [[ord::get_db_block] getCoreArea]
  set core_height [expr {[$core yMax] / 1000.0}]
  set width 16.72
  set height 84.0
  set count [llength $channels]
  if {[llength $pairs] != 2 * $count} { error "[llength $pairs] SRAM pairs for [expr {2 * $count}] places" }
  set place 0
  foreach pair $pairs {
    set column [expr {$place % $count}]
    set x 0.0
    foreach channel [lrange $channels 0 [expr {$column - 1}]] {
      set x [expr {$x + 2 * $width + $channel}]
    }
    set north [expr {$place >= $count}]
    set y [expr {$north ? $core_height - $height : 0.0}]
    lassign $pair east_facing west_facing
    place_macro -macro_name $east_facing -location [list $x $y] -orientation [expr {$north ? "R180" : "MY"}] -exact
    set x [expr {$x + $width + [lindex $channels $column]}]
    place_macro -macro_name $west_facing -location [list $x $y] -orientation [expr {$north ? "MX" : "R0"}] -exact
    foreach macro $pair side {east west} {
      snap_pins_to_tracks $macro M4 [expr {$north ? -1 : 1}]
      keep_pin_edge_clear $macro $side 3.0
    }
    incr place
  }
  keep_channel_mouths_clear [expr {round($height * 1000)}] [expr {round(($core_height - $height) * 1000)}] 3.0
}

# Soft blockages across the mouth of every channel between macros of a
# row, depth (um) each way from the row's inner edge. Global routing
# overflowed where the placer packed cells at the mouths, where the
# channels' wires turn into the band between the rows.
proc keep_channel_mouths_clear {south_edge north_edge depth} {
  set block [ord::get_db_block]
  set reach [expr {round($depth * 1000)}]
  foreach edge [list $south_edge $north_edge] {
    set spans {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMin] < $edge + $reach && [$box yMax] > $edge - $reach} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    set x [[$block getCoreArea] xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$left > $x} {
        [odb::dbBlockage_create $block $x [expr {$edge - $reach}] $left [expr {$edge + $reach}]] setSoft
      }
      set x [expr {max($x, $right)}]
    }
  }
}

# The placer keeps cells out of a strip of width (um) along a macro's pin
# edge, reaching 6 um past its ends into the band. Global routing
# overflowed where cells crowded the mouths of the M4 pins' exits. The
# blockage is soft, so that taps and repair buffers may still stand there.
proc keep_pin_edge_clear {name side width} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set core [$block getCoreArea]
  set margin [expr {round($width * 1000)}]
  set bottom [expr {max([$core yMin], [$box yMin] - 6000)}]
  set top [expr {min([$core yMax], [$box yMax] + 6000)}]
  if {$side eq "east"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] $bottom [expr {[$box xMax] + $margin}] $top]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] $bottom [$box xMin] $top]
  }
  $blockage setSoft
}

# Moves a macro in y, down for direction -1 and up for 1, until its signal
# pins lie on the layer's tracks. A core height that is not a whole number
# of track pitches otherwise leaves a flipped row's pins between tracks,
# where the router finds no access point.
proc snap_pins_to_tracks {name layer direction} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} { error "$name: pins at [llength $offsets] offsets from the $layer tracks" }
  set offset [lindex $offsets 0]
  if {$offset == 0} return
  lassign [$inst getLocation] x y
  set shift [expr {$direction < 0 ? -$offset : $pitch - $offset}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
  puts [format "floorplan: %s moved %d nm onto the %s tracks" $name $shift $layer]
}

# Keeps the registers behind the ports, and the buffers and inverters
# between them and the pins, in a region next to the pins, so that the
# 148 ps left inside a port's budget is not spent on wire. An input counts
# the registers that it reaches through such cells alone. Other cells may
# share the region.
proc keep_port_registers {ports box} {
  set block [ord::get_db_block]
  set name port_registers_[llength [$block getRegions]]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * 1000)} }]
  set group [odb::dbGroup_create $region $name]
  set registers 0
  foreach port [get_ports $ports] {
    set output [expr {[get_property $port direction] eq "output"}]
    set found {}
    set front [list [list [[$block findBTerm [get_full_name $port]] getNet] {}]]
    while {[llength $front] > 0} {
      set front [lassign $front entry]
      lassign $entry net chain
      if {$net eq "NULL" || [llength $chain] >= 4} continue
      foreach iterm [$net getITerms] {
        if {$output != [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [string match {*DF*} [$master getName]]} {
          if {$output || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend found [concat $chain [list $inst]]
          }
          continue
        }
        set inputs [lmap pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue
        }]
        set outputs [lmap pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue
        }]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
        set next [expr {$output ? [lindex $inputs 0] : [lindex $outputs 0]}]
        lappend front [list [$next getNet] [concat $chain [list $inst]]]
      }
    }
    foreach chain $found {
      foreach inst $chain {
        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
      }
      incr registers
    }
  }
  puts "port registers: $registers in $name at $box"
}

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Outline, macros and pins of the level
set port_register_boxes {}
source flow/$level.tcl

# Scan flops in place of the plain ones, enables tied to scan_en
swap_scan_flops [get_ports scan_en]

foreach {ports box} $port_register_boxes {
  keep_port_registers $ports $box
}

report_design_area
save_stage floorplan
