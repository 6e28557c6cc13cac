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

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"
