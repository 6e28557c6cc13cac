# Design-rule repair at the top, with the corridor nets' layers renewed

# Nets at the tiles' dn_, up_ and rst_n pins and at the core reset, and
# those of the repeater chains on them, traced through buffers and
# inverters. Setup repair gives its new buffers' nets no layers of their
# own, and the router laid such nets on M2 and M3.
proc corridor_nets {} {
  set block [ord::get_db_block]
  set front [lmap bterm [list [$block findBTerm rst_n]] { $bterm getNet }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "obj_tile"} continue
    foreach pin [$inst getITerms] {
      if {[regexp {^(dn_|up_|rst_n$)} [[$pin getMTerm] getName]]} { lappend front [$pin getNet] }
    }
  }
  set nets {}
  while {[llength $front] > 0} {
    set front [lassign $front net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
      foreach other [$cell getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other getSigType] eq "SIGNAL"} {
          lappend front [$other getNet]
        }
      }
    }
  }
  lmap name [dict keys $nets] { get_nets [regsub -all {([][])} $name {\\\1}] }
}
set corridor [corridor_nets]
set_net_routing -layers $::env(CORRIDOR_LAYERS) $corridor
puts "corridor: [llength $corridor] nets on $::env(CORRIDOR_LAYERS)"

# As at the partitions (design_repair.tcl)
repair_design -case_ports -slew_margin 10
