# Simulator and layout netlists for the project's own checks

TOOL_THREADS ?= 4

# four-state simulator
SIM            ?= poppy sim
SIM_OPTIONS    ?= --threads $(TOOL_THREADS) --seed 1 --timescale 1ns/1ps
SIM_GATE_LEVEL ?= -nospecify
sim_run     = $(SIM) $(SIM_OPTIONS) -f $(1) --top $(2) $(3)
sim_library = -v $(1)
sim_define  = -D$(1)

# netlist of a saved layout
layout_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) laypnr -threads $(TOOL_THREADS) -no_splash -exit \
  tools/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; echo "netlist of $(1) not written"; exit 1; }
