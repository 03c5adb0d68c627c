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

# layout and timing checks
ifeq ($(origin layout_script),undefined)
include tools/flat.mk
endif

KIT            := $(FLOW_HOME)/platforms/asap7
KIT_LEF        := $(KIT)/lef
KIT_RULES      := $(KIT)/rcx_patterns.rules
KIT_LIBERTY     = $(foreach flavor,LVT SLVT RVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,AO_$(flavor)_$(1)_nldm_211120.lib.gz \
                  INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz OA_$(flavor)_$(1)_nldm_211120.lib.gz \
                  SEQ_$(flavor)_$(1)_nldm_220123.lib SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz)) \
                  $(KIT)/lib/NLDM/fakeregfile_32x46.lib
LIBERTY_slow   := $(call KIT_LIBERTY,SS)
LIBERTY_fast   := $(call KIT_LIBERTY,FF)
CELL_LEFS      := $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
SLICE_VIEW_LEF   ?= build/slice/abstract/stb_slice.lef
SLICE_VIEW_SLOW  ?= build/slice/abstract/stb_slice_slow.lib
CHECK_SLICE_RESULTS := build/slice/results/asap7/stb_slice/base
CHECK_TOP_RESULTS   := build/top/results/asap7/stb_top/base

# Parasitics of a saved stage: estimated from the placement up to the tree, from the
# global routes, and extracted once detailed routing has run.
stage_parasitics = $(if $(filter 2_% 3_% 4_%,$(1)),placement,$(if $(filter 5_1_%,$(1)),global_routing,extracted))

# Run a layout script with a time-out and keep its log: $(1) label, $(2) script, $(3) log.
# The script's own lines and the tool's errors are shown.
run_layout_check = echo "$(1): running, log in $(3)"; mkdir -p $(dir $(3)); \
  status=0; timeout $(CHECK_TIMEOUT) $(call layout_script,$(2)) > $(3) 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|  |[a-z_]+: )|$(layout_errors)' $(3) || true; \
  [ $$status -ne 124 ] || { echo "$(1): FAIL time-out after $(CHECK_TIMEOUT) s"; exit 1; }

# Pass only on exit 0: $(1) label.
end_layout_check = [ $$status -eq 0 ] || { echo "$(1): FAIL (exit $$status)"; exit 1; }; echo "$(1): PASS"

# Pass only when the check fails with the given line: $(1) label, $(2) log, $(3) pattern.
expect_check_fail = if [ $$status -eq 0 ] || ! grep -qE "$(3)" $(2); then \
  echo "$(1): FAIL, the bad input was not caught (exit $$status)"; exit 1; fi; \
  echo "$(1): PASS, the bad input fails as it must"

.PHONY: slice-check-vt-layers top-check-vt-layers check-vt-layers-fault \
        slice-check-clock top-check-clock check-clock-fault flat-views flat-timing flat-timing-fault

# threshold voltage share and routed layers
LAYERS            := $(CHECKS_BUILD)/layers
LAYERS_SLICE_DEF  ?= $(CHECK_SLICE_RESULTS)/5_route.def
LAYERS_TOP_STAGE  ?= 6_1_fill
LAYERS_TOP_DEF    ?= $(LAYERS)/stb_top_$(LAYERS_TOP_STAGE).def
check_vt_layers    = python3 scripts/check_cells_layers.py --level $(1) --def $(2) $(addprefix --lef ,$(CELL_LEFS) $(3))

slice-check-vt-layers:
	@$(call check_vt_layers,slice,$(LAYERS_SLICE_DEF),$(KIT_LEF)/fakeregfile_32x46.lef)

# The top's DEF is written from its database, since the flow keeps only the placed one.
$(LAYERS)/stb_top_%.def: FORCE_LAYERS
	@test -f $(CHECK_TOP_RESULTS)/$*.odb || { echo "top layers: $(CHECK_TOP_RESULTS)/$*.odb is missing"; exit 1; }
	@mkdir -p $(LAYERS)
	@if [ ! -f $@ ] || [ $(CHECK_TOP_RESULTS)/$*.odb -nt $@ ]; then \
	  LAYOUT_DB=$(CHECK_TOP_RESULTS)/$*.odb LAYOUT_DEF=$@ $(call layout_script,scripts/write_def.tcl) > $@.log 2>&1 || \
	    { tail -5 $@.log; echo "top layers: no DEF written from $(CHECK_TOP_RESULTS)/$*.odb"; rm -f $@; exit 1; }; \
	  echo "top layers: $@ written from $(CHECK_TOP_RESULTS)/$*.odb"; fi

top-check-vt-layers: $(LAYERS_TOP_DEF)
	@$(call check_vt_layers,top,$(LAYERS_TOP_DEF),$(SLICE_VIEW_LEF))

# Half the slice's LVT cells made SLVT, its M6 wires moved to M8, and the placed slice
# with no routing: each must fail.
check-vt-layers-fault:
	@mkdir -p $(LAYERS)/fault
	@python3 tests/cases/spoil_def.py slvt $(CHECK_SLICE_RESULTS)/3_place.def $(LAYERS)/fault/slvt.def
	@python3 tests/cases/spoil_def.py m8 $(CHECK_SLICE_RESULTS)/5_route.def $(LAYERS)/fault/m8.def
	@for case in slvt:$(LAYERS)/fault/slvt.def:'^FAIL slvt' m8:$(LAYERS)/fault/m8.def:'^FAIL power layers: [0-9]+ signal segments on M8' \
	    unrouted:$(CHECK_SLICE_RESULTS)/3_place.def:'^FAIL layers: the NETS section holds no routing'; do \
	  IFS=: read -r name def pattern <<< "$$case"; log=$(LAYERS)/fault/$$name.log; \
	  status=0; $(call check_vt_layers,slice,$$def,$(KIT_LEF)/fakeregfile_32x46.lef) > $$log 2>&1 || status=$$?; \
	  grep '^FAIL' $$log | sed 's/^/  /'; \
	  $(call expect_check_fail,vt and layers fault $$name,$$log,$$pattern); \
	done

.PHONY: top-check-m7-tracks check-m7-tracks-fault

# shapes on the reserved M7 tracks of the routed top
M7_TRACKS_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
check_m7_tracks = python3 scripts/check_m7_tracks.py --def $(1) --tech-lef $(M7_TRACKS_LEF)

top-check-m7-tracks: $(LAYERS_TOP_DEF)
	@$(call check_m7_tracks,$(LAYERS_TOP_DEF))

# One M7 signal wire of the routed top moved onto a reserved track, the placed top
# with no routing, and the routed slice, whose M7 grid is whole: each must fail.
check-m7-tracks-fault: $(LAYERS_TOP_DEF)
	@mkdir -p $(LAYERS)/fault
	@python3 tests/cases/m7_reserved_wire.py $(LAYERS_TOP_DEF) $(LAYERS)/fault/m7_reserved.def
	@for case in reserved:$(LAYERS)/fault/m7_reserved.def:'^FAIL signal: [0-9]+ of [0-9]+ M7 shapes block a reserved track' \
	    unrouted:$(CHECK_TOP_RESULTS)/3_place.def:'^FAIL routing: the NETS section holds no routing' \
	    whole_grid:$(LAYERS_SLICE_DEF):'^FAIL tracks: 1 X patterns on M7'; do \
	  IFS=: read -r name def pattern <<< "$$case"; log=$(LAYERS)/fault/m7_$$name.log; \
	  status=0; $(call check_m7_tracks,$$def) > $$log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|  net )' $$log | sed 's/^/  /'; \
	  $(call expect_check_fail,m7 tracks fault $$name,$$log,$$pattern); \
	done

# clock tree insertion and skew at the slow corner
CLOCK             := $(CHECKS_BUILD)/clock
CLOCK_SLICE_STAGE ?= 5_route
CLOCK_TOP_STAGE   ?= 6_1_fill
CLOCK_SKEW_MAX      ?=
CLOCK_INSERTION_MAX ?=
CLOCK_SLICE_SETUP := CLOCK_SDC=constraints/stb_slice_func.sdc CLOCK_NAMES=clk CLOCK_WIRE_RC=flow/slice/wire_rc.tcl
CLOCK_TOP_SETUP   := CLOCK_SDC=constraints/stb_top_func.sdc CLOCK_NAMES="clk reg_clk" CLOCK_WIRE_RC=$(KIT)/setRC.tcl
clock_check = PLATFORM_DIR=$(KIT) CLOCK_DB=$(2) CLOCK_PARASITICS=$(call stage_parasitics,$(basename $(notdir $(2)))) \
  CLOCK_LIBS="$(LIBERTY_slow) $(3)" $(4) CLOCK_RULES=$(KIT_RULES) \
  CLOCK_REPORT=$(CLOCK)/$(1).txt CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX)

slice-check-clock:
	@mkdir -p $(CLOCK)
	@export $(call clock_check,slice_$(CLOCK_SLICE_STAGE),$(CHECK_SLICE_RESULTS)/$(CLOCK_SLICE_STAGE).odb,,$(CLOCK_SLICE_SETUP)); \
	$(call run_layout_check,slice clock,scripts/check_clock_tree.tcl,$(CLOCK)/slice_$(CLOCK_SLICE_STAGE).log); \
	$(call end_layout_check,slice clock)

top-check-clock:
	@mkdir -p $(CLOCK)
	@export $(call clock_check,top_$(CLOCK_TOP_STAGE),$(CHECK_TOP_RESULTS)/$(CLOCK_TOP_STAGE).odb,$(SLICE_VIEW_SLOW),$(CLOCK_TOP_SETUP)); \
	$(call run_layout_check,top clock,scripts/check_clock_tree.tcl,$(CLOCK)/top_$(CLOCK_TOP_STAGE).log); \
	$(call end_layout_check,top clock)

# The placed slice, before its tree, must fail.
CLOCK_FAULT_LINE := ^FAIL clk tree: .* at most [0-9]+ on one net [(]clk;
check-clock-fault:
	@mkdir -p $(CLOCK)
	@export $(call clock_check,fault_slice_3_place,$(CHECK_SLICE_RESULTS)/3_place.odb,,$(CLOCK_SLICE_SETUP)); \
	$(call run_layout_check,clock fault,scripts/check_clock_tree.tcl,$(CLOCK)/fault_slice_3_place.log); \
	$(call expect_check_fail,clock fault,$(CLOCK)/fault_slice_3_place.log,$(CLOCK_FAULT_LINE))

# flat timing of the top with its four slices
FLAT                 := build/flat
FLAT_TOP_DB          ?= $(CHECK_TOP_RESULTS)/6_final.odb
FLAT_SLICE_DB        ?= $(CHECK_SLICE_RESULTS)/5_route.odb
FLAT_TOP_STAGE        = $(basename $(notdir $(FLAT_TOP_DB)))
FLAT_SLICE_STAGE      = $(basename $(notdir $(FLAT_SLICE_DB)))
FLAT_TOP_NETLIST     ?= $(FLAT)/views/stb_top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF        ?= $(FLAT)/views/stb_top_$(FLAT_TOP_STAGE).spef
FLAT_SLICE_NETLIST   ?= $(FLAT)/views/stb_slice_$(FLAT_SLICE_STAGE).v
FLAT_SLICE_SPEF      ?= $(FLAT)/views/stb_slice_$(FLAT_SLICE_STAGE).spef
FLAT_SLICES          ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_MODES           ?= func shift
FLAT_CORNERS         ?= slow fast
FLAT_UNANNOTATED_MAX ?= 10
FLAT_PATHS           ?= 10

# netlist and parasitics of a saved stage: $(1) database, $(2) netlist, $(3) SPEF, $(4) libraries, $(5) wire values
write_views = mkdir -p $(dir $(2)); \
  LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) LAYOUT_SPEF=$(3) LAYOUT_PARASITICS=$(call stage_parasitics,$(basename $(notdir $(1)))) \
  LAYOUT_LIBS="$(4)" LAYOUT_RULES=$(KIT_RULES) LAYOUT_WIRE_RC=$(5) PLATFORM_DIR=$(KIT) \
  $(call layout_script,scripts/write_layout_views.tcl) > $(basename $(3)).log 2>&1 || \
  { grep -E 'write_layout_views|$(layout_errors)' $(basename $(3)).log; rm -f $(2) $(3); exit 1; }; \
  grep 'write_layout_views: ' $(basename $(3)).log

# The routed top still has router shorts, so its extraction is told to keep the
# result across them. Its parasitics at the shorts are those of the wires as drawn.
$(FLAT)/views/stb_top_6_final.v $(FLAT)/views/stb_top_6_final.spef: export LAYOUT_EXTRACT_ARGS = $(ROUTED_EXTRACT_ARGS)

$(FLAT)/views/stb_top_%.v $(FLAT)/views/stb_top_%.spef: $(CHECK_TOP_RESULTS)/%.odb
	@$(call write_views,$<,$(FLAT)/views/stb_top_$*.v,$(FLAT)/views/stb_top_$*.spef,$(LIBERTY_slow) $(SLICE_VIEW_SLOW),$(KIT)/setRC.tcl)

$(FLAT)/views/stb_slice_%.v $(FLAT)/views/stb_slice_%.spef: $(CHECK_SLICE_RESULTS)/%.odb
	@$(call write_views,$<,$(FLAT)/views/stb_slice_$*.v,$(FLAT)/views/stb_slice_$*.spef,$(LIBERTY_slow),flow/slice/wire_rc.tcl)

flat-views: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)

# One session a mode and corner: $(1) mode, $(2) corner, $(3) folder. Variables after
# the call replace these inputs, as the fault cases do.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(LIBERTY_$(2))" FLAT_SDC=constraints/stb_top_$(1).sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SLICES="$(FLAT_SLICES)" FLAT_REPORTS=$(3) \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_PATHS=$(FLAT_PATHS)

# Every session runs, and the target fails at the end if any did.
flat-timing: flat-views
	@echo "flat timing: top $(FLAT_TOP_NETLIST) with $(FLAT_TOP_SPEF), slices $(FLAT_SLICE_NETLIST) with $(FLAT_SLICE_SPEF)"
	@failed=""; rm -f $(FLAT)/summary.txt; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  case $$corner in slow) libs="$(LIBERTY_slow)";; fast) libs="$(LIBERTY_fast)";; \
	    *) echo "flat timing: FAIL, no libraries for corner $$corner"; exit 1;; esac; \
	  export $(call flat_session,$$mode,$$corner,$(FLAT)/$${mode}_$$corner) FLAT_LIBS="$$libs"; \
	  $(call run_layout_check,flat timing $$mode $$corner,scripts/flat_timing.tcl,$(FLAT)/$${mode}_$$corner.log); \
	  cat $(FLAT)/$${mode}_$$corner/summary.txt >> $(FLAT)/summary.txt 2>/dev/null || true; \
	  [ $$status -eq 0 ] || failed="$$failed $$mode/$$corner"; \
	done; done; \
	echo "flat timing: summary in $(FLAT)/summary.txt, crossing tables in $(FLAT)/*/crossings.txt"; \
	[ -z "$$failed" ] || { echo "flat timing: FAIL in$$failed"; exit 1; }; echo "flat timing: PASS"

# A missing file, the slice's parasitics with every second net left out, and a core clock cut to
# 400 ps: each must fail in its own way. The cases read the top at global route, which
# the checks on every landing reach without the final stage.
FLAT_FAULT_TOP_NETLIST := $(FLAT)/views/stb_top_5_1_grt.v
FLAT_FAULT_TOP_SPEF    := $(FLAT)/views/stb_top_5_1_grt.spef
flat-timing-fault: $(FLAT_FAULT_TOP_NETLIST) $(FLAT_FAULT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
	@mkdir -p $(FLAT)/fault
	@awk '/^\*D_NET/ {count++; skip = count % 2} !skip {print} /^\*END/ {skip = 0}' $(FLAT_SLICE_SPEF) \
	  > $(FLAT)/fault/stb_slice_half_nets.spef
	@sed 's/^create_clock -name clk -period 833 /create_clock -name clk -period 400 /' constraints/stb_top_func.sdc \
	  > $(FLAT)/fault/stb_top_func_400.sdc
	@grep -q 'period 400 ' $(FLAT)/fault/stb_top_func_400.sdc || { echo "flat timing fault: the clock was not changed"; exit 1; }
	@for case in missing:FLAT_TOP_SPEF=$(FLAT)/fault/absent.spef:'^FAIL read: .*absent.spef is missing' \
	    unannotated:FLAT_SLICE_SPEF=$(FLAT)/fault/stb_slice_half_nets.spef:'^FAIL parasitics: [0-9]+ loaded drivers' \
	    slack:FLAT_SDC=$(FLAT)/fault/stb_top_func_400.sdc:'^FAIL setup: worst -'; do \
	  IFS=: read -r name input pattern <<< "$$case"; \
	  export $(call flat_session,func,slow,$(FLAT)/fault/$$name) FLAT_TOP_NETLIST=$(FLAT_FAULT_TOP_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_FAULT_TOP_SPEF) "$$input"; \
	  $(call run_layout_check,flat timing fault $$name,scripts/flat_timing.tcl,$(FLAT)/fault/$$name.log); \
	  $(call expect_check_fail,flat timing fault $$name,$(FLAT)/fault/$$name.log,$$pattern); \
	done

.PHONY: FORCE_LAYERS
FORCE_LAYERS:

# The layout picture of the README, drawn from the top's final DEF without the
# supply grid, and reduced to 1,000 pixels across with ImageMagick.
TOP_PICTURE := build/top/stb_top_routed.png
.PHONY: top-picture
top-picture:
	PICTURE_LEFS="$(CELL_LEFS) $(SLICE_VIEW_LEF)" PICTURE_DEF=$(CHECK_TOP_RESULTS)/6_final.def \
	  PICTURE_PNG=$(TOP_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit scripts/layout_picture.tcl > $(TOP_PICTURE:.png=.log) 2>&1
	convert $(TOP_PICTURE) -resize 1000x -colors 64 doc/images/stb_top_layout.png
	@echo "top picture: doc/images/stb_top_layout.png"

