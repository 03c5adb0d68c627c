# Reset and scan checks

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifeq ($(origin sim_run),undefined)
include tools/sim.mk
endif

CHECKS_BUILD  := build/checks
CHECK_TIMEOUT ?= 900

# cell and macro models
KIT_MODELS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS      := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)) $(KIT_MODELS)/empty.v
KIT_CLOCK_GATE := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODEL     := tb/stb_sram_record_pkg.sv tb/fakeregfile_32x46.sv

# The kit models the RVT cells alone. LVT and SLVT cells have the same logic, so their
# models are made from the RVT ones by renaming, in the build folder.
CELLS_LVT  := $(patsubst $(KIT_MODELS)/%.v,$(CHECKS_BUILD)/cells/%_L.v,$(KIT_CELLS))
CELLS_SLVT := $(patsubst $(KIT_MODELS)/%.v,$(CHECKS_BUILD)/cells/%_SL.v,$(KIT_CELLS))
CELL_MODELS = $(foreach file,$(KIT_CELLS) $(CELLS_LVT) $(CELLS_SLVT),$(call sim_library,$(file)))

$(CELLS_LVT): $(CHECKS_BUILD)/cells/%_L.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELLS_SLVT): $(CHECKS_BUILD)/cells/%_SL.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Run a bench and keep its log: $(1) label, $(2) file list, $(3) top, $(4) options, $(5) log.
# The bench's own lines are shown, and a time-out fails at once.
run_bench = echo "$(1): simulating, log in $(5)"; \
  status=0; timeout $(CHECK_TIMEOUT) $(call sim_run,$(2),$(3),$(4)) > $(5) 2>&1 || status=$$?; \
  [ $$status -ne 124 ] || { echo "$(1): FAIL time-out after $(CHECK_TIMEOUT) s"; exit 1; }; \
  grep -E '(four-state|scan shift): ' $(5) | grep -vE ' (known, now [01]|passes)$$' | sed 's/^/  /' || true

# Pass only on exit 0 with the bench's PASS line: $(1) label, $(2) log, $(3) bench prefix.
expect_pass = if [ $$status -ne 0 ] || ! grep -q '^$(3): PASS' $(2); then \
  tail -20 $(2); echo "$(1): FAIL (exit $$status)"; exit 1; fi; echo "$(1): PASS"

# Pass only when the bench fails with the given message: $(1) label, $(2) log, $(3) pattern.
expect_fail = if [ $$status -eq 0 ] || ! grep -qE '$(3)' $(2); then \
  tail -20 $(2); echo "$(1): FAIL, the bad input was not caught (exit $$status)"; exit 1; fi; \
  echo "$(1): PASS, the bad input fails as it must"

.PHONY: four-state four-state-rtl four-state-netlist four-state-fault \
        scan-shift scan-shift-slice scan-shift-top scan-shift-fault

# four-state reset
FOUR_STATE               := $(CHECKS_BUILD)/four_state
FOUR_STATE_BENCH         := scripts/four_state_reset.sv
FOUR_STATE_TOP_NETLIST   := build/top/synth/stb_top.v
FOUR_STATE_SLICE_NETLIST := build/slice/synth/stb_slice.v
FOUR_STATE_RTL            = rtl/common/stb_pkg.sv $(filter-out rtl/common/stb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                            $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(FOUR_STATE)
	@printf '%s\n' $(FOUR_STATE_RTL) $(SRAM_MODEL) $(call sim_library,$(KIT_CLOCK_GATE)) \
	  $(FOUR_STATE_BENCH) > $(FOUR_STATE)/rtl.f
	@$(call run_bench,four-state rtl,$(FOUR_STATE)/rtl.f,four_state_reset,,$(FOUR_STATE)/rtl.log); \
	$(call expect_pass,four-state rtl,$(FOUR_STATE)/rtl.log,four-state)

# The slices come from their own netlist where it exists, and from the RTL otherwise.
four-state-netlist: $(CELLS_LVT) $(CELLS_SLVT)
	@mkdir -p $(FOUR_STATE)
	@if [ ! -f $(FOUR_STATE_TOP_NETLIST) ]; then echo "four-state netlist: no top netlist ($(FOUR_STATE_TOP_NETLIST)), not run"; exit 0; fi; \
	slices=$(FOUR_STATE_SLICE_NETLIST); origin=$(FOUR_STATE_SLICE_NETLIST); \
	if [ ! -f $(FOUR_STATE_SLICE_NETLIST) ]; then origin="the RTL, for want of $(FOUR_STATE_SLICE_NETLIST)"; \
	  slices="rtl/common/stb_clock_gate.sv rtl/common/stb_sync.sv rtl/common/stb_sram_32x46.sv $(sort $(wildcard rtl/slice/*.sv))"; fi; \
	echo "four-state netlist: $(FOUR_STATE_TOP_NETLIST), with the slices from $$origin"; \
	printf '%s\n' $(FOUR_STATE_TOP_NETLIST) rtl/common/stb_pkg.sv $$slices $(SRAM_MODEL) $(CELL_MODELS) \
	  $(FOUR_STATE_BENCH) > $(FOUR_STATE)/netlist.f; \
	$(call run_bench,four-state netlist,$(FOUR_STATE)/netlist.f,four_state_reset,$(SIM_GATE_LEVEL),$(FOUR_STATE)/netlist.log); \
	$(call expect_pass,four-state netlist,$(FOUR_STATE)/netlist.log,four-state)

# the retire ready register without its reset, in a copy of the RTL
four-state-fault:
	@rm -rf $(FOUR_STATE)/fault && mkdir -p $(FOUR_STATE)/fault
	@cp -r rtl $(FOUR_STATE)/fault/
	@patch --quiet -p1 -d $(FOUR_STATE)/fault < tests/cases/four_state_lost_reset.patch
	@echo "four-state fault: tests/cases/four_state_lost_reset.patch applied to a copy of the RTL"
	@printf '%s\n' $(addprefix $(FOUR_STATE)/fault/,$(FOUR_STATE_RTL)) $(SRAM_MODEL) \
	  $(call sim_library,$(KIT_CLOCK_GATE)) $(FOUR_STATE_BENCH) > $(FOUR_STATE)/fault.f
	@$(call run_bench,four-state fault,$(FOUR_STATE)/fault.f,four_state_reset,,$(FOUR_STATE)/fault.log); \
	$(call expect_fail,four-state fault,$(FOUR_STATE)/fault.log,four-state: retire0_ready is x)

# scan shift
SCAN          := $(CHECKS_BUILD)/scan
SCAN_BENCH    := scripts/scan_shift.sv
SCAN_LIMIT    := 600
SCAN_SLICE_DB := build/slice/results/asap7/stb_slice/base/3_place.odb
SCAN_TOP_DB   := build/top/results/asap7/stb_top/base/3_place.odb

scan-shift: scan-shift-slice scan-shift-top

$(SCAN)/stb_slice.v: FORCE_SCAN
	@test -f $(SCAN_SLICE_DB) || { echo "scan shift: $(SCAN_SLICE_DB) is missing"; exit 1; }
	@mkdir -p $(SCAN)
	@$(call layout_netlist,$(SCAN_SLICE_DB),$@)
	@echo "scan shift: $@ written from $(SCAN_SLICE_DB)"

$(SCAN)/stb_slice_chains.json: $(SCAN)/stb_slice.v
	@python3 scripts/scan_chains.py $< --top stb_slice --chains 0:16 --limit $(SCAN_LIMIT) --table $@

scan-shift-slice: $(SCAN)/stb_slice_chains.json $(CELLS_LVT) $(CELLS_SLVT)
	@printf '%s\n' $(SCAN)/stb_slice.v $(SRAM_MODEL) $(CELL_MODELS) $(SCAN_BENCH) > $(SCAN)/slice.f
	@$(call run_bench,scan shift slice,$(SCAN)/slice.f,scan_shift,$(SIM_GATE_LEVEL) +chains=$(SCAN)/stb_slice_chains.txt,$(SCAN)/slice.log); \
	$(call expect_pass,scan shift slice,$(SCAN)/slice.log,scan shift)

# The top chains 0 to 63 run through the slices, so the slice netlist is simulated inside.
scan-shift-top: $(SCAN)/stb_slice_chains.json $(CELLS_LVT) $(CELLS_SLVT)
	@if [ ! -f $(SCAN_TOP_DB) ]; then echo "scan shift top: no placed top ($(SCAN_TOP_DB)), not run"; exit 0; fi; \
	$(call layout_netlist,$(SCAN_TOP_DB),$(SCAN)/stb_top.v); \
	echo "scan shift: $(SCAN)/stb_top.v written from $(SCAN_TOP_DB)"; \
	python3 scripts/scan_chains.py $(SCAN)/stb_top.v --top stb_top --chains 0:88 --limit $(SCAN_LIMIT) \
	  --block stb_slice=$(SCAN)/stb_slice_chains.json --table $(SCAN)/stb_top_chains.json; \
	printf '%s\n' $(SCAN)/stb_top.v $(SCAN)/stb_slice.v $(SRAM_MODEL) $(CELL_MODELS) $(SCAN_BENCH) > $(SCAN)/top.f; \
	$(call run_bench,scan shift top,$(SCAN)/top.f,scan_shift,$(SIM_GATE_LEVEL) $(call sim_define,SCAN_TOP) \
	  +chains=$(SCAN)/stb_top_chains.txt,$(SCAN)/top.log); \
	$(call expect_pass,scan shift top,$(SCAN)/top.log,scan shift)

# Two flops of chains 0 and 1 trade scan inputs in a copy of the slice netlist. The tracer
# reports the crossing, and the shift must then fail on both chains.
scan-shift-fault: $(SCAN)/stb_slice_chains.json $(CELLS_LVT) $(CELLS_SLVT)
	@mkdir -p $(SCAN)/fault
	@python3 tests/cases/scan_swap_inputs.py $(SCAN)/stb_slice.v $(SCAN)/stb_slice_chains.json $(SCAN)/fault/stb_slice.v
	@traced=0; python3 scripts/scan_chains.py $(SCAN)/fault/stb_slice.v --top stb_slice --chains 0:16 \
	  --limit $(SCAN_LIMIT) --table $(SCAN)/fault/chains.json > $(SCAN)/fault/chains.log 2>&1 || traced=$$?; \
	grep -v '  scan_in\[' $(SCAN)/fault/chains.log; \
	[ $$traced -ne 0 ] || { echo "scan shift fault: FAIL, the tracer passed the swapped netlist"; exit 1; }; \
	printf '%s\n' $(SCAN)/fault/stb_slice.v $(SRAM_MODEL) $(CELL_MODELS) $(SCAN_BENCH) > $(SCAN)/fault/slice.f; \
	$(call run_bench,scan shift fault,$(SCAN)/fault/slice.f,scan_shift,$(SIM_GATE_LEVEL) +chains=$(SCAN)/fault/chains.txt,$(SCAN)/fault/slice.log); \
	$(call expect_fail,scan shift fault,$(SCAN)/fault/slice.log,chain 0 of [0-9]+ flops FAIL); \
	grep -qE 'chain 1 of [0-9]+ flops FAIL' $(SCAN)/fault/slice.log || { echo "scan shift fault: FAIL, chain 1 shifted"; exit 1; }

.PHONY: FORCE_SCAN
FORCE_SCAN:
