# Tool commands, for the flow's make rules

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# Synthesis: tools/synth.tcl LEVEL SDC OUT_DIR RTL_FILES..
SYNTH_RUN = gatesyn tools/synth.tcl

# Layout: a stage script, in batch
PNR_RUN = laypnr -no_splash -threads $(THREADS) -exit

# Design-rule repair at placement, global route and the ECO, with the
# layout tool's own option for ports under case analysis
DESIGN_REPAIR_HOOK = $(if $(CORRIDOR_LAYERS),tools/top_design_repair.tcl,tools/design_repair.tcl)

# Prices of repair at placement. A level with corridor layers (the top)
# takes its own settings, which also hold the corridor nets to them.
PLACE_OPTIONS_HOOK = $(if $(CORRIDOR_LAYERS),tools/top_place_options.tcl,tools/place_options.tcl)

# Timing patch: the sizing pass, with the tool's own name for its moves
PATCH_SIZING_HOOK = tools/patch_sizing.tcl

# Clock tree: the builder's own skew bound
CTS_HOOK = $(if $(CORRIDOR_LAYERS),tools/top_cts_options.tcl,tools/cts_options.tcl)

# Equivalence with the RTL: tools/equiv.sh LEVEL NETLIST WORK_DIR [scan]
EQUIV_RUN = bash tools/equiv.sh

# Pictures need OpenROAD's own GUI renderer
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
