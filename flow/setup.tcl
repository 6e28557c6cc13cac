# Technology, libraries and the level's names, for every stage

set level $::env(LEVEL)
set outline $::env(OUTLINE)
set stage_dir $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $stage_dir

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
# The slow corner, unless a stage asks for another or for several. The
# partitions' views are named by corner, the SRAM has a typical view only.
proc corner_libs {corner} {
  set block_libs [lmap lib $::env(BLOCK_LIBS) { regsub {_slow\.lib$} $lib _$corner.lib }]
  concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS) $block_libs
}
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "slow"}]
set corners [expr {[info exists ::env(STAGE_CORNERS)] && $::env(STAGE_CORNERS) ne "" ? $::env(STAGE_CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [corner_libs $name] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [corner_libs $corners] {
    read_liberty $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# The level's constraints. Port budgets count from the register nearest
# the mean clock arrival, chosen when the constraints are read, so they are
# read again once the layout is extracted (see extract).
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Reads the last stage's database and the level's constraints.
proc open_stage {stage} {
  read_db $::stage_dir/$stage.odb
  if {$stage in {cts route droute eco ports holds final}} {
    set ::clock_tree_built 1
  }
  read_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}

# Design-rule repair, with buffer trees on the scan enable and test mode.
# Their case analysis is lifted meanwhile: held constant they have no slew
# in the timer, and a tile's scan enable tree kept a net of 17 inverters on
# a BUFx2 at 338 ps, over the cells' 320.
proc repair_design_rules {} {
  set test_inputs [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_inputs
  if {$::env(DESIGN_REPAIR_HOOK) ne ""} {
    uplevel #0 [list source $::env(DESIGN_REPAIR_HOOK)]
  } else {
    repair_design
  }
  set_case_analysis 0 $test_inputs
}

# Extraction reaches the timer through a SPEF, as in OpenROAD
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::stage_dir/$name.spef
  read_spef $::stage_dir/$name.spef
  # Read before the parasitics, the constraints chose the port reference
  # register by estimated wires: in spectral its clock came 9.6 ps earlier
  # than that of sign-off's choice (374.4 against 384.0 ps), which reads
  # the parasitics first. The parasitics are read again after the
  # constraints, since a port load set after them is not timed until then.
  read_constraints
  read_spef $::stage_dir/$name.spef
}

# Legalizes a repair on the routed database, routes what it changed and
# extracts again
proc route_repairs {stage} {
  detailed_placement
  check_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::stage_dir/${stage}_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 1] -verbose 1
  extract $stage
}

# Writes the database, and a DEF for sign-off's early run and the pictures.
proc save_stage {stage} {
  write_db $::stage_dir/$stage.odb
  write_def $::stage_dir/$stage.def
}

# Moves the SLVT cells with the most setup slack to LVT, which has the same
# footprint, until SLVT is at most the given share of the cells. Only cells
# with more than margin (ps) of slack move. A swap still changes the load on
# the cell's drivers, so a setup repair should follow.
proc limit_slvt {share margin} {
  set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_* && ref_name !~ TAPCELL*"]
  set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
  set excess [expr {[llength $slvt] - int($share * [llength $cells])}]
  if {$excess <= 0} { return 0 }
  set ranked {}
  foreach cell $slvt {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst ne "" && $worst > $margin} { lappend ranked [list $worst $cell] }
  }
  set moved 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $entry 1]
    replace_cell $cell [get_lib_cells */[regsub {_SL$} [get_property $cell ref_name] _L]]
    incr moved
  }
  puts "threshold: $moved of [llength $slvt] SLVT cells moved to LVT, [expr {$excess - $moved}] short"
  return $moved
}

# Cells, area, utilization and slack of the stage, one figure a line
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set cells 0
  set thresholds [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
        dict incr thresholds $threshold
      }
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set summary [open $::stage_dir/$stage.summary w]
  puts $summary "level $::level"
  puts $summary "outline $::outline"
  puts $summary "stage $stage"
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "tap_area_um2 %.1f" $tap_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  foreach threshold {L R SL} {
    puts $summary [format "share_%svt_pct %.1f" [string tolower $threshold] [expr {100.0 * [dict get $thresholds $threshold] / max($cells, 1)}]]
  }
  puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -min])}]]
  puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  close $summary
  puts [exec cat $::stage_dir/$stage.summary]
}
