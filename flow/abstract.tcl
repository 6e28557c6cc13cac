# Abstract of a partition for the top: outline, signal and supply pins as
# LEF, and a slow-corner timing model of the placed design

source flow/setup.tcl
open_stage place
write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef

# The model leaves the port drivers out, which it would otherwise count
# into every arc; the top has drivers of its own.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow $stage_dir/${level}_slow.lib
