# Slice synthesis and layout

# tools
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
TOOL_THREADS ?= 4

# Run a stage unless the content of its inputs and its commands are as at its last run.
# The checkout's own path is taken out of the commands before they are hashed, so a
# stage made in one checkout counts as made in another of the same content.
# $(1) stamp file, $(2) input files, $(3) commands
ifeq ($(origin run_stage),undefined)
stage_hash = { cat $(1) && printf '%s' '$(subst ','\'',$(subst $(CURDIR),<checkout>,$(2)))'; } | sha256sum | cut -d' ' -f1
define run_stage
	@mkdir -p $(dir $(1))
	@for input in $(2); do test -f $$input || { echo "$(notdir $(1)): $$input is missing"; exit 1; }; done
	@hash=$$($(call stage_hash,$(2),$(3))) && \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, skipped"; \
	else \
	  rm -f $(1) && echo "$(notdir $(1)): running" && \
	  ( $(3) ) && echo $$hash > $(1) && echo "$(notdir $(1)): done"; \
	fi
endef
endif

# slice sources and results
SLICE_BUILD   ?= $(abspath build/slice)
SLICE_STAMPS   = $(SLICE_BUILD)/stamps
SLICE_VARIANT ?= base
SLICE_RTL     ?= rtl/common/stb_pkg.sv rtl/common/stb_clock_gate.sv rtl/common/stb_sync.sv \
                 rtl/common/stb_sram_32x46.sv $(filter-out rtl/slice/stb_slice.sv,$(wildcard rtl/slice/*.sv)) \
                 rtl/slice/stb_slice.sv
SLICE_SDC      = $(abspath constraints/stb_slice_func.sdc)
SLICE_FLOW     = $(abspath flow/slice)
SLICE_SYNTH    = $(SLICE_BUILD)/synth
SLICE_RESULTS  = $(SLICE_BUILD)/results/asap7/stb_slice/$(SLICE_VARIANT)
SLICE_LOGS     = $(SLICE_BUILD)/logs/asap7/stb_slice/$(SLICE_VARIANT)
SLICE_REPORTS  = $(SLICE_BUILD)/reports/asap7/stb_slice/$(SLICE_VARIANT)
SLICE_ABSTRACT = $(SLICE_BUILD)/abstract

# The platform overwrites DONT_USE_CELLS, so the flow takes it from the command line.
# DFFHQx4 has no scan twin, and RVT serves only the clock gate of the RTL.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *_ASAP7_75t_R

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_BUILD) FLOW_VARIANT=$(SLICE_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  SLICE_NETLIST=$(SLICE_SYNTH)/stb_slice.v SLICE_SDC=$(SLICE_SDC)

SLICE_FLOORPLAN_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk wire_rc.tcl floorplan.tcl scan_swap.tcl \
                        macro_place.tcl tapcell.tcl pdn.tcl pins.tcl)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-macro-lib slice-abstract \
        slice-picture slice-run

# synthesis
slice-synth:
	$(call run_stage,$(SLICE_STAMPS)/slice-synth,$(SLICE_RTL) tools/synth_slice.tcl $(SLICE_SDC),\
	  mkdir -p $(SLICE_SYNTH) && \
	  $(GATESYN) tools/synth_slice.tcl $(SLICE_SYNTH) $(SLICE_SDC) $(SLICE_RTL) > $(SLICE_SYNTH)/synth.log 2>&1 && \
	  grep FLOW-040 $(SLICE_SYNTH)/synth.log)

# floorplan, macros, taps, grid, pins and the scan flop swap
slice-floorplan: slice-synth
	$(call run_stage,$(SLICE_STAMPS)/slice-floorplan,$(SLICE_SYNTH)/stb_slice.v $(SLICE_SDC) $(SLICE_FLOORPLAN_HOOKS),\
	  mkdir -p $(SLICE_RESULTS) && \
	  cp $(SLICE_SYNTH)/stb_slice.v $(SLICE_RESULTS)/1_2_yosys.v && \
	  cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc && \
	  $(SLICE_ORFS) do-1_synth do-floorplan && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/report.tcl RUN_LOG_NAME_STEM=2_report SLICE_STAGE=2_floorplan)

# placement with the chains stitched, then the DEF and timing of the placed slice
slice-place: slice-floorplan
	$(call run_stage,$(SLICE_STAMPS)/slice-place,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc \
	  $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/report.tcl,\
	  $(SLICE_ORFS) do-place && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/report.tcl RUN_LOG_NAME_STEM=3_report SLICE_STAGE=3_place)

# clock tree, with the arrays hung on the register tree and repair after it
slice-cts: slice-place
	$(call run_stage,$(SLICE_STAMPS)/slice-cts,$(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/config.mk \
	  $(SLICE_FLOW)/cts_pre.tcl $(SLICE_FLOW)/cts_post.tcl $(SLICE_FLOW)/report.tcl,\
	  $(SLICE_ORFS) do-cts && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/report.tcl RUN_LOG_NAME_STEM=4_report SLICE_STAGE=4_cts)

# global route
slice-grt: slice-cts
	$(call run_stage,$(SLICE_STAMPS)/slice-grt,$(SLICE_RESULTS)/4_cts.odb $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/report.tcl,\
	  $(SLICE_ORFS) do-5_1_grt && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/report.tcl RUN_LOG_NAME_STEM=5_1_report SLICE_STAGE=5_1_grt)

# detailed route and fill, then timing from extracted parasitics
slice-route: slice-grt
	$(call run_stage,$(SLICE_STAMPS)/slice-route,$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/report.tcl,\
	  $(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/report.tcl RUN_LOG_NAME_STEM=5_report SLICE_STAGE=5_route)

# The stock array Liberty carries placeholder clock energy, about 6.5 mW an array at
# 1.2 GHz. Sign-off reads a copy without power, and adds the 1.2 mW that the plan takes
# for each array.
SLICE_MACRO_LIB = $(SLICE_BUILD)/views/fakeregfile_32x46.lib
$(SLICE_MACRO_LIB): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib $(SLICE_FLOW)/macro_lib.py
	mkdir -p $(dir $@)
	python3 $(SLICE_FLOW)/macro_lib.py $< $@

slice-macro-lib: $(SLICE_MACRO_LIB)

# final database, DEF and netlist with the report on extracted parasitics, then the
# merged GDS, which is streamed from the final DEF
slice-final: slice-route slice-macro-lib
	$(call run_stage,$(SLICE_STAMPS)/slice-final,$(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc \
	  $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/final_post.tcl,\
	  $(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    POST_FINAL_REPORT_TCL=$(SLICE_FLOW)/final_post.tcl && \
	  $(SLICE_ORFS) do-gds && \
	  grep -h "slice 6_final\|worst slack\|tns" $(SLICE_LOGS)/6_report.log)

# DEF, LEF and one Liberty view a corner, each corner in a session of its own, from the
# stage that SLICE_ABSTRACT_SOURCE names (3_place, 4_cts, 5_1_grt or 5_route)
SLICE_ABSTRACT_SOURCE ?= 5_route
slice_stage_target = $(if $(filter 3_place,$(1)),slice-place,$(if $(filter 4_cts,$(1)),slice-cts,$(if $(filter 5_1_grt,$(1)),slice-grt,slice-route)))
slice-abstract: $(call slice_stage_target,$(SLICE_ABSTRACT_SOURCE))
	$(call run_stage,$(SLICE_STAMPS)/slice-abstract,$(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).odb $(SLICE_SDC) $(SLICE_FLOW)/abstract.tcl,\
	  mkdir -p $(SLICE_ABSTRACT) && \
	  grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_ABSTRACT)/stb_slice_views.sdc && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_lef \
	    SLICE_STAGE=$(SLICE_ABSTRACT_SOURCE) SLICE_VIEW=lef SLICE_ABSTRACT=$(SLICE_ABSTRACT) && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow \
	    SLICE_STAGE=$(SLICE_ABSTRACT_SOURCE) SLICE_VIEW=slow SLICE_ABSTRACT=$(SLICE_ABSTRACT) && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast \
	    SLICE_STAGE=$(SLICE_ABSTRACT_SOURCE) SLICE_VIEW=fast SLICE_ABSTRACT=$(SLICE_ABSTRACT) && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    SLICE_STAGE=$(SLICE_ABSTRACT_SOURCE) SLICE_VIEW=typical SLICE_ABSTRACT=$(SLICE_ABSTRACT))

# picture of a saved stage, drawn from its DEF
SLICE_PICTURE_STAGE ?= 3_place
SLICE_PICTURE_WIRES ?= false
slice-picture:
	mkdir -p $(SLICE_REPORTS)
	cd $(SLICE_REPORTS) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_DEF=$(SLICE_RESULTS)/$(SLICE_PICTURE_STAGE).def \
	  SLICE_IMAGE=$(SLICE_REPORTS)/$(SLICE_PICTURE_STAGE).png SLICE_WIRES=$(SLICE_PICTURE_WIRES) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_REPORTS)/$(SLICE_PICTURE_STAGE)_picture.log 2>&1
	@echo "slice picture: $(SLICE_REPORTS)/$(SLICE_PICTURE_STAGE).png"

# a script of your own on the saved results, such as a report
SLICE_SCRIPT ?=
slice-run:
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath $(SLICE_SCRIPT)) RUN_LOG_NAME_STEM=$(notdir $(basename $(SLICE_SCRIPT)))
