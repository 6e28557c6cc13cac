# Spectral partition, hardened

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 740.7 shift 10000.0} $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en and test_mode are 0 in the functional mode and 1 in scan shift.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hub and amplitude interfaces: 75% of the period lies outside the pin,
# and data changes no earlier than 5% after the clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_inputs [get_ports {ew_* cfg_* amp_valid amp_last amp_data* rst_n}]
set_input_delay {*}$outside -max [expr {0.75 * $period}] $port_inputs
set_input_delay {*}$outside -min [expr {0.05 * $period}] $port_inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan data. The top wires scan_in from its own pins, whose data may change
# at the mean clock arrival in shift, so no hold margin is taken here.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max [expr {0.75 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# In func scan_en is 0, so no flop takes its SI pin, and scan_out reaches
# only SI pins and the top's scan_out, which nothing captures: both keep
# only their hold there. Padded for hold, scan_in's setup at 75% of the
# period had cost the tile 19 ps.
if {$mode eq "func"} {
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to [get_ports scan_out*]
}

# Test controls: 30% outside, the rest for their trees
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.3 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
