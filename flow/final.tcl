# Fill, extraction and the level's final views

source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(FINAL_FROM)

# Every free site gets a filler, as the deck wants full rows. A gap takes
# a filler of its neighbours' threshold, so each has its own set.
set fillers {}
foreach threshold {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_pg.v

# Timing on extracted parasitics, at the slow corner
extract final
set_propagated_clock [all_clocks]
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_stage final
