# Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stand 5.4 um apart. In obj_tile the first pair of the
# three eastern logic columns falls 0.1 um short of the rows' west ends,
# so the ground rail there reaches its first via 5.3 um in. The revised
# tile is denser, and a BUFx12f of the clock tree in those first sites
# drew 1.101% of static drop on VSS against 1% (whole run tile-rev5). Its
# pairs start 0.3 um further east, on those rows' first sites.
set strap_offset [expr {$level eq "obj_tile" && $outline eq "revision" ? 0.6 : 0.3}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply stripes are on M4 and join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}
