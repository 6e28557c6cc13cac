# Checks across outlines and levels, with their results in build/checks:
#   make check-revision LEVEL=obj_tile STAGE=floorplan
#   make check-revision-selftest
#   make flat-timing OUTLINE=base CORNER=slow STAGE=final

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
