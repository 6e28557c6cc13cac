# Spectral partition: outline, SRAM pairs and pins

# Outline. The partition stands at 591.984 um in the top and its width is a
# whole number of M5 and M6 track pitches (48 nm), so that the tiles east of
# it keep their pins on the top's track grid.
set width 410.400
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
set channel [expr {($core_width - 12 * 16.72) / 6}]
place_sram_pairs $pairs [lrepeat 6 $channel]

# Hub pins on the south edge: exit wave, commands and test in the first
# channel, differences and scan outputs in the second. They stand on every
# second M5 track, since on every track the top's corridor overflowed
# under them.
set first [expr {16.72 + 0.4}]
set second [expr {3 * 16.72 + $channel + 0.4}]
place_edge_pins [sorted_ports {cfg_* clk ew_* rst_n scan_en scan_in* test_mode}] south M5 $first 0.192
place_edge_pins [sorted_ports {df_* scan_out*}] south M5 $second 0.192

# Port registers stand next to their pins, clear of the macros' halo: the
# command, reset and exit-wave registers in the first channel, the
# difference registers in the second and the amplitude registers under the
# north pins. Left to the placer, the exit-wave registers stood up to 90 um
# from their pins, towards the frame buffers, and their inputs missed setup
# by 15 ps at the slow corner.
set core_height [expr {[[[ord::get_db_block] getCoreArea] yMax] / 1000.0}]
set first_channel 16.72
set second_channel [expr {3 * 16.72 + $channel}]
set port_register_boxes [list \
  {cfg_* rst_n ew_*} [list [expr {$first_channel + 2}] 0 [expr {$first_channel + $channel - 2}] 20] \
  df_* [list [expr {$second_channel + 2}] 0 [expr {$second_channel + $channel - 2}] 20] \
  amp_* [list [expr {$first_channel + 2}] [expr {$core_height - 20}] [expr {$first_channel + $channel - 2}] $core_height]]

# Amplitude pins on the north edge over the amplitude store's first channel
place_edge_pins [sorted_ports amp_*] north M5 $first 0.096

# Input buffers of the revision, at their pins. The placement stage adds a
# port's buffer to the region of its register, but it reaches that region
# through the buffer's supply pin, so every input buffer joined the
# difference registers' region: the exit-wave buffers stood 50 um east of
# their pins and registers, and in the revision's fuller channels those
# detours missed setup by up to 30 ps. The buffers made here belong to a
# group without a region, which the placement stage leaves alone, and the
# placer keeps an input's buffer near its pin. The scan inputs are not
# connected yet and keep the stage's buffers.
if {$outline eq "revision"} {
  set block [ord::get_db_block]
  set port_buffers [odb::dbGroup_create $block port_buffers]
  foreach port [get_ports {cfg_* ew_* rst_n amp_valid amp_last amp_data*}] {
    if {[get_property $port direction] ne "input"} continue
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {min(max([$box yMin] / 1000.0, 0.3), $core_height - 0.6)}]
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name input_port]
    $port_buffers addInst [$block findInst [get_full_name $buffer]]
  }
  puts "floorplan: [llength [$port_buffers getInsts]] input buffers at their pins"

  # An amplitude input is its pin's buffer and a short wire to the capture
  # register, and repairs leave these paths alone. The ports stage's hold
  # repair had put a 27 ps buffer behind 25 of them that already met hold,
  # and sign-off then read setup -4.5 ps there. Left alone, they met setup
  # by 32 ps and hold by 2 ps at the slow corner in sign-off. The scan swap
  # recreates every flop, which a dont_touch net on its D pin refuses
  # (ODB-0372), so the revision swaps them here and the floorplan stage
  # finds none left.
  swap_scan_flops [get_ports scan_en]
  foreach port [get_ports amp_data*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
}
