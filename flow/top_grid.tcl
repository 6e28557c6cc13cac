# Top grid: M1 and M2 rails and M5 and M6 straps where the top has cells,
# M7 straps over the whole die, M8 and M9 above for the bumps

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# Straps of 1.6 um on M8 and M9 keep 1 um apart, as the rules ask of wires
# over 1 um wide that run side by side; at 0.4 um the router reported
# every pair. M8 and M9 carry no signals, and a pair every 10 um spreads
# each bump's current over partitions that draw 2.5 W/mm2: with pairs
# every 25 um on M8 and 50 um on M9 the top dropped 2.53%, with 10 um on
# both 1.22%. Both figures are OpenROAD's solver on the routed top, fed at
# sign-off's bump points, with the instance powers of sign-off's run
# top-s4 and 121 mW for each tile (its run tile-base8).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm between them and V8 cuts their own pitch, which the
# default via arrays do not keep.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions have their supply pins on M6 and take the M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {obj_tile spectral}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM supply stripes are on M4 and join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}
