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

.PHONY: slice-check-floorplan route-check route-check-fault help lock function mutants model model-faults docs layout early check-floorplan ci signoff

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make function    sign-off's design and bench checks at both levels"
	@echo "make layout      both levels synthesized and placed"
	@echo "make early       sign-off's early checks on the placed levels"
	@echo "make model       the protocol models (outside CI)"
	@echo "make docs        the documents, read by docutils"

# locked limits
lock:
	signoff lock

# design and bench at both levels
function:
	signoff run signoff/stb_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/top-function
	signoff run signoff/stb_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/slice-function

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

# the slice routed, the top placed on the routed slice's views
layout: slice-route slice-abstract top-place

# router violations and slack of the routed slice, unless listed in signoff/pending
route-check: slice-route
	python3 scripts/check_stage.py slice $(SLICE_LOGS)/5_report.log $(SLICE_REPORTS)/5_route_drc.rpt signoff/pending

# the check must fail on a report with negative slack
route-check-fault:
	@if python3 scripts/check_stage.py slice tests/cases/stage_report_negative_slack.log $(SLICE_REPORTS)/5_route_drc.rpt signoff/pending; then \
	  echo "route-check-fault: FAIL, negative slack passed"; exit 1; \
	else echo "route-check-fault: PASS, the bad report fails as it must"; fi

# floorplan and scan targets of the placed slice
SLICE_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
slice-check-floorplan: slice-place
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE_RESULTS)/3_place.def CHECK_CONFIG=flow/slice/config.mk \
	  CHECK_LEFS="$(addprefix $(SLICE_PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_32x46.lef)" \
	  openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl

# constraints and taps on the placed levels
early: layout
	signoff run signoff/stb_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out build/ci/slice-early
	signoff run signoff/stb_top.toml --early $(TOP_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out build/ci/top-early

ci: lock docs function layout route-check route-check-fault slice-check-floorplan top-check-floorplan top-check-floorplan-fails early slice-equiv top-equiv equiv-fault four-state four-state-fault scan-shift scan-shift-fault
	@echo "ci: done"
