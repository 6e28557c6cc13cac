include = "signoff/spectral.limits.toml"
name = "spectral-$outline"
design = "designs/spectral.json"

[vars]
outline = "base"

[files]
synth = "build/spectral/synth.v"
def = "build/spectral/$outline/final.def"
gds = "build/spectral/$outline/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spectral.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spectral.sdc"]

# Hub and amplitude interfaces, reset and scan data: 75% of the period
# outside the pin
[[timing.port]]
name = ["ew_*", "cfg_*", "df_*", "amp_*", "rst_n", "scan_out*"]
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
