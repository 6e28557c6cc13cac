# Flow from synthesis through placement, one level and outline at a time:
#   make place LEVEL=obj_tile OUTLINE=base

LEVEL ?= obj_tile
OUTLINE ?= base

# Threads of each level's runs, pinned so that a run repeats exactly: a
# tile and spectral run side by side in 12 of the 15 cores.
LEVEL_THREADS_obj_tile := 4
LEVEL_THREADS_spectral := 8
LEVEL_THREADS_epie_engine := 8
THREADS := $(LEVEL_THREADS_$(LEVEL))
LEVELS := obj_tile spectral epie_engine
OUTLINES := base revision

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS := L R SL
cell_libs = $(foreach vt,$(THRESHOLDS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call cell_libs,SS)
FAST_LIBS := $(call cell_libs,FF)
TYPICAL_LIBS := $(call cell_libs,TT)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LEFS := $(addprefix build/lef/,$(notdir $(KIT_CELL_LEFS)))
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin. Synthesis leaves scan flops and clock gates to
# the RTL and the scan swap.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* ICG*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*
SYNTH_EFFORT ?= high

# Levels
PARTITIONS := obj_tile spectral
BLACK_BOXES_epie_engine := $(PARTITIONS)
SCAN_CHAINS_obj_tile := clk {0 1 2}
SCAN_CHAINS_spectral := clk {0 1 2 3 4 5 6 7 8 9 10 11 12}
SCAN_CHAINS_epie_engine := clk {25 26 27 28 29 30 31} reg_clk {32}
ROUTING_LAYERS_obj_tile := M2-M6
ROUTING_LAYERS_spectral := M2-M6
ROUTING_LAYERS_epie_engine := M2-M7
CLOCKS_obj_tile := clk
CLOCKS_spectral := clk
CLOCKS_epie_engine := clk reg_clk
PLACE_DENSITY_obj_tile ?= 0.60
PLACE_DENSITY_spectral ?= 0.60
PLACE_DENSITY_epie_engine ?= 0.60
# An outline may set its own density. The revision keeps 17 um between
# spectral's SRAM rows, and at 0.60 the repair on global routes added
# 650 um2 of cells to the clock tree stage's 15,460, which ended at 66.04%
# against the 66% limit. At 0.62 it added 40 um2 and the layout ended at
# 65.55%. At 0.55 the clock tree came out 50 ps longer, and global route
# still missed setup by 240 ps after repair.
PLACE_DENSITY_spectral_revision ?= 0.62
# The partitions repair their ports once more with one corner loaded at a
# time (flow/ports.tcl, flow/holds.tcl). At the top the two stages undo
# each other on the amp_data inputs that pass straight to spectral: the
# slow corner takes their delay cells off, the fast corner, blind to
# setup, pads them again, and setup then missed by 62 ps at the slow
# corner where the two-corner ECO had left -7.1 ps. The top's stages
# after the ECO only report.
SINGLE_CORNER_REPAIR_obj_tile := 1
SINGLE_CORNER_REPAIR_spectral := 1
SINGLE_CORNER_REPAIR_epie_engine := 0
# The revised top repairs there, in its own way. Its two-corner stages
# padded 56 of the 128 objin_tdata inputs with delay cells (10 in the
# base), and sign-off's timing then missed setup on 7 of them by up to
# 8.7 ps (run toprev-t3). The slow corner's stage takes no delay cells
# off there (PORT_DELAY_WINDOW 0): with 20 ps it took 85 and the fast
# corner's stage padded the ends again, sizing down an input's buffer,
# and setup missed by 35 ps. The fast corner takes off those that it does
# not need, keeping 5 ps (HOLD_RECOVERY_MARGIN, flow/holds.tcl).
SINGLE_CORNER_REPAIR_epie_engine_revision := 1
PORT_DELAY_WINDOW_epie_engine_revision := 0
HOLD_RECOVERY_MARGIN_epie_engine_revision := 5
# Setup margin of that repair, in ps. Sign-off picks its port reference
# register by its own parasitics, and in spectral its clock came 6.5 ps
# later than that of the flow's choice, so an exit-wave input that the
# flow met by 5.1 ps missed by 0.3 ps there (run spectral-t5).
PORT_SETUP_MARGIN_obj_tile := 5
PORT_SETUP_MARGIN_spectral := 10
PORT_SETUP_MARGIN_epie_engine := 5
# Sign-off read the revised top's objin_tdata inputs 18 to 22 ps worse
# than the flow (-8.7 against +9.1 ps, -7.4 against +14.2 ps): its port
# reference register is clocked 8.2 to 8.6 ps later, and its extraction
# puts about 15% more load on the 100 to 160 um wires from the pins to
# the registers, whose slow slews then cost setup time too. The revised
# top repairs its ports to 30 ps, with a pass of sizing up alone.
PORT_SETUP_MARGIN_epie_engine_revision := 30
PORT_SIZEUP_PASS_epie_engine_revision := 1
# Lead (ps) of the registers behind these inputs over the mean flop, on
# clock branches of their own (flow/cts.tcl)
PORT_REGISTER_LEAD_epie_engine := 80
PORT_REGISTER_INPUTS_epie_engine := amp_* pos_* objin_* objout_tready
# Clock buffers of the revised top kept apart (flow/cts.tcl). Its bumps
# have four rows where the base has five, and its drop was over 2%.
CLOCK_BUFFER_SPREAD_epie_engine_revision := 1
# Leaf buffers of the hub registers held in the corridor stand among them
# (flow/cts.tcl), where legalization had left three 27 to 44 um off
CLOCK_LEAF_CENTRE_epie_engine_revision := 15
# The base top too: its sign-off read 84 ps of clock slew at TT on 165
# hub register clock pins, against 60 (timing run top-base-t3)
CLOCK_LEAF_CENTRE_epie_engine_base := 15
# Timing patch after the holds stage (flow/patch.tcl): clock gates whose
# enable path loses the hold repair's buffers, and a setup margin to which
# cells are sized up. The base top's unload gate missed setup by 13.4 ps
# behind a hold buffer on objout_tready's trunk, and four objin_tdata
# inputs by up to 9.3 ps on BUFx2 port buffers driving 24 fF (timing run
# top-base-t1), where this flow read them met: sign-off reads the top's
# inputs about 14 ps worse.
PATCH_GATES_epie_engine_base := u_xfer.u_out_gate.u_icg
PATCH_SETUP_MARGIN_epie_engine_base := 15
# Sign-off read hold at the fast corner about 4 ps worse than the fast
# corner alone in this flow on objout_tready's paths (-2.2 ps into
# u_xfer.occupancy[2], timing run top-base-t6), where this stage's hold
# repair had found no room; a margin of 10 added 248 buffers and still
# left that end.
PATCH_HOLD_MARGIN_epie_engine_base := 5
# Spectral's revision: hold at both corners to 2 ps, as the slow corner's
# amp_data inputs missed by up to 1.0 ps, and cells sized down to 65.9%
# where the repairs had left 66.14% against 66%.
PATCH_HOLD_MARGIN_spectral_revision := 2
# The revised top: pos_valid missed hold by 3.0 ps at the fast corner into
# u_position_inlet.pin_valid, the only register on its clock branch
# (timing run toprev-t7)
PATCH_HOLD_MARGIN_epie_engine_revision := 5
# Laid out again on spectral's slew-repaired views, the revised top came
# out of its stages with objin_tdata inputs 25 ps short at the slow corner,
# behind BUFx2 port buffers on long wires; its ports are sized to the
# same 30 ps as in its ports stage
PATCH_SETUP_MARGIN_epie_engine_revision := 30
PATCH_MAX_UTILIZATION_spectral_revision := 65.9
# The revised top's port paths may take LVT masters of their buffers and
# delay cells where the RVT ones leave an end short: u_xfer.occupancy[1]
# missed setup by 1.9 ps behind an RVT delay cell that its hold at the fast
# corner did not need whole (timing run toprev-t9)
PATCH_PORT_THRESHOLDS_epie_engine_revision := L
# The revised top's clock leaf drivers further than 5 um from their
# registers' centre move there on the routed layout (flow/patch.tcl): one
# 10.4 um off gave 60.9 ps of clock slew at TT against 60 (timing run
# toprev-t9)
PATCH_LEAF_CENTRE_epie_engine_revision := 5
# The top's nets at the tiles' pins, and its core reset, run along the
# corridor. They keep to M4 and up, so that each long run takes M4 or M6.
CORRIDOR_LAYERS_epie_engine := M4-M7

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/$(LEVEL).sdc
LEVEL_DIR := build/$(LEVEL)
STAGE_DIR := $(LEVEL_DIR)/$(OUTLINE)
NETLIST := $(LEVEL_DIR)/synth.v
BLOCK_LEFS := $(if $(filter epie_engine,$(LEVEL)),$(foreach block,$(PARTITIONS),build/$(block)/$(OUTLINE)/$(block).lef))
BLOCK_LIBS := $(if $(filter epie_engine,$(LEVEL)),$(foreach block,$(PARTITIONS),build/$(block)/$(OUTLINE)/$(block)_slow.lib))
BLOCK_FAST_LIBS := $(BLOCK_LIBS:_slow.lib=_fast.lib)

export LEVEL OUTLINE THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export BLOCK_LEFS BLOCK_LIBS DONT_USE_CELLS SDC_FILE STAGE_DIR NETLIST
export SCAN_CHAINS := $(SCAN_CHAINS_$(LEVEL))
export PLACE_DENSITY := $(or $(PLACE_DENSITY_$(LEVEL)_$(OUTLINE)),$(PLACE_DENSITY_$(LEVEL)))
export ROUTING_LAYERS := $(ROUTING_LAYERS_$(LEVEL))
export CORRIDOR_LAYERS := $(CORRIDOR_LAYERS_$(LEVEL))
export SINGLE_CORNER_REPAIR := $(or $(SINGLE_CORNER_REPAIR_$(LEVEL)_$(OUTLINE)),$(SINGLE_CORNER_REPAIR_$(LEVEL)))
export PORT_SETUP_MARGIN := $(or $(PORT_SETUP_MARGIN_$(LEVEL)_$(OUTLINE)),$(PORT_SETUP_MARGIN_$(LEVEL)))
export PORT_DELAY_WINDOW := $(PORT_DELAY_WINDOW_$(LEVEL)_$(OUTLINE))
export PORT_SIZEUP_PASS := $(PORT_SIZEUP_PASS_$(LEVEL)_$(OUTLINE))
export HOLD_RECOVERY_MARGIN := $(HOLD_RECOVERY_MARGIN_$(LEVEL)_$(OUTLINE))
export PORT_REGISTER_LEAD := $(PORT_REGISTER_LEAD_$(LEVEL))
export PORT_REGISTER_INPUTS := $(PORT_REGISTER_INPUTS_$(LEVEL))
export CLOCK_BUFFER_SPREAD := $(CLOCK_BUFFER_SPREAD_$(LEVEL)_$(OUTLINE))
export CLOCK_LEAF_CENTRE := $(CLOCK_LEAF_CENTRE_$(LEVEL)_$(OUTLINE))
export PATCH_GATES := $(PATCH_GATES_$(LEVEL)_$(OUTLINE))
export PATCH_SETUP_MARGIN := $(PATCH_SETUP_MARGIN_$(LEVEL)_$(OUTLINE))
export PATCH_HOLD_MARGIN := $(PATCH_HOLD_MARGIN_$(LEVEL)_$(OUTLINE))
export PATCH_MAX_UTILIZATION := $(PATCH_MAX_UTILIZATION_$(LEVEL)_$(OUTLINE))
export PATCH_PORT_THRESHOLDS := $(PATCH_PORT_THRESHOLDS_$(LEVEL)_$(OUTLINE))
export PATCH_LEAF_CENTRE := $(PATCH_LEAF_CENTRE_$(LEVEL)_$(OUTLINE))
DESIGN_REPAIR_HOOK ?=
PLACE_OPTIONS_HOOK ?=
export DESIGN_REPAIR_HOOK PLACE_OPTIONS_HOOK

.PHONY: synth floorplan pdn place abstract check-floorplan images place-all equiv-synth equiv-place equiv-final doc-images doc-image FORCE

synth: $(NETLIST)
floorplan: $(STAGE_DIR)/floorplan.odb
pdn: $(STAGE_DIR)/pdn.odb
place: $(STAGE_DIR)/place.odb
abstract: $(STAGE_DIR)/$(LEVEL).lef

place-all:
	@for level in $(LEVELS); do for outline in $(OUTLINES); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) place LEVEL=$$level OUTLINE=$$outline || exit 1; \
	done; done

# A stage runs again only when the content of its inputs changes: each
# stage's .inputs file lists their checksums and is rewritten only when
# that list changes. The list is first written to a file of the shell's
# own, since CI runs makes of one level side by side: with one shared
# name, one make read the other's half-written list, rewrote the file and
# sent the other through synthesis and the whole flow again.
define input_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))') >> $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# The cells' LEF with the full adders reached on M2 only, a run-time copy
build/lef/%.lef: $(PLATFORM_DIR)/lef/%.lef flow/cell_lef.py
	@mkdir -p $(@D)
	@python3 flow/cell_lef.py --in $< --out $@ > /dev/null

# Synthesis
$(LEVEL_DIR)/synth.inputs: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl FORCE
	$(call input_sums,SYNTH_VERSION SYNTH_DONT_USE SYNTH_EFFORT SLOW_LIBS MACRO_LIBS BLACK_BOXES_$(LEVEL) THREADS)

$(NETLIST): $(LEVEL_DIR)/synth.inputs
	@echo "synthesis of $(LEVEL)"
	@THREADS=$(THREADS) SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" BLACK_BOXES="$(BLACK_BOXES_$(LEVEL))" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) $(LEVEL) $(SDC_FILE) $(LEVEL_DIR) $(RTL_FILES) > $(LEVEL_DIR)/synth.log 2>&1 || (tail -20 $(LEVEL_DIR)/synth.log; exit 1)
	@cat $(LEVEL_DIR)/synth.summary

# Layout stages. Each loads the slow and the fast corner: design-rule
# repair meets both corners' limits, setup is repaired at the slow corner
# and, from the clock tree on, hold at both. The stages after the ECO load
# one corner each (flow/route.mk). The value is set on every stage's
# database and input list, and counted among the inputs: make hands a
# target's own variables on to its prerequisites, and when only the later
# stages set it, a placement reached through them loaded two corners and
# one made by 'make place' loaded one, from the same inputs.
STAGE_SETTINGS := PNR_VERSION THREADS LEVEL OUTLINE DONT_USE_CELLS SLOW_LIBS MACRO_LIBS ROUTING_LAYERS STAGE_CORNERS
TWO_CORNER_STAGES := floorplan pdn place cts route droute eco
$(foreach stage,$(TWO_CORNER_STAGES),$(STAGE_DIR)/$(stage).inputs $(STAGE_DIR)/$(stage).odb): export STAGE_CORNERS = slow fast
# Every stage reads the cells' LEF and, at the top, the partitions' views.
# A placement once stayed on an older view of spectral's timing while the
# stages after it took the new one, since only the floorplan and the clock
# tree counted those views.
COMMON_INPUTS := flow/setup.tcl $(CELL_LEFS) $(BLOCK_LEFS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS)

$(STAGE_DIR)/floorplan.inputs: $(NETLIST) $(SDC_FILE) $(COMMON_INPUTS) flow/floorplan.tcl flow/$(LEVEL).tcl \
    flow/pins.tcl flow/scan.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS))

$(STAGE_DIR)/pdn.inputs: $(STAGE_DIR)/floorplan.odb $(SDC_FILE) $(COMMON_INPUTS) flow/pdn.tcl \
    flow/partition_grid.tcl flow/top_grid.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS))

# Only a level with corridor layers counts them.
$(STAGE_DIR)/place.inputs: $(STAGE_DIR)/pdn.odb $(SDC_FILE) $(COMMON_INPUTS) flow/place.tcl flow/scan.tcl \
    $(DESIGN_REPAIR_HOOK) $(PLACE_OPTIONS_HOOK) FORCE
	$(call input_sums,$(STAGE_SETTINGS) SCAN_CHAINS PLACE_DENSITY $(if $(CORRIDOR_LAYERS),CORRIDOR_LAYERS))

ifeq ($(OUTLINE),revision)
$(LEVEL_DIR)/base/place.odb: FORCE
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place LEVEL=$(LEVEL) OUTLINE=base
endif

$(STAGE_DIR)/%.odb: $(STAGE_DIR)/%.inputs
	@echo "$* of $(LEVEL), $(OUTLINE) outline"
	@$(PNR_RUN) flow/$*.tcl > $(STAGE_DIR)/$*.log 2>&1 || (tail -30 $(STAGE_DIR)/$*.log; exit 1)

# Outline, pins, supply pins and a timing model of a routed partition, for
# the top. CI's revision pass takes them from placement.
ABSTRACT_STAGE ?= final
export ABSTRACT_STAGE
$(STAGE_DIR)/abstract.inputs: $(STAGE_DIR)/$(ABSTRACT_STAGE).odb $(SDC_FILE) $(COMMON_INPUTS) flow/abstract.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS) FAST_LIBS TYPICAL_LIBS ABSTRACT_STAGE)

$(STAGE_DIR)/$(LEVEL).lef: $(STAGE_DIR)/abstract.inputs
	@echo "abstract of $(LEVEL), $(OUTLINE) outline"
	@for corner in slow fast typical; do \
	  STAGE_CORNERS= LIB_CORNER=$$corner $(PNR_RUN) flow/abstract.tcl > $(STAGE_DIR)/abstract_$$corner.log 2>&1 || \
	    { tail -30 $(STAGE_DIR)/abstract_$$corner.log; exit 1; }; \
	done

# At the top, the partitions' abstracts are made first, each with its own
# threads and without the stage's corners
ifeq ($(LEVEL),epie_engine)
$(foreach block,$(PARTITIONS),$(eval build/$(block)/$(OUTLINE)/$(block).lef: FORCE ; env -u STAGE_CORNERS $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) abstract LEVEL=$(block) OUTLINE=$(OUTLINE) THREADS=$(LEVEL_THREADS_$(block))))
$(foreach block,$(PARTITIONS),$(eval build/$(block)/$(OUTLINE)/$(block)_slow.lib: build/$(block)/$(OUTLINE)/$(block).lef))
$(foreach block,$(PARTITIONS),$(eval build/$(block)/$(OUTLINE)/$(block)_fast.lib: build/$(block)/$(OUTLINE)/$(block).lef))
$(foreach block,$(PARTITIONS),$(eval build/$(block)/$(OUTLINE)/final.gds: FORCE ; env -u STAGE_CORNERS $$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) gds LEVEL=$(block) OUTLINE=$(OUTLINE) THREADS=$(LEVEL_THREADS_$(block))))
endif

# Floorplan and scan targets of the placed design
# The revision is also held to the base outline's pins.
CHECK_BASE := $(if $(filter revision,$(OUTLINE)),--base $(LEVEL_DIR)/base/place.def)

check-floorplan: $(STAGE_DIR)/place.odb $(if $(CHECK_BASE),$(LEVEL_DIR)/base/place.odb)
	python3 scripts/check_floorplan.py --level $(LEVEL) --outline $(OUTLINE) --def $(STAGE_DIR)/place.def \
	  --routing-layers $(ROUTING_LAYERS) $(CHECK_BASE) $(CHECK_OPTIONS) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)

# Pictures of the placed layout; the top also gets one of the hub, whose
# cells are too small to see in the whole die
images: $(STAGE_DIR)/place.png $(if $(filter epie_engine,$(LEVEL)),$(STAGE_DIR)/place_hub.png)
$(STAGE_DIR)/%.png: $(STAGE_DIR)/%.odb flow/image.tcl
	IMAGE_DEF=$(STAGE_DIR)/$*.def IMAGE_FILE=$@ $(IMAGE_RUN) flow/image.tcl > $(STAGE_DIR)/$*.image.log 2>&1

$(STAGE_DIR)/%_hub.png: $(STAGE_DIR)/%.odb flow/image.tcl
	IMAGE_DEF=$(STAGE_DIR)/$*.def IMAGE_FILE=$@ IMAGE_AREA="400 0 700 $(if $(filter base,$(OUTLINE)),236,217.1)" \
	  $(IMAGE_RUN) flow/image.tcl > $(STAGE_DIR)/$*_hub.image.log 2>&1

# Equivalence with the RTL: the synthesized netlist, and the placed one with
# its scan chains held off
EQUIV_SETTINGS = RTL_FILES="$(RTL_FILES)" BLACK_BOXES="$(BLACK_BOXES_$(LEVEL))" CLOCKS="$(CLOCKS_$(LEVEL))" \
  HINTS_DIR=$(LEVEL_DIR)/stages

equiv-synth: $(NETLIST)
	@echo "equivalence of $(LEVEL), synthesized netlist"
	@$(EQUIV_SETTINGS) $(EQUIV_RUN) $(LEVEL) $(NETLIST) $(LEVEL_DIR)/equiv

$(STAGE_DIR)/place.v: $(STAGE_DIR)/place.odb

equiv-place: $(STAGE_DIR)/place.v
	@echo "equivalence of $(LEVEL), placed netlist, $(OUTLINE) outline"
	@$(EQUIV_SETTINGS) $(EQUIV_RUN) $(LEVEL) $(STAGE_DIR)/place.v $(STAGE_DIR)/equiv scan

equiv-final: $(STAGE_DIR)/final.v
	@echo "equivalence of $(LEVEL), final netlist, $(OUTLINE) outline"
	@$(EQUIV_SETTINGS) $(EQUIV_RUN) $(LEVEL) $(STAGE_DIR)/final.v $(STAGE_DIR)/equiv_final scan

# Pictures for the documents, from the routed layouts, or from placement
# where a level is not routed (IMAGE_STAGE=place)
IMAGE_STAGE ?= final
doc-images:
	$(MAKE) doc-image LEVEL=epie_engine OUTLINE=base IMAGE_WIDTH=1200
	$(MAKE) doc-image LEVEL=obj_tile OUTLINE=base IMAGE_WIDTH=1200
	$(MAKE) doc-image LEVEL=obj_tile OUTLINE=revision IMAGE_WIDTH=1200
	$(MAKE) doc-image LEVEL=spectral OUTLINE=base IMAGE_WIDTH=1800
	$(MAKE) doc-image LEVEL=spectral OUTLINE=revision IMAGE_WIDTH=1200
	$(MAKE) doc-image LEVEL=epie_engine OUTLINE=revision IMAGE_WIDTH=1200

doc-image: $(STAGE_DIR)/$(IMAGE_STAGE).odb
	@mkdir -p doc/images
	IMAGE_DEF=$(STAGE_DIR)/$(IMAGE_STAGE).def IMAGE_FILE=doc/images/$(LEVEL)_$(OUTLINE)_$(IMAGE_STAGE).png \
	  IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE_RUN) flow/image.tcl > $(STAGE_DIR)/doc_image.log 2>&1
