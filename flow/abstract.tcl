# Abstract of a partition for the top: outline, signal and supply pins as
# LEF, and a timing model of the routed design at the session's corner. Each
# corner gets a session of its own, since a model written with both corners
# loaded takes the slow clock-to-output into the fast view.

source flow/setup.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $stage_dir/$stage.odb
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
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
