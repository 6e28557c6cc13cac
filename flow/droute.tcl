# Detailed routing

source flow/setup.tcl
open_stage route
set_propagated_clock [all_clocks]

set start [clock seconds]
set report $stage_dir/droute_drc.rpt
proc route_details {report} {
  detailed_route -output_drc $report -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 1] -verbose 1
}
route_details $report

# Cells named in the router's violations
proc violating_cells {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {- name} [regexp -all -inline {inst:(\S+)} $line] { dict set names $name 1 }
  }
  close $file
  set cells {}
  foreach name [dict keys $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && ![$inst isFixed]} { lappend cells $inst }
  }
  return $cells
}

# Pin access. At the top the router left three end-of-line violations on
# M2 at one flop, and routing its net again left them. Each cell named in a
# violation moves four sites along its row (then four back, then eight),
# and its nets are routed again: four sites on cleared the flop.
foreach sites {4 -4 8 -8} {
  set cells [violating_cells $report]
  if {[llength $cells] == 0} break
  global_route -start_incremental
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set step [expr {$sites * [[[$inst getMaster] getSite] getWidth]}]
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus PLACED
    puts "droute: [$inst getName] moved by $sites sites"
  }
  detailed_placement
  check_placement
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  route_details $report
}
puts "droute: [expr {[clock seconds] - $start}] s"
save_stage droute
