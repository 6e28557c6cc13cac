# Placement settings of the layout tool

# Setup repair goes on with the ends within reach after the worst one stops
# improving, and 1% of period is worth 10% of area, since the partitions
# have room to spare. At 20% the SLVT share went over its 35% limit.
set_opt_config -close_reachable 1 -area_per_period 10

# Every port keeps its own buffer, which sign-off asks for, even where its
# register stands at the pin.
set_opt_config -keep_port_buffers 1
