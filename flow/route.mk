# Clock tree, routing, the timing ECO and the final views, after placement:
#   make final LEVEL=obj_tile OUTLINE=base

CTS_HOOK ?=
PATCH_SIZING_HOOK ?=
export CTS_HOOK PATCH_SIZING_HOOK

.PHONY: cts route droute eco ports holds patch final final-from gds

cts: $(STAGE_DIR)/cts.odb
route: $(STAGE_DIR)/route.odb
droute: $(STAGE_DIR)/droute.odb
eco: $(STAGE_DIR)/eco.odb
ports: $(STAGE_DIR)/ports.odb
holds: $(STAGE_DIR)/holds.odb
patch: $(STAGE_DIR)/patch.odb
final: $(STAGE_DIR)/final.odb
gds: $(STAGE_DIR)/final.gds

$(STAGE_DIR)/cts.inputs: $(STAGE_DIR)/place.odb $(SDC_FILE) $(COMMON_INPUTS) flow/cts.tcl flow/scan.tcl flow/clock_leaves.tcl \
    $(PLACE_OPTIONS_HOOK) $(CTS_HOOK) $(DESIGN_REPAIR_HOOK) FORCE
	$(call input_sums,$(STAGE_SETTINGS) FAST_LIBS PORT_REGISTER_LEAD PORT_REGISTER_INPUTS CLOCK_BUFFER_SPREAD CLOCK_LEAF_CENTRE)

$(STAGE_DIR)/route.inputs: $(STAGE_DIR)/cts.odb $(SDC_FILE) $(COMMON_INPUTS) flow/route.tcl $(DESIGN_REPAIR_HOOK) FORCE
	$(call input_sums,$(STAGE_SETTINGS) FAST_LIBS)

$(STAGE_DIR)/droute.inputs: $(STAGE_DIR)/route.odb $(COMMON_INPUTS) flow/droute.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS))

$(STAGE_DIR)/eco.inputs: $(STAGE_DIR)/droute.odb $(SDC_FILE) $(COMMON_INPUTS) flow/eco.tcl $(DESIGN_REPAIR_HOOK) FORCE
	$(call input_sums,$(STAGE_SETTINGS) FAST_LIBS)

# Setup again with the slow corner alone and hold with the fast corner
# alone, as sign-off times them. The final views and their setup figures
# come from the slow corner, the hold figures from the holds stage.
$(STAGE_DIR)/ports.inputs $(STAGE_DIR)/ports.odb: export STAGE_CORNERS = slow
$(STAGE_DIR)/ports.inputs: $(STAGE_DIR)/eco.odb $(SDC_FILE) $(COMMON_INPUTS) flow/ports.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS) SINGLE_CORNER_REPAIR PORT_SETUP_MARGIN PORT_DELAY_WINDOW PORT_SIZEUP_PASS)

$(STAGE_DIR)/holds.inputs $(STAGE_DIR)/holds.odb: export STAGE_CORNERS = fast
$(STAGE_DIR)/holds.inputs: $(STAGE_DIR)/ports.odb $(SDC_FILE) $(COMMON_INPUTS) flow/holds.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS) SINGLE_CORNER_REPAIR HOLD_RECOVERY_MARGIN)

# A level that names clock gates, margins, a utilization or a clock leaf
# limit for it gets a timing patch (flow/patch.tcl) between the holds stage
# and the final one, with both corners loaded, as in the ECO.
FINAL_FROM := $(if $(PATCH_GATES)$(PATCH_SETUP_MARGIN)$(PATCH_HOLD_MARGIN)$(PATCH_MAX_UTILIZATION)$(PATCH_LEAF_CENTRE),patch,holds)
export FINAL_FROM
$(STAGE_DIR)/patch.inputs $(STAGE_DIR)/patch.odb: export STAGE_CORNERS = slow fast
$(STAGE_DIR)/patch.inputs: $(STAGE_DIR)/holds.odb $(SDC_FILE) $(COMMON_INPUTS) flow/patch.tcl flow/scan.tcl flow/clock_leaves.tcl \
    $(PATCH_SIZING_HOOK) FORCE
	$(call input_sums,$(STAGE_SETTINGS) FAST_LIBS PATCH_GATES PATCH_SETUP_MARGIN PATCH_HOLD_MARGIN PATCH_MAX_UTILIZATION PATCH_PORT_THRESHOLDS PATCH_LEAF_CENTRE PORT_SETUP_MARGIN)

# The stage that the final one reads, for CI
final-from:
	@echo $(FINAL_FROM)

$(STAGE_DIR)/final.inputs $(STAGE_DIR)/final.odb: export STAGE_CORNERS = slow
$(STAGE_DIR)/final.inputs: $(STAGE_DIR)/$(FINAL_FROM).odb $(SDC_FILE) $(COMMON_INPUTS) flow/final.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS) FAST_LIBS)

$(STAGE_DIR)/final.v $(STAGE_DIR)/final.def: $(STAGE_DIR)/final.odb ;

# The GDS: the cells' layouts in place of their LEF views and the
# partitions' own GDS at the top. The SRAMs stay empty cells, since the kit
# has no layout for them.
GDS_CELLS := $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds
BLOCK_GDS := $(if $(filter epie_engine,$(LEVEL)),$(foreach block,$(PARTITIONS),build/$(block)/$(OUTLINE)/final.gds))

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.def flow/gds.py $(BLOCK_GDS)
	@echo "GDS of $(LEVEL), $(OUTLINE) outline"
	@$(PYTHON_EXE) flow/gds.py --def $< --out $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) --gds $(GDS_CELLS) $(BLOCK_GDS) --empty fakeram_256x128 \
	  > $(STAGE_DIR)/gds.log 2>&1 || (tail -20 $(STAGE_DIR)/gds.log; exit 1)
