# Flat timing of the top with its partitions inside, one corner a run

set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set out $::env(FLAT_OUT)
if {$corner ni {slow fast}} {
  puts "flat timing: corner $corner is neither slow nor fast"
  exit 1
}
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set_thread_count $::env(THREADS)

# Inputs. A missing SPEF is never taken as zero wire.
set libs [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
set netlists [list $::env(FLAT_NETLIST)]
set spefs [list {} $::env(FLAT_SPEF)]
foreach {instance netlist spef} $partitions {
  lappend netlists $netlist
  lappend spefs $instance $spef
}
set missing {}
foreach file [concat $libs $netlists [dict values $spefs] [list $::env(FLAT_SDC)]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing] > 0} {
  puts "flat timing: missing [join [lsort -unique $missing] {, }]"
  exit 1
}
file mkdir [file dirname $out]
file delete -force $out.summary $out.rpt

# Design. The top's netlist comes first, so that a partition's own
# netlist replaces any empty module of the same name in it.
foreach lib $libs {
  read_liberty $lib
}
set read {}
foreach netlist $netlists {
  if {$netlist in $read} continue
  read_verilog $netlist
  lappend read $netlist
}
link_design -hier $top
foreach {instance netlist spef} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    puts "flat timing: $instance is no partition of $top"
    exit 1
  }
}

# Parasitics
foreach {instance spef} $spefs {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constraints. The port budgets count from the clock tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Every driver with a load needs parasitics. A tie cell or a net without
# load carries no timing, so its driver is counted apart. The listing is
# checked against the counts that head it, to catch a change of format.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sections 0
set listed 0
set expected 0
set unannotated {}
set exempt 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr sections
    incr expected $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  incr listed
  set inputs 1
  if {[string first / $name] < 0} {
    set driver [get_ports -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set inputs [llength [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]]
    }
  }
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads <= 0 || $inputs == 0} {
    incr exempt
  } else {
    lappend unannotated $name
  }
}
if {$sections != 2 || $listed != $expected} {
  puts "flat timing: cannot read the annotation report ($listed drivers listed, $expected counted)"
  exit 1
}
if {[llength $unannotated] > 0} {
  puts "flat timing: [llength $unannotated] drivers without parasitics, first [join [lrange $unannotated 0 9] {, }]"
  exit 1
}

# Summary, one value a line
set summary [open $out.summary w]
puts $summary "corner $corner"
puts $summary "check $check"
puts $summary "top $top"
set names [lmap {instance netlist spef} $partitions { set instance }]
puts $summary "partitions [expr {[llength $names] ? $names : "none"}]"
puts $summary "mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]"
puts $summary "exempt_drivers $exempt"
puts $summary [format "%s_wns_ps %.1f" $check [sta::worst_slack -$delay]]
puts $summary [format "%s_tns_ps %.1f" $check [sta::total_negative_slack -$delay]]
puts $summary "${check}_failing_endpoints [sta::endpoint_violation_count $delay]"

# Worst paths across each partition's boundary
set report $out.rpt
set boundary {}
foreach {instance netlist spef} $partitions {
  set pins [get_pins $instance/*]
  lappend boundary {*}$pins
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "flat timing: no timed path crosses the boundary of $instance"
    exit 1
  }
  puts $summary [format "%s_crossing_wns_ps_%s %.1f" $check $instance [get_property [lindex $paths 0] slack]]
}

# Scan inputs. The partitions' own runs take scan data to change at the
# mean clock arrival, and only here is that path timed to its first flop.
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] > 0} {
  set paths [find_timing_paths -from $scan_inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    puts $summary [format "%s_scan_in_wns_ps %.1f" $check [get_property [lindex $paths 0] slack]]
  } else {
    puts $summary "${check}_scan_in_wns_ps none"
  }
  report_checks -path_delay $delay -from $scan_inputs -group_path_count 5 -format end >> $report
}
if {[llength $boundary] > 0} {
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -format end >> $report
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -fields {slew cap fanout} >> $report
}
report_checks -path_delay $delay -group_path_count 5 -format end >> $report

# Clock arrival at the registers, by partition. Macros are left out, as
# their clock pins are tapped early on purpose.
set regions [dict create]
foreach {instance netlist spef} $partitions {
  dict set regions $instance 1
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set arrival [get_property $pin arrival_${delay}_rise]
    if {![string is double -strict $arrival]} continue
    set region [lindex [split [get_full_name $cell] /] 0]
    if {![dict exists $regions $region]} { set region top }
    dict lappend arrivals $region $arrival
  }
  if {[dict size $arrivals] == 0} {
    puts "flat timing: clock $clock_name reaches no register"
    exit 1
  }
  set all [concat {*}[dict values $arrivals]]
  puts $summary "clock_${clock_name}_registers [llength $all]"
  puts $summary [format "clock_%s_insertion_min_ps %.1f" $clock_name [tcl::mathfunc::min {*}$all]]
  puts $summary [format "clock_%s_insertion_max_ps %.1f" $clock_name [tcl::mathfunc::max {*}$all]]
  puts $summary [format "clock_%s_spread_ps %.1f" $clock_name \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  dict for {region times} $arrivals {
    puts $summary [format "clock_%s_insertion_mean_ps_%s %.1f" $clock_name $region \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
report_clock_latency >> $report
report_clock_skew -[dict get {max setup min hold} $delay] >> $report
close $summary

proc read_summary {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Against a reference timing of the same design, when one is given. The
# worst slack must agree within 2 ps and the total within 0.01%, which
# rounding in the SPEF takes up.
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
  set reference [dict create {*}[read_summary $::env(FLAT_REFERENCE)]]
  set result [dict create {*}[read_summary $out.summary]]
  set compared 0
  foreach key [list ${check}_wns_ps ${check}_tns_ps] {
    if {![dict exists $reference $key]} continue
    set difference [expr {abs([dict get $result $key] - [dict get $reference $key])}]
    set allowed [expr {[string match *tns* $key] ? max(2.0, 1e-4 * abs([dict get $reference $key])) : 2.0}]
    puts [format "flat timing: %s %.1f, reference %.1f" $key [dict get $result $key] [dict get $reference $key]]
    if {$difference > $allowed} {
      puts "flat timing: $key differs from the reference by more than $allowed ps"
      exit 1
    }
    incr compared
  }
  if {$compared != 2} {
    puts "flat timing: the reference has no $check figures"
    exit 1
  }
}
puts [read_summary $out.summary]
