# Placement settings of the layout tool at the top

# As at the partitions (place_options.tcl)
set_opt_config -close_reachable 1 -area_per_period 10
set_opt_config -keep_port_buffers 1

# The tiles' buses and resets and the core reset run hundreds of microns
# along the corridor. Held to its upper layers, they are priced on these
# from placement on, and buffers that repair puts on them keep the layers.
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == obj_tile"] \
  -filter "name =~ dn_* || name =~ up_* || name == rst_n"]
set corridor_nets [concat [get_nets -of_objects $tile_pins] [get_nets -of_objects [get_ports rst_n]]]
set_net_routing -layers $::env(CORRIDOR_LAYERS) $corridor_nets
puts "corridor: [llength $corridor_nets] nets on $::env(CORRIDOR_LAYERS)"
