# Placement, with the scan chains stitched by place

source flow/setup.tcl
source flow/scan.tcl
open_stage pdn

set density $::env(PLACE_DENSITY)

# First spread by wire length, for the scan order
global_placement -density $density

dict for {clock chains} $::env(SCAN_CHAINS) {
  stitch_scan_chains $clock $chains
}

# Port buffers. Ports under case analysis get none here; the repair hook
# builds their trees.
buffer_ports -inputs -outputs

global_placement -incremental -timing_driven -routability_driven -density $density
estimate_parasitics -placement
if {$::env(PLACE_REPAIR_HOOK) ne ""} {
  source $::env(PLACE_REPAIR_HOOK)
} else {
  repair_design
}
repair_timing -setup -skip_last_gasp
detailed_placement

# Legalization moves cells far where the rows are full, so a second repair
# mends the paths that it lengthened.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_stage place
save_stage place
