# Engine top: outline, partitions, probe store and pins

# Outline
set width 1506.384
set height [dict get {base 236.0 revision 217.1} $outline]
set corridor 28.0
set partition_height [dict get {base 204.0 revision 185.1} $outline]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions stand on the corridor. The tiles face the hub with their pins,
# so the western pair is mirrored. The mirrored tiles start at 12.024 and
# 264.024 um rather than 12 and 264, spectral at 591.984 um, and the eastern
# tiles 12 um after spectral's east edge at 1002.384 um, which puts every
# partition pin on the top's M5 track grid.
# They are placed through the database, since the rows end 6 nm short of
# the die's east edge, where the last tile ends.
proc place_partition {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    obj_tile { lappend tiles [list [$inst getName] $inst] }
    spectral { set spectral $inst }
  }
}
if {[llength $tiles] != 4} { error "[llength $tiles] tiles found, 4 expected" }
foreach tile [lsort -dictionary -index 0 $tiles] x {12.024 264.024 1014.384 1266.384} orientation {MY MY R0 R0} {
  place_partition [lindex $tile 1] $x $corridor $orientation
}
place_partition $spectral 591.984 $corridor R0

# Probe store in the hub, 516 to 580 um. Banks m and m+1 hold rows 2a and
# 2a+1 of a vector, so 0 and 1 face each other across the hub's channel in
# the south row and 2 and 3 in the north row, flipped in y.
set hub_west 516.0
set hub_east 580.0
set bank *u_probe_store.g_bank?%d?.*
set north_y [expr {$corridor + $partition_height - 84.0}]
place_macro -macro_name [sram [format $bank 0]] -location [list $hub_west $corridor] -orientation MY -exact
place_macro -macro_name [sram [format $bank 1]] -location [list [expr {$hub_east - 16.72}] $corridor] -orientation R0 -exact
place_macro -macro_name [sram [format $bank 2]] -location [list $hub_west $north_y] -orientation R180 -exact
place_macro -macro_name [sram [format $bank 3]] -location [list [expr {$hub_east - 16.72}] $north_y] -orientation MX -exact
foreach index {0 1 2 3} direction {1 1 -1 -1} {
  snap_pins_to_tracks [sram [format $bank $index]] M4 $direction
}

# North pins: amplitudes straight over spectral's own amp_ pins, positions
# over the hub. Only their y follows the outline.
place_edge_pins [sorted_ports amp_*] north M5 [expr {591.984 + 16.72 + 0.4}] 0.096
place_edge_pins [sorted_ports pos_*] north M5 [expr {$hub_west + 8.0}] 0.096

# South pins: load and unload streams under the hub
set next [place_edge_pins [sorted_ports objin_*] south M5 [expr {$hub_west + 8.0}] 0.096]
place_edge_pins [sorted_ports objout_*] south M5 [expr {$next + 1.0}] 0.096

# West pins: clocks, resets and scan at the corridor, the register port
# above it in the west strip
set next [place_edge_pins {clk rst_n scan_en test_mode} west M4 2.0 0.096]
place_edge_pins [concat [sorted_ports scan_in*] [sorted_ports scan_out*]] west M4 [expr {$next + 0.5}] 0.096
set next [place_edge_pins {reg_clk reg_rst_n} west M4 [expr {$corridor + 2.0}] 0.096]
place_edge_pins [sorted_ports {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] west M4 [expr {$next + 0.5}] 0.096

# Hub registers of the tiles. Each tile's stand in the corridor on its side
# of the hub. Left to the placer, those of u_tile2 and u_tile3 stood west of
# the hub near their fan-in, 100 um further from hops that have about
# 360 ps, and some of u_tile0's stood under spectral. Those of the eastern
# tiles stand past spectral's ew_ and df_ pins (610 to 709 um): at the
# hub's east edge, among the mouths of those buses, global route overflowed
# on 548 edges. Those of the western tiles keep clear of the corner below.
# The scan swap makes new flops, so it runs here, ahead of the regions, and
# the floorplan's own swap then finds none left.
swap_scan_flops [get_ports scan_en]
proc keep_registers {pattern box} {
  set block [ord::get_db_block]
  set region_name hub_registers_[llength [$block getRegions]]
  set region [odb::dbRegion_create $block $region_name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * 1000)} }]
  set group [odb::dbGroup_create $region $region_name]
  set registers 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isSequential] && [regexp $pattern $name]} {
      $group addInst $inst
      incr registers
    }
  }
  puts "hub registers: $registers in $region_name at $box"
}
keep_registers {^(g_tile\[[01]\]\.|tile_rst_n\[[01]\])} {430.0 0 494.0 28.0}
keep_registers {^(g_tile\[[23]\]\.|tile_rst_n\[[23]\])} {720.0 0 790.0 28.0}

# The amplitude slice stands at the north end of the channel between the
# hub and spectral. In the seven rows that spectral's halo leaves over it,
# the slice and its delay cells overflowed global route on 779 edges.
keep_registers {^amp_(open_q|slice_)} [list 581.0 [expr {$height - 86.0}] 591.0 [expr {$height - 4.0}]]

# Tile u_tile1's pins drop into the corridor at the hub's west edge, where
# the hub's registers for them crowd the corridor's upper half. Global
# route overflowed there by one track (x 502 um, y 22 um), so the placer
# keeps that corner lighter.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {494 * $dbu}] [expr {14 * $dbu}] \
  [expr {512 * $dbu}] [expr {round($corridor * $dbu)}]]
$blockage setSoft

# The corridor under spectral's south-west corner takes the hub's nets east
# and the probe scaler's repair buffers (about 700 at the clock tree
# stage). Global route overflowed there by one and two tracks (x 592 to
# 594 um, y 10 to 27 um) in both outlines, so that corner is kept lighter
# too.
set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {582 * $dbu}] [expr {8 * $dbu}] \
  [expr {600 * $dbu}] [expr {round($corridor * $dbu)}]]
$blockage setSoft
