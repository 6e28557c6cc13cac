# Checks across outlines and levels, with their results in build/checks:
#   make check-revision LEVEL=obj_tile STAGE=floorplan
#   make check-revision-selftest
#   make flat-timing OUTLINE=base CORNER=slow STAGE=final MODE=func

CHECK_DIR := build/checks
LAYOUT_STAGES := final droute route cts place floorplan

.PHONY: check-revision check-revision-selftest

# Revision against base. Without STAGE the last stage that both outlines
# have is compared.
both_outlines = $(and $(wildcard $(LEVEL_DIR)/base/$(1).def),$(wildcard $(LEVEL_DIR)/revision/$(1).def))
REVISION_STAGE = $(or $(STAGE),$(firstword $(foreach stage,$(LAYOUT_STAGES),$(if $(call both_outlines,$(stage)),$(stage)))))
REVISION_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  $(if $(filter epie_engine,$(LEVEL)),$(foreach block,$(PARTITIONS),build/$(block)/revision/$(block).lef))

check-revision:
	@test -n "$(REVISION_STAGE)" || { echo "check-revision: $(LEVEL) has no stage in both outlines"; exit 1; }
	@mkdir -p $(CHECK_DIR)/revision
	python3 scripts/check_revision.py $(LEVEL_DIR)/base/$(REVISION_STAGE).def $(LEVEL_DIR)/revision/$(REVISION_STAGE).def \
	  --document doc/floorplan.rst --lef $(REVISION_LEFS) \
	  --summary $(CHECK_DIR)/revision/$(LEVEL)_$(REVISION_STAGE).summary

# Mutated copies of a small pair and of the tile's floorplans
check-revision-selftest:
	python3 scripts/test_check_revision.py --work $(CHECK_DIR)/revision/selftest \
	  --base build/obj_tile/base/floorplan.def --revision build/obj_tile/revision/floorplan.def \
	  --document doc/floorplan.rst --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Parasitics of a placed layout, for flat timing before routing. These
# targets read the flow's results and never remake them, since the flow's
# stages would run again at another thread count.
STAND_IN_DIR = $(CHECK_DIR)/stand_in/$(LEVEL)/$(OUTLINE)
CHECK_THREADS ?= 2
CORNER ?= slow
SPEF_SHELL ?=

.PHONY: stand-in-spef

stand-in-spef: THREADS = $(CHECK_THREADS)
stand-in-spef:
	@mkdir -p $(STAND_IN_DIR)
	@echo "stand-in parasitics of $(LEVEL), $(OUTLINE) outline"
	@SPEF_STAGE=place SPEF_FILE=$(STAND_IN_DIR)/place.spef SPEF_REFERENCE=$(STAND_IN_DIR)/place_reference_$(CORNER).summary \
	  LIB_CORNER=$(CORNER) SPEF_SHELL=$(SPEF_SHELL) $(PNR_RUN) flow/write_spef.tcl > $(STAND_IN_DIR)/write_spef.log 2>&1 || \
	  { tail -20 $(STAND_IN_DIR)/write_spef.log; exit 1; }
	@cat $(STAND_IN_DIR)/place_reference_$(CORNER).summary

# Flat timing of the engine. Setup is reported at the slow corner and hold
# at the fast one. Before routing the stand-in parasitics above serve.
FLAT_STAGE = $(or $(STAGE),final)
FLAT_INSTANCES := u_tile0:obj_tile u_tile1:obj_tile u_tile2:obj_tile u_tile3:obj_tile u_spectral:spectral
flat_spef = $(if $(filter final,$(FLAT_STAGE)),build/$(1)/$(OUTLINE),$(CHECK_DIR)/stand_in/$(1)/$(OUTLINE))/$(FLAT_STAGE).spef
flat_views = $(foreach entry,$(FLAT_INSTANCES),$(firstword $(subst :, ,$(entry))) \
  build/$(lastword $(subst :, ,$(entry)))/$(OUTLINE)/$(FLAT_STAGE).v $(call flat_spef,$(lastword $(subst :, ,$(entry)))))
MODE ?= func
FLAT_OUT = $(CHECK_DIR)/flat_timing/$(OUTLINE)_$(FLAT_STAGE)_$(CORNER)$(if $(filter-out func,$(MODE)),_$(MODE))

.PHONY: flat-timing flat-timing-selftest

flat-timing: THREADS = $(CHECK_THREADS)
flat-timing:
	@mkdir -p $(CHECK_DIR)/flat_timing
	@echo "flat timing of epie_engine, $(OUTLINE) outline, $(FLAT_STAGE), $(CORNER) corner, $(MODE) mode"
	@SIGNOFF_MODE=$(MODE) FLAT_CORNER=$(CORNER) FLAT_TOP=epie_engine FLAT_SDC=constraints/epie_engine.sdc FLAT_OUT=$(FLAT_OUT) \
	  FLAT_NETLIST=build/epie_engine/$(OUTLINE)/$(FLAT_STAGE).v FLAT_SPEF=$(call flat_spef,epie_engine) \
	  FLAT_PARTITIONS="$(flat_views)" \
	  $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_OUT).log 2>&1 || { tail -20 $(FLAT_OUT).log; exit 1; }
	@cat $(FLAT_OUT).summary

# The flat run on the placed tile: alone and inside a shell it must match
# the tile's own timing, and it must fail on parasitics that are missing in
# part or whole, on a partition that is not there and on a wrong reference.
FLAT_SELFTEST_DIR := $(CHECK_DIR)/flat_timing/selftest
TILE_STAND_IN := $(CHECK_DIR)/stand_in/obj_tile/base
TILE_ALONE = FLAT_TOP=obj_tile FLAT_NETLIST=build/obj_tile/base/place.v FLAT_SPEF=$(TILE_STAND_IN)/place.spef FLAT_PARTITIONS=
tile_shell = FLAT_TOP=tile_shell FLAT_NETLIST=$(TILE_STAND_IN)/tile_shell.v FLAT_SPEF=$(1) \
  FLAT_PARTITIONS="u_obj_tile build/obj_tile/base/place.v $(2)"

# name, pass or fail, text that the log must hold, settings
define flat_case
	@FLAT_OUT=$(FLAT_SELFTEST_DIR)/$(1) FLAT_SDC=constraints/obj_tile.sdc $(4) \
	  $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $(2) = pass -a $$status -ne 0 ] || [ $(2) = fail -a $$status -eq 0 ]; then \
	  echo "FAIL  $(1): exit $$status"; tail -5 $(FLAT_SELFTEST_DIR)/$(1).log; exit 1; \
	elif ! grep -q "$(3)" $(FLAT_SELFTEST_DIR)/$(1).log; then \
	  echo "FAIL  $(1): no '$(3)' in its log"; exit 1; \
	else echo "ok    $(1)"; fi
endef

flat-timing-selftest: THREADS = $(CHECK_THREADS)
flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST_DIR)
	@for corner in slow fast; do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) stand-in-spef LEVEL=obj_tile OUTLINE=base CORNER=$$corner \
	    SPEF_SHELL=tile_shell > /dev/null || exit 1; \
	done
	@awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(TILE_STAND_IN)/place.spef > $(FLAT_SELFTEST_DIR)/tile_less_one.spef
	@awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(TILE_STAND_IN)/tile_shell.spef > $(FLAT_SELFTEST_DIR)/shell_less_one.spef
	@awk '$$1 == "setup_wns_ps" { $$2 += 5 } 1' $(TILE_STAND_IN)/place_reference_slow.summary \
	  > $(FLAT_SELFTEST_DIR)/reference_5ps_off.summary
	$(call flat_case,tile_slow,pass,setup_wns_ps,FLAT_CORNER=slow $(TILE_ALONE) \
	  FLAT_REFERENCE=$(TILE_STAND_IN)/place_reference_slow.summary)
	$(call flat_case,tile_fast,pass,hold_wns_ps,FLAT_CORNER=fast $(TILE_ALONE) \
	  FLAT_REFERENCE=$(TILE_STAND_IN)/place_reference_fast.summary)
	$(call flat_case,shell_slow,pass,setup_crossing_wns_ps_u_obj_tile,FLAT_CORNER=slow \
	  $(call tile_shell,$(TILE_STAND_IN)/tile_shell.spef,$(TILE_STAND_IN)/place.spef) \
	  FLAT_REFERENCE=$(TILE_STAND_IN)/place_reference_slow.summary)
	$(call flat_case,shell_fast,pass,hold_crossing_wns_ps_u_obj_tile,FLAT_CORNER=fast \
	  $(call tile_shell,$(TILE_STAND_IN)/tile_shell.spef,$(TILE_STAND_IN)/place.spef) \
	  FLAT_REFERENCE=$(TILE_STAND_IN)/place_reference_fast.summary)
	$(call flat_case,partition_net_missing,fail,drivers without parasitics,FLAT_CORNER=slow \
	  $(call tile_shell,$(TILE_STAND_IN)/tile_shell.spef,$(FLAT_SELFTEST_DIR)/tile_less_one.spef))
	$(call flat_case,top_net_missing,fail,drivers without parasitics,FLAT_CORNER=slow \
	  $(call tile_shell,$(FLAT_SELFTEST_DIR)/shell_less_one.spef,$(TILE_STAND_IN)/place.spef))
	$(call flat_case,spef_missing,fail,flat timing: missing,FLAT_CORNER=fast \
	  $(call tile_shell,$(TILE_STAND_IN)/tile_shell.spef,$(FLAT_SELFTEST_DIR)/absent.spef))
	$(call flat_case,no_such_partition,fail,is no partition,FLAT_CORNER=slow FLAT_TOP=tile_shell \
	  FLAT_NETLIST=$(TILE_STAND_IN)/tile_shell.v FLAT_SPEF=$(TILE_STAND_IN)/tile_shell.spef \
	  FLAT_PARTITIONS="u_tile9 build/obj_tile/base/place.v $(TILE_STAND_IN)/place.spef")
	$(call flat_case,wrong_reference,fail,differs from the reference,FLAT_CORNER=slow $(TILE_ALONE) \
	  FLAT_REFERENCE=$(FLAT_SELFTEST_DIR)/reference_5ps_off.summary)

# Mean clock arrival at the registers of the routed top, one corner a
# session, for the neighbours of the stream ports
LATENCY_DIR := $(CHECK_DIR)/port_latency
.PHONY: port-latency

port-latency: $(STAGE_DIR)/final.odb
	@mkdir -p $(LATENCY_DIR)
	@for corner in slow fast; do \
	  out=$(LATENCY_DIR)/$(LEVEL)_$(OUTLINE)_$$corner.summary; \
	  STAGE_CORNERS= LIB_CORNER=$$corner LATENCY_CLOCKS="$(CLOCKS_$(LEVEL))" LATENCY_OUT=$$out \
	    $(PNR_RUN) flow/port_latency.tcl > $${out%.summary}.log 2>&1 || { tail -20 $${out%.summary}.log; exit 1; }; \
	  cat $$out; \
	done
