# Abstract of a partition for the top: outline, signal and supply pins as
# LEF, and a timing model of the placed design at the session's corner. Each
# corner gets a session of its own, since a model written with both corners
# loaded takes the slow clock-to-output into the fast view.

source flow/setup.tcl
open_stage place
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}

# The model leaves the port drivers out, which it would otherwise count
# into every arc; the top has drivers of its own.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
