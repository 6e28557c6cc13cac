# Spectral partition: outline, SRAM pairs and pins

# Outline. The width is 368.016 um so that the partition spans 591.984 to
# 960 um at the top, with its origin on the top's M5 track grid.
set width 368.016
set height [dict get {base 204.0 revision 185.1} $outline]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM pairs. A frame buffer pairs its macros 0 and 1 (one column pair of
# a column pass) and 2 and 3. The exit-wave buffers X0 and X1 stand at the
# west end of the south row, next to the ew_ and df_ pins, and S beside
# them. The amplitude store heads the north row, under the amp_ pins, and
# the working buffers R0 and R1 follow it. The first two channels, under
# which the hub's pins sit, share what the core's width leaves over.
set pairs {}
foreach buffer {x0 x1 s amp r0 r1} {
  if {$buffer eq "amp"} {
    set bank *u_amp_store.u_amp_bank%d.*
  } else {
    set bank *u_frame_$buffer.u_bank%d.*
  }
  lappend pairs [list [sram [format $bank 0]] [sram [format $bank 1]]]
  lappend pairs [list [sram [format $bank 2]] [sram [format $bank 3]]]
}
set core_width [expr {[[[ord::get_db_block] getCoreArea] xMax] / 1000.0}]
set channel 26.0
set pin_channel [expr {($core_width - 12 * 16.72 - 4 * $channel) / 2}]
place_sram_pairs $pairs [list $pin_channel $pin_channel $channel $channel $channel $channel]

# Hub pins on the south edge: exit wave, commands and test in the first
# channel, differences and scan outputs in the second
set first [expr {16.72 + 0.4}]
set second [expr {3 * 16.72 + $pin_channel + 0.4}]
place_edge_pins [sorted_ports {cfg_* clk ew_* rst_n scan_en scan_in* test_mode}] south M5 $first 0.096
place_edge_pins [sorted_ports {df_* scan_out*}] south M5 $second 0.096

# Amplitude pins on the north edge over the amplitude store's first channel
place_edge_pins [sorted_ports amp_*] north M5 $first 0.096
