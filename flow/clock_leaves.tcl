# Clock leaves whose registers all stand in one region, for the clock tree
# stage (CLOCK_LEAF_CENTRE) and the timing patch (PATCH_LEAF_CENTRE).
# Needs object_centre (flow/scan.tcl).

# One entry for each leaf net (clknet_leaf_*) whose loads all belong to one
# group: the net, its driver, the group, the loads' centre (x y, database
# units), the driver centre's distance from it along x and y, and the
# number of loads
proc region_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    set groups {}
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        continue
      }
      dict set groups [[$pin getInst] getGroup] 1
      lassign [object_centre [$pin getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || [dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq "NULL"} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [object_centre $driver] x y
    lappend leaves [list $net $driver [lindex [dict keys $groups] 0] $centre_x $centre_y \
      [expr {abs($x - $centre_x) + abs($y - $centre_y)}] [llength $xs]]
  }
  return $leaves
}
