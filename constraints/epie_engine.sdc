# Engine top level

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 740.7 shift 10000.0} $mode]
set reg_period [dict get {func 5000.0 shift 10000.0} $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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

# Budgets outside the pins. In shift every port gets 30% of the period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
if {$mode eq "func"} {
  set north 300.0
  set south 330.0
  set register 2500.0
} else {
  set north [expr {0.3 * $period}]
  set south [expr {0.3 * $period}]
  set register [expr {0.3 * $reg_period}]
}
set core_test [expr {0.3 * $period}]
set register_test [expr {0.3 * $reg_period}]

# North streams: amplitudes and positions
set north_inputs [get_ports {amp_valid amp_last amp_data* pos_valid pos_data*}]
set north_outputs [get_ports {amp_ready pos_ready}]
set_input_delay {*}$core_outside -max $north $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $north $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South streams: object and probe load and unload
set south_inputs [get_ports {objin_tvalid objin_tlast objin_tdata* objout_tready}]
set south_outputs [get_ports {objin_tready objout_tvalid objout_tlast objout_tdata*}]
set_input_delay {*}$core_outside -max $south $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $south $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max $register $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $register $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan chains 0 to 31 run on clk, chain 32 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_test [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_test [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max $register_test [get_ports {scan_in[32]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$register_outside -max $register_test [get_ports {scan_out[32]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[32]}]

# In func scan_en is 0, so no flop takes its SI pin and scan_out carries
# nothing that is captured. These paths are timed for setup in shift, at
# that mode's period; in func only their hold is kept. The chains of the far
# tiles cross up to 1.3 mm of corridor, which the 30% budget cannot fit into
# one clk period.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Test controls and the core reset, from the west edge
set test_inputs [get_ports {scan_en test_mode rst_n}]
set_input_delay {*}$core_outside -max $core_test $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# Crossings and asynchronous inputs

# The register port is a four-phase handshake. The request level enters clk
# through u_request_sync, and the address, data and write flag that it
# guards are held while it is high, so a path from reg_clk to clk needs only
# to arrive within one clk period. Hold does not apply.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The done level returns through u_done_sync, and the read data it guards
# stays put while it is high, so a path from clk to reg_clk needs only to
# arrive within one reg_clk period. Hold does not apply.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Each reset is asserted at once and released through reset_sync two edges
# later in every domain that it clears. Synthesis folds the pin into the
# synchronized reset, so its direct paths need only settle before that
# release: outside budget plus two periods of the fastest clock reached.
# Hold does not apply. Both ends keep their clock latency: the input delay
# counts from the register at the mean arrival (about 1.1 ns at the slow
# corner), and with the capture latency ignored that delay alone took the
# release's two periods down to 0.38 ns.
set_max_delay [expr {$core_test + 2 * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay [expr {$register + 2 * $period}] -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
