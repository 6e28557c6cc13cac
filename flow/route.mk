# Clock tree and routing, after placement:
#   make cts LEVEL=obj_tile OUTLINE=base
#   make route LEVEL=obj_tile OUTLINE=base DETAILED_ROUTE=1

CTS_HOOK ?=
DETAILED_ROUTE ?= 0
DETAILED_ROUTE_SECONDS ?= 1800
export CTS_HOOK DETAILED_ROUTE DETAILED_ROUTE_SECONDS

.PHONY: cts route

cts: $(STAGE_DIR)/cts.odb
route: $(STAGE_DIR)/route.odb

$(STAGE_DIR)/cts.inputs: $(STAGE_DIR)/place.odb $(SDC_FILE) $(COMMON_SCRIPTS) flow/cts.tcl flow/scan.tcl \
    $(PLACE_OPTIONS_HOOK) $(CTS_HOOK) FORCE
	$(call input_sums,$(STAGE_SETTINGS))

$(STAGE_DIR)/route.inputs: $(STAGE_DIR)/cts.odb $(SDC_FILE) $(COMMON_SCRIPTS) flow/route.tcl FORCE
	$(call input_sums,$(STAGE_SETTINGS) DETAILED_ROUTE DETAILED_ROUTE_SECONDS)
