# Scan shift and reset X checks

DFT_DIR := build/dft

# flow.mk's NETLIST is the synthesized one; only a NETLIST given on the
# command line replaces the placed netlist here
SCAN_NETLIST = $(if $(filter command line override,$(origin NETLIST)),$(NETLIST),build/$(LEVEL)/$(OUTLINE)/place.v)
SCAN_STAGE = $(basename $(notdir $(SCAN_NETLIST)))
SCAN_TAG = $(LEVEL)_$(OUTLINE)_$(SCAN_STAGE)
# A partition's netlist of the same stage and outline is simulated in place
SCAN_BLOCKS ?= $(foreach block,$(BLACK_BOXES_$(LEVEL)),$(block)=build/$(block)/$(OUTLINE)/$(notdir $(SCAN_NETLIST)))
SCAN_SELFTEST_NETLIST ?= build/obj_tile/base/place.v

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

scan-shift:
	@GATE_SIM_RUN="$(GATE_SIM_RUN)" bash tb/dft/scan_shift.sh $(LEVEL) $(SCAN_NETLIST) \
	  $(DFT_DIR)/scan_shift_$(SCAN_TAG) $(DFT_DIR)/scan_shift_$(SCAN_TAG).summary \
	  --chains '$(SCAN_CHAINS_$(LEVEL))' --clocks '$(CLOCKS_$(LEVEL))' \
	  $(foreach block,$(SCAN_BLOCKS),--block $(block))

scan-shift-selftest:
	@GATE_SIM_RUN="$(GATE_SIM_RUN)" bash tb/dft/scan_shift_selftest.sh $(SCAN_SELFTEST_NETLIST) \
	  $(DFT_DIR)/scan_shift_selftest $(DFT_DIR)/scan_shift_selftest.summary

# Reset X check at a level's RTL. XCHECK_WAIVE=a,b lets named signals stay
# unknown (reported as waived); it is empty unless given.
XCHECK_LEVELS := obj_tile spectral epie_engine
XCHECK_WAIVE ?=
XCHECK_SIM = SIM_TEMPLATE='$(call sim_run,$$files,$$top,$$plusargs)'

XCHECK_FILES = +incdir+tb/dft $(SIM_MODELS) $(RTL_ALL)

xcheck:
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' $(XCHECK_FILES) tb/dft/xcheck_$(LEVEL).sv > $(DFT_DIR)/xcheck_$(LEVEL).f
	@$(XCHECK_SIM) bash tb/dft/xcheck.sh $(LEVEL) $(DFT_DIR)/xcheck_$(LEVEL).f $(DFT_DIR)/xcheck_$(LEVEL).summary \
	  $(DFT_DIR)/xcheck_$(LEVEL).log $(if $(XCHECK_WAIVE),+waive=$(XCHECK_WAIVE))

xcheck-selftest:
	@mkdir -p $(DFT_DIR)
	@for level in $(XCHECK_LEVELS); do \
	  printf '%s\n' $(XCHECK_FILES) tb/dft/xcheck_$$level.sv > $(DFT_DIR)/xcheck_$$level.f; \
	done
	@$(XCHECK_SIM) bash tb/dft/xcheck_selftest.sh $(DFT_DIR)/xcheck_selftest $(DFT_DIR)/xcheck_selftest.summary
