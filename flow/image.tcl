# Picture of a layout from its DEF, without the supply nets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area [list -area $::env(IMAGE_AREA)]
}
set width 2400
if {[info exists ::env(IMAGE_WIDTH)] && $::env(IMAGE_WIDTH) ne ""} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
