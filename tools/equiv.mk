# Equivalence of the saved layouts against the RTL

SHELL        := /bin/bash
TOOL_THREADS ?= 4
EQUIV_BUDGET ?= 1800

# slow libraries of the layouts, every flavour (the RVT clock gate, and the RVT
# hold buffers that the repair after routing puts in), and the macro
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_GATE_LIB  := $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIV_MACRO_LIB := $(EQUIV_LIB_DIR)/fakeregfile_32x46.lib
EQUIV_LIBS      := $(foreach flavour,LVT SLVT RVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                     INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                     AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
                     SEQ_$(flavour)_SS_nldm_220123.lib)) \
                   $(EQUIV_MACRO_LIB)

# RTL of each level
EQUIV_SLICE_RTL := rtl/common/stb_pkg.sv rtl/common/stb_clock_gate.sv rtl/common/stb_sync.sv \
                   rtl/common/stb_sram_32x46.sv $(sort $(wildcard rtl/slice/*.sv))
EQUIV_TOP_RTL   := rtl/common/stb_pkg.sv rtl/common/stb_clock_gate.sv rtl/common/stb_reset_sync.sv \
                   rtl/common/stb_sync.sv $(sort $(wildcard rtl/top/*.sv)) rtl/slice/stb_slice.sv

# settings of each level
EQUIV_SLICE = EQUIV_LEVEL=slice EQUIV_TOP=stb_slice EQUIV_RESULTS=build/slice/results/asap7/stb_slice/base \
  EQUIV_WORK=build/slice/equiv EQUIV_CLOCKS=clk EQUIV_HINTS=build/slice/synth/stages \
  EQUIV_REF_LIBS="$(EQUIV_GATE_LIB) $(EQUIV_MACRO_LIB)" EQUIV_BOXES=fakeregfile_32x46 \
  EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_BUDGET=$(EQUIV_BUDGET) TOOL_THREADS=$(TOOL_THREADS)

# The synthesis stages of the top do not hold the slice, so the top runs without hints.
EQUIV_TOP = EQUIV_LEVEL=top EQUIV_TOP=stb_top EQUIV_RESULTS=build/top/results/asap7/stb_top/base \
  EQUIV_WORK=build/top/equiv EQUIV_CLOCKS="clk reg_clk" \
  EQUIV_REF_LIBS="$(EQUIV_GATE_LIB)" EQUIV_BOXES=stb_slice \
  EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_BUDGET=$(EQUIV_BUDGET) TOOL_THREADS=$(TOOL_THREADS)

.PHONY: slice-equiv top-equiv equiv-fault

slice-equiv:
	@$(EQUIV_SLICE) tools/equiv.sh $(EQUIV_SLICE_RTL)

top-equiv:
	@$(EQUIV_TOP) tools/equiv.sh $(EQUIV_TOP_RTL)

# change one gate of the slice netlist, which the proof must find
equiv-fault:
	@$(EQUIV_SLICE) EQUIV_FAULT=tests/cases/equiv_gate_swap.py tools/equiv.sh $(EQUIV_SLICE_RTL)
