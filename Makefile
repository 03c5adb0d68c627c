# Sabalpalm-STB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# threads for every tool run
TOOL_THREADS ?= 4
SIGNOFF_CORES ?= 4

include tools/slice.mk
include tools/top.mk
include tools/equiv.mk
include scripts/checks.mk
include tools/handoff.mk

.PHONY: slice-check-floorplan route-check top-route-check route-check-fault help lock function \
        mutants model model-faults docs layout early check-floorplan ci ci-layout signoff

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make function    sign-off's design, bench, coverage and mutant checks at both levels"
	@echo "make layout      both levels synthesized, placed, routed and the top repaired after routing"
	@echo "make early       sign-off's early checks on the placed levels"
	@echo "make signoff     both levels to GDS, the whole sign-off of each and flat timing (outside CI)"
	@echo "make flat-timing flat timing of the top with its four slices, every mode and corner"
	@echo "make top-picture  the README's picture of the routed top"
	@echo "make handoff     the block's hand-off views in build/handoff, from both final layouts"
	@echo "make model       the protocol models (outside CI)"
	@echo "make docs        the documents, read by docutils"

# locked limits
lock:
	signoff lock

# design, bench, coverage and mutants at both levels
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
function:
	signoff run signoff/stb_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/top-function
	signoff run signoff/stb_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/slice-function

# mutants at both levels
mutants:
	signoff run signoff/stb_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/ci/top-mutants
	signoff run signoff/stb_slice.toml --only mutants -j $(SIGNOFF_CORES) --out build/ci/slice-mutants

# protocol models
model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

# documents
docs:
	@for file in README.md doc/*.rst; do \
	  case $$file in *.rst) rst2html --halt=warning $$file > /dev/null || exit 1; echo "docs: $$file read";; esac; \
	done

# both levels routed, the top on the routed slice's views and repaired after routing
layout: slice-route slice-abstract top-eco

# router violations and slack of each routed level, unless listed in signoff/pending
route-check: slice-route
	python3 scripts/check_stage.py slice $(SLICE_LOGS)/5_report.log $(SLICE_REPORTS)/5_route_drc.rpt signoff/pending

top-route-check: top-eco
	python3 scripts/check_stage.py top $(TOP_REPORTS)/eco_wns.rpt $(TOP_REPORTS)/eco_drc.rpt signoff/pending \
	  --shift $(TOP_REPORTS)/eco_shift_wns.rpt

# The check must fail on a slice report with negative slack, and on a top shift
# report with negative hold or with no slack lines at all.
route-check-fault: slice-route top-eco
	@if python3 scripts/check_stage.py slice tests/cases/stage_report_negative_slack.log $(SLICE_REPORTS)/5_route_drc.rpt signoff/pending; then \
	  echo "route-check-fault: FAIL, negative slack passed"; exit 1; \
	else echo "route-check-fault: PASS, the bad report fails as it must"; fi
	@for case in tests/cases/stage_report_shift_negative_hold.rpt:'^stage check: flow_top_shift_hold = -[0-9.]+ FAIL$$' \
	    /dev/null:'^stage check: FAIL /dev/null holds 0 setup and 0 hold slack lines'; do \
	  IFS=: read -r report pattern <<< "$$case"; \
	  status=0; output=$$(python3 scripts/check_stage.py top $(TOP_REPORTS)/eco_wns.rpt $(TOP_REPORTS)/eco_drc.rpt \
	    signoff/pending --shift $$report) || status=$$?; \
	  echo "$$output" | grep 'shift' | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] || ! grep -qE "$$pattern" <<< "$$output"; then \
	    echo "route-check-fault: FAIL, the top shift report $$report was not caught (exit $$status)"; exit 1; \
	  fi; echo "route-check-fault: PASS, the bad top shift report $$report fails as it must"; \
	done

# floorplan and scan targets of the placed slice
SLICE_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
slice-check-floorplan: slice-place
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE_RESULTS)/3_place.def CHECK_CONFIG=flow/slice/config.mk \
	  CHECK_LEFS="$(addprefix $(SLICE_PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_32x46.lef)" \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl

# constraints and taps on the placed levels
early: layout slice-macro-lib
	signoff run signoff/stb_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out build/ci/slice-early
	signoff run signoff/stb_top.toml --early $(TOP_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out build/ci/top-early

# The function checks take about 25 minutes and share nothing with the layout, so
# they run beside it and are judged at the end.
ci: lock docs
	@mkdir -p build/ci
	@( $(MAKE) --no-print-directory function > build/ci/function.log 2>&1; echo $$? > build/ci/function.status ) & \
	status=0; $(MAKE) --no-print-directory ci-layout || status=$$?; wait; \
	echo "ci: function checks, log in build/ci/function.log"; grep -E '^(PASS|FAIL|SIGNOFF)' build/ci/function.log; \
	[ "$$(cat build/ci/function.status)" = 0 ] || { echo "ci: FAIL in the function checks"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "ci: FAIL in the layout checks"; exit 1; }
	@echo "ci: done"

ci-layout: layout route-check route-check-fault top-route-check slice-check-floorplan top-check-floorplan \
  top-check-floorplan-fails early slice-equiv top-equiv equiv-fault four-state four-state-fault scan-shift \
  scan-shift-fault slice-check-vt-layers top-check-vt-layers check-vt-layers-fault top-check-m7-tracks \
  check-m7-tracks-fault slice-check-clock top-check-clock check-clock-fault flat-timing-fault

# Everything from a clean checkout to GDS at both levels, the whole sign-off of each,
# one after the other, flat timing and the project's own checks of what the sign-off
# does not measure. Each part runs even when one before it failed; the target fails
# at the end, naming every part that failed. Its failures are the next work.
OWN_CHECKS = route-check top-route-check slice-check-floorplan top-check-floorplan slice-check-vt-layers \
  top-check-vt-layers top-check-m7-tracks slice-check-clock top-check-clock slice-equiv top-equiv four-state \
  scan-shift flat-timing

signoff: slice-final slice-abstract top-final
	@mkdir -p build/signoff; failed=""; \
	signoff run signoff/stb_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/stb_slice || failed="$$failed sign-off:stb_slice"; \
	signoff run signoff/stb_top.toml -j $(SIGNOFF_CORES) --out build/signoff/stb_top || failed="$$failed sign-off:stb_top"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every level signed off, every own check passed"
