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

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"
