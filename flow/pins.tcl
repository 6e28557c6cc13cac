# Pin placement along the die edges

# Ports of the design in dictionary order, buses bit by bit
proc sorted_ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Supply straps that edge pins must clear: for each layer, the pitch and
# the first and last edge (um) of a VDD and VSS pair, as the power grid
# scripts draw them on M5. A pin within 50 nm of a strap broke M5 spacing
# once routed.
set supply_straps {M5 {5.4 0.3 0.612}}

proc under_strap {layer position} {
  if {![dict exists $::supply_straps $layer]} { return 0 }
  lassign [dict get $::supply_straps $layer] pitch first last
  set offset [expr {fmod($position, $pitch)}]
  expr {$offset > $first - 0.05 && $offset < $last + 0.05}
}

# Places the ports one after the other along an edge, each on a track of
# the layer, starting at start and step apart (um). Pins on the south and
# north edges are vertical, those on the west and east edges horizontal.
proc place_edge_pins {ports edge layer start step} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length 0.192
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$pitch / double($dbu)}]
  set position $start
  foreach port $ports {
    set track [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
    while {[under_strap $layer $track]} {
      set track [expr {$track + $pitch}]
      set position [expr {$position + $pitch}]
    }
    switch $edge {
      south { set location [list $track [expr {$length / 2}]] }
      north { set location [list $track [expr {[$die yMax] / double($dbu) - $length / 2}]] }
      west  { set location [list [expr {$length / 2}] $track] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $track] }
    }
    if {$edge in {south north}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  return $position
}
