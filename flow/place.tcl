# Placement, with the scan chains stitched by place

source flow/setup.tcl
source flow/scan.tcl
open_stage pdn
if {$::env(PLACE_OPTIONS_HOOK) ne ""} {
  source $::env(PLACE_OPTIONS_HOOK)
}

set density $::env(PLACE_DENSITY)

# First spread by wire length, for the scan order
global_placement -density $density

dict for {clock chains} $::env(SCAN_CHAINS) {
  stitch_scan_chains $clock $chains
}

# Port buffers. Ports under case analysis get none here; the repair hook
# builds their trees. A port's buffer joins the region of the cells behind
# it, if these stand in one.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[$buffer getGroup] ne "NULL"} continue
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach pin [$buffer getITerms] {
    if {$output != [$pin isInputSignal] || [$pin getNet] eq "NULL" || [$pin getNet] eq $net} continue
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    foreach neighbour [[$pin getNet] getITerms] {
      set group [[$neighbour getInst] getGroup]
      if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} { $group addInst $buffer }
    }
  }
}

global_placement -incremental -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design_rules
repair_timing -setup -skip_last_gasp
detailed_placement

# Legalization moves cells far where the rows are full, so a second repair
# mends the paths that it lengthened.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement

# SLVT is held to 33% of the cells, two points under the limit, to leave
# room for the clock tree and later repairs.
if {[limit_slvt 0.33 100] > 0} {
  repair_timing -setup -skip_last_gasp
  detailed_placement
}
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_stage place
save_stage place
write_verilog $stage_dir/place.v
