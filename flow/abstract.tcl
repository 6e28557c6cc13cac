# Abstract of a partition for the top: outline, signal and supply pins as
# LEF, and a timing model of the routed design at the session's corner. Each
# corner gets a session of its own, since a model written with both corners
# loaded takes the slow clock-to-output into the fast view.

source flow/setup.tcl

# The abstract's obstructions span the bounding box of the layer's shapes
# as the writer grows them, 23 nm past the south edge on M5. The top's
# router then met the partition's obstruction on its way into every pin on
# that edge, climbed into the pins from M6 and M7 instead, and left 5,160
# violations at the pins. The block's own shapes on M3 and above lie inside
# its outline, so their obstructions are cut back to it. M1 and M2 keep
# theirs: the rails there reach 9 nm past the edge.
proc clip_obstructions {lef lowest_layer} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set width ""
  set clipped 0
  set in_obstructions 0
  set clip_layer 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+M(\d+)\s*;} $line -> number]} {
      set clip_layer [expr {$number >= [string range $lowest_layer 1 end]}]
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s} $line]} {
      set clip_layer 0
    } elseif {$in_obstructions && $clip_layer && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$width eq ""} { error "clip_obstructions: $lef has no SIZE ahead of its obstructions" }
      set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      if {$box ne [list $x0 $y0 $x1 $y1]} { incr clipped }
      set line "${indent}RECT  [join $box { }] ;"
    }
    lappend out $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "abstract: $clipped obstructions on $lowest_layer and above cut back to the outline"
}

# The top's drop analysis feeds a block's current in at the centre of each
# of its supply pin's shapes. Written as one shape per M6 strap, spectral's
# 218 mW entered its 38 straps at their middles and ends, and sign-off read
# 7.69% of drop there (run top-s4); in the block the current enters each
# strap at every M5 strap, 5.4 um apart. Each supply pin's strap is written
# as pieces of that length, which cover the same metal: on the same top,
# OpenROAD's solver read 1.22% with the pieces and 4.06% without.
proc split_supply_pins {lef layer piece} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set in_supply 0
  set on_layer 0
  set split 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set in_supply 0
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set in_supply 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set on_layer [expr {$name eq $layer}]
    } elseif {$in_supply && $on_layer && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
      set start [expr {$along_x ? $x0 : $y0}]
      set end [expr {$along_x ? $x1 : $y1}]
      set count [expr {int(floor(($end - $start) / $piece + 0.5))}]
      if {$count > 1} {
        incr split
        for {set i 0} {$i < $count} {incr i} {
          set a [format %.3f [expr {$start + ($end - $start) * $i / $count}]]
          set b [format %.3f [expr {$start + ($end - $start) * ($i + 1) / $count}]]
          if {$i == $count - 1} { set b $end }
          if {$i == 0} { set a $start }
          lappend out [expr {$along_x ? "${indent}RECT  $a $y0 $b $y1 ;" : "${indent}RECT  $x0 $a $x1 $b ;"}]
        }
        continue
      }
    }
    if {[regexp {^\s*(END\s+\S+|OBS)\s*$} $line]} {
      set in_supply 0
      set on_layer 0
    }
    lappend out $line
  }
  if {$split == 0} { error "split_supply_pins: $lef has no supply strap on $layer to split" }
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "abstract: $split supply straps on $layer written as pieces of about $piece um"
}

set stage $::env(ABSTRACT_STAGE)
read_db $stage_dir/$stage.odb
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  clip_obstructions $stage_dir/$level.lef M3
  split_supply_pins $stage_dir/$level.lef M6 5.4
}

# The model is written from the constraints without their port drivers,
# which it would otherwise count into every arc; the top has drivers of its
# own.
set constraints [open $::env(SDC_FILE)]
set lines [split [read $constraints] \n]
close $constraints
set undriven $stage_dir/abstract_$corner.sdc
set file [open $undriven w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $undriven
source $platform/setRC.tcl
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $stage_dir/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
