# Object bank tile: outline, SRAM pairs and pins

# Outline
set width 240.0
set height [dict get {base 204.0 revision 185.1} $outline]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM pairs. Banks 2k and 2k+1 hold the two row groups of the local
# columns with lc % 8 = k, and an update may touch both, so they face each
# other across the channel where their arithmetic stands. Pairs 0 to 3 form
# the south row, 4 to 7 the north row. The channel of pair 0, under which
# the pins sit, takes what the core's width leaves over.
set pairs {}
for {set pair 0} {$pair < 8} {incr pair} {
  lappend pairs [list [sram [format u_bank%02d.* [expr {2 * $pair}]]] [sram [format u_bank%02d.* [expr {2 * $pair + 1}]]]]
}
set core_width [expr {[[[ord::get_db_block] getCoreArea] xMax] / 1000.0}]
set channel 26.0
place_sram_pairs $pairs [list [expr {$core_width - 8 * 16.72 - 3 * $channel}] $channel $channel $channel]

# Pins on the south edge under the first pin channel, at the hub end
place_edge_pins [sorted_ports *] south M5 17.12 0.096

# The up_ port registers stand next to their pins in the first channel,
# clear of the macros' pin edges. Left to the placer, some stood far
# enough away that their output buffers alone took 100 ps.
set port_register_boxes {up_* {20.0 0 41.5 15.0}}
