include = "signoff/obj_tile.limits.toml"
name = "obj_tile-$outline"
design = "designs/obj_tile.json"

[vars]
outline = "base"

[files]
synth = "build/obj_tile/synth.v"
def = "build/obj_tile/$outline/final.def"
gds = "build/obj_tile/$outline/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obj_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obj_tile.sdc"]

# Hub interface, reset and scan data: 75% of the period outside the pin
[[timing.port]]
name = ["dn_*", "up_*", "rst_n", "scan_out*"]
modes = ["func", "shift"]
input_pct = [5.0, 75.0]
output_pct = [0.0, 75.0]

# Scan data: no hold margin outside the pin, as the top gives none in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 75.0]

# Test controls: 30% outside, the rest for their buffer trees
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"
