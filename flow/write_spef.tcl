# Parasitics of a placed layout from the placer's wire estimate

source flow/setup.tcl
read_db $stage_dir/$::env(SPEF_STAGE).odb
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# The constraints are read after the estimate. The estimate leaves out the
# nets that they hold constant, and the clock nets while clocks are ideal,
# and a stand-in for extraction must have every net. estimate_parasitics
# writes the file itself, because write_spef only writes an extraction.
file mkdir [file dirname $::env(SPEF_FILE)]
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)

# Timing of the database under the flat run's clocks, to compare with it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_parasitic_annotation
set reference [open $::env(SPEF_REFERENCE) w]
puts $reference "corner $corner"
puts $reference [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $reference [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $reference [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $reference [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $reference

# A shell of one instance around the level, to try the flat run through a
# hierarchy before the top is placed. Each port gets a wire of 0.02 fF and
# 0.01 ohm, small enough to leave the level's timing as it is.
if {[info exists ::env(SPEF_SHELL)] && $::env(SPEF_SHELL) ne ""} {
  set shell $::env(SPEF_SHELL)
  set instance u_$level
  set folder [file dirname $::env(SPEF_FILE)]
  set netlist [open $stage_dir/$::env(SPEF_STAGE).v]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} [read $netlist]]
  close $netlist
  set ports [lmap declaration $declarations { lindex [regexp -inline {(\S+)\s*;} $declaration] 1 }]

  set verilog [open $folder/$shell.v w]
  puts $verilog "module $shell ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $verilog "  [string trim $declaration]"
  }
  puts $verilog "  $level $instance ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $verilog "endmodule"
  close $verilog

  set spef [open $folder/$shell.spef w]
  puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$shell\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [dict get {INPUT I OUTPUT O INOUT B} [$bterm getIoType]]
    puts $spef "*D_NET $name 0.00002\n*CONN\n*P $name $direction\n*I $instance:$name $direction"
    puts $spef "*CAP\n1 $name 0.00001\n2 $instance:$name 0.00001\n*RES\n1 $name $instance:$name 0.01\n*END\n"
  }
  close $spef
}
