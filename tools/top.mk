# Top flow: synthesis by gatesyn, layout by laypnr in the ORFS flow

TOP_BUILD   := build/top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/stb_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/stb_top/base
TOP_LOGS    := $(TOP_BUILD)/logs/asap7/stb_top/base
TOP_CONFIG  := flow/top/config.mk
TOP_SDC     := constraints/stb_top_func.sdc
TOP_SHIFT_SDC := constraints/stb_top_shift.sdc
TOP_RTL     := rtl/common/stb_pkg.sv rtl/common/stb_clock_gate.sv rtl/common/stb_reset_sync.sv \
               rtl/common/stb_sync.sv $(sort $(wildcard rtl/top/*.sv)) rtl/slice/stb_slice.sv

SLICE_LEF      ?= build/slice/abstract/stb_slice.lef
SLICE_LIB_SLOW ?= build/slice/abstract/stb_slice_slow.lib
SLICE_LIB_FAST ?= build/slice/abstract/stb_slice_fast.lib
SLICE_GDS      ?= build/slice/results/asap7/stb_slice/base/6_final.gds
SLICE_INSERTION_SLOW ?= build/slice/abstract/stb_slice_slow.insertion
# the clock trunk to the slices (flow/top/config.mk): 1 builds it, 0 leaves the
# slices on the tree builder's tree
TOP_CLOCK_TRUNK ?= 1

# The platform sets its own list over the design's, so the full list goes on
# the command line. DFFHQx4 has no scan twin, and RVT is read for the ICG alone.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=4 PNR_SEED=1 \
  SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB_SLOW=$(abspath $(SLICE_LIB_SLOW)) \
  SLICE_LIB_FAST=$(abspath $(SLICE_LIB_FAST)) SLICE_GDS=$(abspath $(SLICE_GDS)) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SLICE_INSERTION_SLOW=$(abspath $(SLICE_INSERTION_SLOW)) TOP_TRUNK_ROUTING_TCL=$(abspath tools/trunk_routing.tcl) \
  TOP_CLOCK_TRUNK=$(TOP_CLOCK_TRUNK)

TOP_FLOORPLAN_HOOKS := $(addprefix flow/top/,geometry.tcl floorplan.tcl post_floorplan.tcl slices.tcl \
                       reserve_m7.tcl pins.tcl scan_swap.tcl regions.tcl pdn.tcl bumps.tcl fastroute.tcl)

# Each stage keeps a digest of what it reads, the digest of the stage before
# included. A digest file is rewritten only when the content changes, so make
# skips a stage whose inputs are unchanged, and the stage before runs first.
define top_digest
$(TOP_BUILD)/$(1).digest: FORCE $(if $(4),| $(4))
	@mkdir -p $(TOP_BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call top_digest,synth,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(SLICE_LIB_SLOW),$(TOP_DONT_USE)))
$(eval $(call top_digest,floorplan,$(TOP_BUILD)/synth/stb_top.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) \
  tools/top.mk $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST),$(TOP_DONT_USE),$(TOP_BUILD)/synth/stb_top.v))
$(eval $(call top_digest,place,$(TOP_BUILD)/floorplan.digest flow/top/post_global_place.tcl flow/top/lane_taps.tcl \
  flow/top/scan_stitch.tcl flow/top/scan_mode.tcl flow/top/scan_enable_tree.tcl flow/top/place_report.tcl \
  flow/top/stage_report.tcl scripts/write_def.tcl,,$(TOP_BUILD)/floorplan.done))
$(eval $(call top_digest,cts,$(TOP_BUILD)/place.digest flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/line_clock_delay.tcl flow/top/clock_trunk.tcl flow/top/slice_insertion.tcl tools/trunk_routing.tcl \
  flow/top/cts_report.tcl $(SLICE_INSERTION_SLOW),trunk $(TOP_CLOCK_TRUNK) $(TOP_TRUNK_CTS_TRANSITION),$(TOP_BUILD)/place.done))
$(eval $(call top_digest,grt,$(TOP_BUILD)/cts.digest flow/top/grt_report.tcl,,$(TOP_BUILD)/cts.done))
$(eval $(call top_digest,route,$(TOP_BUILD)/grt.digest flow/top/route_again.tcl flow/top/route_report.tcl \
  flow/top/stage_report.tcl,,$(TOP_BUILD)/grt.done))
$(eval $(call top_digest,eco,$(TOP_BUILD)/route.digest flow/top/eco.mk flow/top/strap_ends.tcl flow/top/trunk_balance.tcl flow/top/slice_insertion.tcl tools/top_eco.tcl tools/top_limits.tcl flow/top/eco_report.tcl \
  flow/top/stage_report.tcl $(TOP_SHIFT_SDC),,$(TOP_BUILD)/route.done))
$(eval $(call top_digest,final,$(TOP_BUILD)/eco.digest flow/top/layer_rc.tcl $(SLICE_GDS),,$(TOP_BUILD)/eco.done))

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final FORCE
FORCE:

top-synth: $(TOP_BUILD)/synth/stb_top.v
$(TOP_BUILD)/synth/stb_top.v: $(TOP_BUILD)/synth.digest
	@mkdir -p $(TOP_BUILD)/synth
	STB_TOP_SDC=$(TOP_SDC) gatesyn --run-record $(TOP_BUILD)/synth/record.json \
	  tools/synth_top.tcl $(TOP_BUILD)/synth $(SLICE_LIB_SLOW) $(TOP_RTL) > $(TOP_BUILD)/synth/synth.log 2>&1
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/synth/results.rpt

top-floorplan: $(TOP_BUILD)/floorplan.done
$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.digest | $(TOP_BUILD)/synth/stb_top.v
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/stb_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	@touch $@

top-place: $(TOP_BUILD)/place.done
$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.digest | $(TOP_BUILD)/floorplan.done
	$(TOP_ORFS) do-place
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
	  laypnr -threads 4 -exit scripts/write_def.tcl
	@touch $@

top-cts: $(TOP_BUILD)/cts.done
$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.digest | $(TOP_BUILD)/place.done
	$(TOP_ORFS) do-cts
	@touch $@

top-grt: $(TOP_BUILD)/grt.done
$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.digest | $(TOP_BUILD)/cts.done
	$(TOP_ORFS) do-grt
	@grep -E '^Total|GRT-9011' $(TOP_BUILD)/logs/asap7/stb_top/base/5_1_grt.log | tail -2
	@touch $@

top-route: $(TOP_BUILD)/route.done
$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.digest | $(TOP_BUILD)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/route_report.tcl) RUN_LOG_NAME_STEM=5_report
	@cat $(TOP_REPORTS)/route_wns.rpt
	@touch $@

include flow/top/eco.mk

# Repair of the routed top on its extracted wires, written as the fill stage's
# database, which the final report reads. The top takes no metal fill.
top-eco: $(TOP_BUILD)/eco.done
$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.digest | $(TOP_BUILD)/route.done
	rm -f $(TOP_RESULTS)/5_4_eco_trunk.odb $(TOP_RESULTS)/5_4_eco_func.odb $(TOP_RESULTS)/5_4_eco_limits.odb \
	  $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_SHIFT_SDC) $(TOP_RESULTS)/5_4_eco_shift.sdc
ifeq ($(TOP_CLOCK_TRUNK),1)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/trunk_balance.tcl) RUN_LOG_NAME_STEM=5_4_eco_trunk
	@grep -h '^trunk balance:' $(TOP_LOGS)/5_4_eco_trunk.log
endif
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath tools/top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_func TOP_ECO_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath tools/top_limits.tcl) RUN_LOG_NAME_STEM=5_4_eco_limits
	@grep -h '^top limits:' $(TOP_LOGS)/5_4_eco_limits.log
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath tools/top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift TOP_ECO_MODE=shift
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report ECO_REPORT_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift_report ECO_REPORT_MODE=shift
	@grep -c 'violation type' $(TOP_REPORTS)/eco_drc.rpt | sed 's/^/router violations after the repair: /' || true
	@echo "func:" && cat $(TOP_REPORTS)/eco_wns.rpt
	@echo "shift:" && cat $(TOP_REPORTS)/eco_shift_wns.rpt
	@touch $@

# Final report, and the GDS with the slice's merged in. The report writes 6_final.odb
# and .def before it extracts, and the extraction refuses a layout with shorts
# (RCX-0577). The GDS is then still written from that database, and the target fails.
top-final: $(TOP_BUILD)/final.done
$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.digest | $(TOP_BUILD)/eco.done
	$(TOP_ORFS) do-6_final.sdc
	@rm -f $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
	@status=0; $(TOP_ORFS) do-6_report || status=$$?; \
	[ -s $(TOP_RESULTS)/6_final.odb ] && [ -s $(TOP_RESULTS)/6_final.def ] || \
	  { echo "top-final: FAIL, the final report wrote no 6_final.odb and .def"; exit 1; }; \
	$(TOP_ORFS) do-gds || exit 1; \
	if [ $$status -ne 0 ]; then \
	  grep -h 'RCX-0577' $(TOP_LOGS)/6_report.log || true; \
	  echo "top-final: FAIL in the final report; the GDS was written from 6_final.odb"; exit 1; \
	fi
	@touch $@

# floorplan and scan check of the placed top
TOP_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CHECK = CHECK_LEVEL=top CHECK_DEF=$(TOP_RESULTS)/3_place.def \
  CHECK_LEFS="$(addprefix $(TOP_PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef) $(SLICE_LEF)" \
  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl

.PHONY: top-check-floorplan top-check-floorplan-fails
top-check-floorplan: $(TOP_BUILD)/place.done
	CHECK_CONFIG=$(TOP_CONFIG) $(TOP_CHECK)

# The spoiled settings let signals onto M8, so the check must fail on layers.
top-check-floorplan-fails: $(TOP_BUILD)/place.done
	@if CHECK_CONFIG=tests/cases/top_spoiled_layers.mk $(TOP_CHECK) > $(TOP_BUILD)/check_spoiled.log 2>&1; then \
	  echo "check_floorplan passed spoiled settings"; exit 1; fi
	@grep -q '^FAIL layers: MAX_ROUTING_LAYER is M8' $(TOP_BUILD)/check_spoiled.log || \
	  { echo "check_floorplan failed for another reason"; cat $(TOP_BUILD)/check_spoiled.log; exit 1; }
	@grep '^FAIL' $(TOP_BUILD)/check_spoiled.log
	@echo "check_floorplan rejects the spoiled settings, as expected"

# global route of the placed top, ahead of the clock tree
TOP_SETTING = $(shell sed -n 's/^export $(1) *?\?= *//p' $(TOP_CONFIG))
.PHONY: top-early-route
top-early-route: $(TOP_BUILD)/place.done
	@mkdir -p $(TOP_BUILD)/early_route
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb ROUTE_REPORTS=$(TOP_BUILD)/early_route \
	  MIN_ROUTING_LAYER=$(call TOP_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call TOP_SETTING,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call TOP_SETTING,MIN_CLK_ROUTING_LAYER) TOP_UPPER_ADJUSTMENT=$(call TOP_SETTING,TOP_UPPER_ADJUSTMENT) \
	  laypnr -threads 4 -exit flow/top/early_route.tcl > $(TOP_BUILD)/early_route/early_route.log 2>&1
	@grep -E 'GRT-0(096|101|103)|Total|overflow' $(TOP_BUILD)/early_route/early_route.log | tail -20
