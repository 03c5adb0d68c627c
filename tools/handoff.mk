# Hand-off views of the block

# It reads the kit and timing settings of scripts/checks.mk, and runs its sessions in laypnr.
ifeq ($(origin layout_script),undefined)
include tools/flat.mk
endif

HANDOFF          ?= build/handoff
HANDOFF_TOP      ?= build/top/results/asap7/stb_top/base/6_final
HANDOFF_SLICE    ?= build/slice/results/asap7/stb_slice/base/6_final
HANDOFF_ABSTRACT ?= build/slice/abstract
HANDOFF_LOGS      = $(HANDOFF)/logs
HANDOFF_TIMEOUT  ?= 3600

HANDOFF_SDC    := $(foreach level,top slice,$(foreach mode,func shift,constraints/stb_$(level)_$(mode).sdc))
HANDOFF_COPIES := $(addprefix $(HANDOFF_ABSTRACT)/,stb_slice.lef stb_slice_slow.lib stb_slice_fast.lib)
HANDOFF_INPUTS  = $(HANDOFF_TOP).odb $(HANDOFF_TOP).gds $(HANDOFF_SLICE).odb $(HANDOFF_COPIES) $(HANDOFF_SDC)
HANDOFF_VIEWS  := stb_top.gds stb_top.lef stb_slice.lef stb_top_slow.lib stb_top_fast.lib stb_slice_slow.lib \
                  stb_slice_fast.lib stb_top.v stb_slice.v stb_top.spef stb_slice.spef $(notdir $(HANDOFF_SDC))

# Run one laypnr session with a time-out and keep its log: $(1) label, $(2) script, $(3) log.
handoff_session = echo "handoff: $(1), log in $(3)"; \
  status=0; timeout $(HANDOFF_TIMEOUT) $(call layout_script,$(2)) > $(3) 2>&1 || status=$$?; \
  grep -E '^(block views|write_layout_views): |$(layout_errors)' $(3) || true; \
  [ $$status -ne 124 ] || { echo "handoff: FAIL, $(1) timed out after $(HANDOFF_TIMEOUT) s"; exit 1; }; \
  [ $$status -eq 0 ] || { echo "handoff: FAIL in $(1) (exit $$status)"; exit 1; }

# Timing model of the top at one corner: $(1) corner.
handoff_liberty = export VIEW_DB=$(HANDOFF_TOP).odb VIEW_BLOCK=stb_top VIEW_KIND=$(1) VIEW_OUT=$(HANDOFF)/stb_top_$(1).lib \
  VIEW_LIBS="$(LIBERTY_$(1)) $(HANDOFF_ABSTRACT)/stb_slice_$(1).lib" VIEW_SDC=$(HANDOFF_LOGS)/stb_top_views.sdc \
  VIEW_PARASITICS=$(call stage_parasitics,$(notdir $(HANDOFF_TOP))) VIEW_RULES=$(KIT_RULES) \
  VIEW_WIRE_RC=$(KIT)/setRC.tcl PLATFORM_DIR=$(KIT); \
  $(call handoff_session,top $(1) Liberty,scripts/write_block_views.tcl,$(HANDOFF_LOGS)/stb_top_$(1).log)

# Netlist and parasitics of one level: $(1) level, $(2) database, $(3) libraries, $(4) wire values.
handoff_netlist = export LAYOUT_DB=$(2).odb LAYOUT_NETLIST=$(HANDOFF)/stb_$(1).v LAYOUT_SPEF=$(HANDOFF)/stb_$(1).spef \
  LAYOUT_PARASITICS=$(call stage_parasitics,$(notdir $(2))) LAYOUT_LIBS="$(3)" LAYOUT_RULES=$(KIT_RULES) \
  LAYOUT_WIRE_RC=$(4) PLATFORM_DIR=$(KIT); \
  $(call handoff_session,$(1) netlist and SPEF,scripts/write_layout_views.tcl,$(HANDOFF_LOGS)/stb_$(1)_netlist.log)

.PHONY: handoff handoff-views

handoff: slice-final slice-abstract top-final
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@missing=0; for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: FAIL, $$input is missing"; missing=1; }; done; \
	[ $$missing -eq 0 ] || { echo "handoff: make top-final and slice-final build the missing inputs"; exit 1; }
	@echo "handoff: top $(HANDOFF_TOP).odb, slice $(HANDOFF_SLICE).odb, views to $(HANDOFF)"
	@mkdir -p $(HANDOFF_LOGS) && rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) MANIFEST.txt)

# constraints without port drivers for the timing models
	@grep -v set_driving_cell constraints/stb_top_func.sdc > $(HANDOFF_LOGS)/stb_top_views.sdc
	@! grep -q set_driving_cell $(HANDOFF_LOGS)/stb_top_views.sdc || \
	  { echo "handoff: FAIL, set_driving_cell left in $(HANDOFF_LOGS)/stb_top_views.sdc"; exit 1; }

# top abstract, then one session for each corner
	@export VIEW_DB=$(HANDOFF_TOP).odb VIEW_BLOCK=stb_top VIEW_KIND=lef VIEW_OUT=$(HANDOFF)/stb_top.lef; \
	  $(call handoff_session,top LEF,scripts/write_block_views.tcl,$(HANDOFF_LOGS)/stb_top_lef.log)
	@$(call handoff_liberty,slow)
	@$(call handoff_liberty,fast)

# netlists and parasitics of both levels
	@$(call handoff_netlist,top,$(HANDOFF_TOP),$(LIBERTY_slow) $(HANDOFF_ABSTRACT)/stb_slice_slow.lib,$(KIT)/setRC.tcl)
	@$(call handoff_netlist,slice,$(HANDOFF_SLICE),$(LIBERTY_slow),flow/slice/wire_rc.tcl)

# layout, slice views and constraints as built
	@cp $(HANDOFF_TOP).gds $(HANDOFF)/stb_top.gds
	@cp $(HANDOFF_COPIES) $(HANDOFF_SDC) $(HANDOFF)/

# manifest
	@cd $(HANDOFF) && rm -f MANIFEST.txt.new && for view in $(HANDOFF_VIEWS); do \
	  [ -s $$view ] || { echo "handoff: FAIL, $$view is missing or empty"; exit 1; }; \
	  printf '%-22s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1) >> MANIFEST.txt.new; \
	done && mv MANIFEST.txt.new MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"
