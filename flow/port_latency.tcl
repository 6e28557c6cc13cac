# Mean clock arrival at the registers, which the neighbours' interface
# registers must match, at one corner from the routed layout

source flow/setup.tcl
open_stage final
read_spef $::stage_dir/final.spef
source /opt/signoff/sdc.tcl

set summary [open $::env(LATENCY_OUT) w]
foreach clock $::env(LATENCY_CLOCKS) {
  puts $summary [format "%s_%s_mean_arrival_ps %.1f" $clock $::corner [mean_clock_arrival $clock]]
}
close $summary
