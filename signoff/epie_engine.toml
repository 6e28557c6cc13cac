include = "signoff/epie_engine.limits.toml"
name = "epie_engine-$outline"
design = "designs/epie_engine.json"

[vars]
outline = "base"

[files]
synth = "build/epie_engine/synth.v"
def = "build/epie_engine/$outline/final.def"
gds = "build/epie_engine/$outline/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epie_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epie_engine.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "obj_tile"
lef = "build/obj_tile/$outline/obj_tile.lef"
gds = "build/obj_tile/$outline/final.gds"
lib = { slow = "build/obj_tile/$outline/obj_tile_slow.lib", fast = "build/obj_tile/$outline/obj_tile_fast.lib", typical = "build/obj_tile/$outline/obj_tile_typical.lib" }

[[macro]]
name = "spectral"
lef = "build/spectral/$outline/spectral.lef"
gds = "build/spectral/$outline/final.gds"
lib = { slow = "build/spectral/$outline/spectral_slow.lib", fast = "build/spectral/$outline/spectral_fast.lib", typical = "build/spectral/$outline/spectral_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register request level from the host, synchronized into clk"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the host while the synchronized request is high"
