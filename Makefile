# Dhanbad-PRE: RTL to GDS of one ePIE engine, every level and outline
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/route.mk
include flow/checks.mk
include tb/dft/dft.mk

TEST ?= workload
SEED ?= 1

# Source lists
PKG_FILES := rtl/epie_pkg.sv
RTL_ALL := $(PKG_FILES) $(filter-out $(PKG_FILES),$(sort $(wildcard rtl/*.sv)))
TB_FILES := $(sort $(wildcard tb/epie_tb*.sv))
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: help model cases model-test sim lint bench-all ci signoff clean

help:
	@echo "make sim TEST=workload     one bench run in the four-state simulator"
	@echo "make lint                  Verilator build of the RTL and bench"
	@echo "make model-test            reference model self-tests"
	@echo "make cases                 regenerate tests/cases from the model"
	@echo "make model                 Murphi models of the scheduler (not in CI)"
	@echo "make place LEVEL=.. OUTLINE=..  flow through placement"
	@echo "make final gds LEVEL=.. OUTLINE=..  clock tree, routing, final views and GDS"
	@echo "make scan-shift LEVEL=.. OUTLINE=..  scan shift simulation through every chain"
	@echo "make xcheck LEVEL=..       four-state check of the control outputs after reset"
	@echo "make check-revision LEVEL=..  revision pins and ceded strip against the base"
	@echo "make flat-timing OUTLINE=.. CORNER=..  timing across the hierarchy"
	@echo "make ci                    what CI runs"
	@echo "make signoff               every level from a clean checkout, with sign-off"

# Reference model
model-test:
	python3 model/test_epie_model.py

cases:
	python3 model/gen_cases.py

model:
	$(MAKE) -C model/murphi

# Simulation
build/sim/files.f: $(RTL_ALL) $(TB_FILES) $(SIM_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(RTL_ALL) $(TB_FILES) > $@

sim: build/sim/files.f
	$(call sim_run,$<,epie_tb,+test=$(TEST) +seed=$(SEED))

lint: build/sim/files.f
	$(VERILATOR_RUN) --top-module epie_tb -f $< -Mdir build/sim/verilator -o epie_tb

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf build/sim
