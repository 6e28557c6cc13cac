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

set stage $::env(ABSTRACT_STAGE)
read_db $stage_dir/$stage.odb
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  clip_obstructions $stage_dir/$level.lef M3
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
