# Tap cells and power grid

source flow/setup.tcl
open_stage floorplan

# A tap every 25 um in each row and at both ends, well within the kit's
# 30 um. Rows stop 3 um short of a macro's side, where the floorplan keeps
# the pin edges clear, and 2 um short of its top and bottom.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 3 -halo_width_y 2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/[expr {$level eq "epie_engine" ? "top_grid.tcl" : "partition_grid.tcl"}]
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage pdn
