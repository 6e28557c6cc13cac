# Scan insertion by odb: flop swap after the floorplan, stitching by place

# Each plain flop with a scan twin becomes that twin (DFFHQNxN to SDFHxN, in
# its own threshold), with SE on the scan enable and SI open until stitching.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm [get_full_name $enable_port]] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size threshold]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$threshold] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# Location of an instance's centre or a port's pin, in dbu
proc object_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches the scan flops of a clock into the chains listed (port bit
# indices). The flops are split by their angle seen from the chains' pins
# into sectors of equal count. Each chain runs out along one half of its
# sector, nearest flop first, and back along the other, so it starts and
# ends next to its pins. A chain never ends on a synchronizer's first stage,
# which would drive a port straight from a metastable flop.
proc stitch_scan_chains {clock chains {first_stage_pattern *stage1*}} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }

  # Origin at the mean place of the chains' pins
  set xs {}
  set ys {}
  foreach index $chains {
    foreach port [list scan_in\[$index\] scan_out\[$index\]] {
      lassign [object_centre [$block findBTerm $port]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set origin_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set origin_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

  set ranked {}
  foreach inst $flops {
    lassign [object_centre $inst] x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    lappend ranked [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
  }
  set ranked [lsort -real -index 0 $ranked]

  set count [llength $chains]
  set total [llength $ranked]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set sector [lrange $ranked $first $last]
    set half [expr {[llength $sector] / 2}]
    set outward [lsort -real -index 1 [lrange $sector 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $sector $half end]]
    set order [lmap entry [concat $outward $inward] { lindex $entry 2 }]

    # Keep a synchronizer's first stage off the end of the chain
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
      if {![string match $first_stage_pattern [[lindex $order $tail] getName]]} break
    }
    if {$tail < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]
    }

    set index [lindex $chains $chain]
    connect_scan_chain $order scan_in\[$index\] scan_out\[$index\]
    lappend lengths $index [llength $order]
  }
  puts "scan: chains of $clock $lengths"
  return $lengths
}

# Wires scan_in to the first flop's SI, each QN to the next SI, and the last
# QN to scan_out. Whatever drove scan_out before (a tie cell) is removed.
proc connect_scan_chain {order in_port out_port} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  set out_term [$block findBTerm $out_port]

  set source [$in_term getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm QN] connect $source
    }
  }

  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $source
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
  }
}
