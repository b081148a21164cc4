# Irenal-FLE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_LEVELS := fle_slice fle_top

# Installed kit and flow platform
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
include tb/bench.mk
include tests/model/model.mk
include tools/equivalence.mk
include scripts/scan/scan.mk
include scripts/four_state/four_state.mk
include scripts/flat_timing/flat_timing.mk
include scripts/power/power.mk
include scripts/ir_top/ir_top.mk

SIGNOFF_JOBS ?= 4

.PHONY: help test flow check-floorplan flow-gate signoff doc-images

help:
	@echo "make test             the CI checks (scripts/ci.sh)"
	@echo "make tb-run           every testbench run"
	@echo "make model-tests      reference model tests"
	@echo "make flow             both levels to GDS, with the slice views"
	@echo "make handoff          views of both levels for chip integration, with their checks"
	@echo "make check-floorplan  the top's layout (FLOORPLAN_DEF, final by default) against the floorplan and scan targets"
	@echo "make equivalence      last layout netlists against the RTL"
	@echo "make scan-shift       shift through every scan chain of both final netlists"
	@echo "make four-state       no control output unknown after reset, both final netlists"
	@echo "make flat-timing      both levels timed flat, both modes at SS and FF"
	@echo "make ir-maps          pictures of the sign-off's static drop, both levels"
	@echo "make ir-top           the top's static drop with the slices' own current spread"
	@echo "make power-ratio      idle against full-load standard-cell power, final netlists"
	@echo "make vt-share         SLVT share of the final netlists"
	@echo "make layout-figures   utilization, keep-outs, clock skew and insertion delay"
	@echo "make -j2 signoff      the sign-off command on both levels, the slice beside the top's flow, then the own checks"

test:
	scripts/ci.sh

# Both levels to GDS
flow: fle_slice-gds fle_slice-views fle_slice-image fle_top-eco fle_top-gds fle_top-image fle_top-bumps

flow-gate: flow
	python3 scripts/flow_gate.py

# Check the final top unless FLOORPLAN_DEF names another layout, which must
# already be built (CI passes build/fle_top/5_placed.def)
FLOORPLAN_DEF ?= build/fle_top/final.def

ifeq ($(FLOORPLAN_DEF),build/fle_top/final.def)
check-floorplan: flow
endif
check-floorplan:
	scripts/check_floorplan.sh $(FLOORPLAN_DEF)

# Sign-off
# Run the top's sign-off after the slice's, because the top reads the slice's
# verdict. The project's own checks run last because flat timing, the top's
# drop and the power ratio read the sign-off's parasitics and power tables.
# Every step runs even after an earlier one fails.
OWN_CHECKS = flow-gate check-floorplan equivalence scan-shift four-state flat-timing ir-top power-ratio vt-share
SLICE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_RECORD ?= --record

build/signoff/fle_slice.status: fle_slice-gds fle_slice-views
	@mkdir -p build/signoff
	signoff run signoff/fle_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_RECORD); echo $$? > $@

build/signoff/fle_top.status: build/signoff/fle_slice.status flow
	signoff run signoff/fle_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); echo $$? > $@

signoff: build/signoff/fle_top.status
	@failed=""; \
	for level in $(FLOW_LEVELS); do \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: no step failed (a level whose verdict is SIGNOFF OPEN is not signed off)"

# Scale the flow's pictures for the README
doc-images: flow
	convert build/fle_top/fle_top_layout.png -resize 900x doc/images/fle_top_layout.png
	convert build/fle_slice/fle_slice_layout.png -resize 500x doc/images/fle_slice_layout.png
