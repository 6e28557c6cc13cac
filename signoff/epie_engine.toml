include = ["signoff/epie_engine.limits.toml", "signoff/epie_engine.$outline.sources.toml"]
name = "epie_engine-$outline"
design = "designs/epie_engine.json"

# Bumps 50 um apart on each rail, each on 16 um of its M9 strap, one file
# for each outline (signoff/epie_engine.OUTLINE.sources.toml)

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

[[timing.offset]]
name = ["u_objin_inlet.pin_*", "u_position_inlet.pin_*", "amp_slice_*"]
reason = "the stream inputs' pin registers are clocked up to about 110 ps ahead of the mean flop on branches of their own, so that their inputs meet hold without delay cells; with the mean's clock the 0 to 330 ps input budget and the derate on a 900 ps tree left no window at the slow and the fast corner together"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = [
  "objin_tlast", "pos_data[18]", "pos_data[19]", "pos_data[20]",
  "pos_data[21]", "pos_data[22]", "pos_data[23]", "pos_data[24]",
  "pos_data[25]", "pos_data[26]", "pos_data[27]", "pos_data[28]",
  "pos_data[29]", "pos_data[30]", "pos_data[31]", "reg_addr[0]",
  "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "ignored by the specification: objin_tlast is not used by the engine and reg_addr bits 1:0 are ignored (Dhanbad-PRE interface specification, Ports); a position word uses bits 17:0 (engine specification, Positions and step factors); every register holds 16 bits or fewer (interface specification, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.done"]
reason = "the access request level into clk and the done level back into reg_clk, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.request_we"]
reason = "registered on reg_clk and held while the request is high; the core reads them only while the synchronized request is high and done is low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "written on clk before done rises and held until the request falls; reg_rdata takes it on reg_clk once the synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted at once and released through the hub's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["hub_rst_n", "spectral_rst_n", "tile_rst_n", "u_objin_inlet.in_ready", "u_objin_inlet.take_q", "u_position_inlet.in_ready", "u_position_inlet.take_q"]
modes = ["func"]
reason = "only through the reset synchronizer's test bypass, which passes the pin when test_mode is high; test_mode is held low in this mode, where these registers take the synchronizer's second stage"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_core_reset.stage1", "u_reg_port.u_core_reset.stage2", "u_reg_port.u_reg_reset.stage1", "u_reg_port.u_reg_reset.stage2"]
modes = ["func"]
reason = "the register port's reset pin, released through a two-flop synchronizer in each of clk and reg_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, which reaches the partitions' scan inputs only; scan_en is held low in this mode, so no register takes it"
