# Simulator commands for the testbench and the short four-state checks

SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)

# A run: $(call sim_run,FILELIST,TOP,PLUSARGS)
sim_run = poppy sim -f $(1) --top $(2) --threads 1 $(3)

# The same bench in Verilator, as the sign-off command builds it
VERILATOR_RUN = verilator --binary --timing --assert -j 4 -Wno-fatal

# A gate-level netlist with the kit's cell models, untimed, for the scan
# shift check of tb/dft; the file list and top follow as -f F --top T
GATE_SIM_RUN = poppy sim --threads 1 -nospecify
