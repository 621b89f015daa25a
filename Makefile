# CNLA build

.DEFAULT_GOAL := help
SHELL := /bin/bash

BUILD ?= build
THREADS ?= 4
export TMPDIR ?= /tmp

include tools/tools.mk
include mk/synth.mk
include mk/flow.mk
-include mk/backend.mk
include mk/sim.mk
include mk/drop_stall.mk
include mk/model.mk
include mk/port_unit.mk
include mk/top_unit.mk
include mk/scan_sim.mk
include mk/handoff.mk
include mk/checks.mk
include mk/growth.mk
include mk/power.mk
include mk/decap.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: help test ci-bench ci-early ci-summary signoff

help:
	@echo "make test      landing checks: bench, unit benches, partition through placement,"
	@echo "               equivalence, early sign-off of both levels, floorplan checks"
	@echo "make sim       the top-level testbench, every run"
	@echo "make model     the protocol models (needs rumur)"
	@echo "make scan-sim  a scan shift through every chain of both levels' netlists"
	@echo "make views     the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make checks    the project's own target checks on both levels' sign-off outputs, flat timing included"
	@echo "make signoff   both levels from a clean checkout to GDS, sign-off of every configuration,"
	@echo "               then every project check"

# Landing checks. The bench's sign-off runs beside the other checks, which keep
# their order and take THREADS cores, so that test needs SIGNOFF_JOBS + THREADS.
CI_CHECKS = unit-port unit-top sim-drop-stall ci-flow equiv-placed-port ci-early ci-check check-top

test: tools-check
	@$(MAKE) --no-print-directory ci-bench & bench=$$!; \
	  $(MAKE) --no-print-directory SIGNOFF_JOBS=$(THREADS) $(CI_CHECKS); checks=$$?; \
	  wait $$bench; bench_status=$$?; \
	  [ $$bench_status -eq 0 ] || echo "test: the bench's sign-off failed"; \
	  [ $$checks -eq 0 ] || echo "test: a check beside the bench failed"; \
	  [ $$bench_status -eq 0 ] && [ $$checks -eq 0 ]
	@echo "test: every landing check passed"

# Run the bench through sign-off on the RTL
ci-bench:
	$(SIGNOFF) run signoff/cnla_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/cnla_top.bench -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/cnla_port.toml --only lock,design --out $(BUILD)/signoff/cnla_port.design -j $(SIGNOFF_JOBS)

# Judge each level's constraints on its placed database
ci-early: views-port $(PORT_DIR)/3_place.def $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/cnla_port.toml --early $(PORT_DIR)/3_place.def --out $(BUILD)/signoff/cnla_port.early -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/cnla_top.toml --early $(TOP_DIR)/3_place.def --out $(BUILD)/signoff/cnla_top.early -j $(SIGNOFF_JOBS)

# Build every level to GDS, check the committed bump feed points against the
# final mesh, run sign-off on every configuration, then the project's own
# checks, the top's equivalence proof against the RTL, the hand-off views, the
# scan shift, the four-state runs, the long-stall run and the long scrub runs.
# SIGNOFF_RUN_ARGS passes options of the sign-off runs, such as --release.
SIGNOFF_RUN_ARGS ?=
SIGNOFF_CONFIGS = signoff/cnla_port.toml signoff/cnla_top.toml signoff/cnla_top_ir.toml

signoff: gds-port views-port gds-top
	python3 scripts/bump_sources.py $(TOP_DIR)/final.def $(BUILD)/cnla_top/bumps.toml
	cmp $(BUILD)/cnla_top/bumps.toml signoff/cnla_top.bumps.toml \
	  || { echo "signoff: the mesh moved, run make bumps and commit signoff/cnla_top.bumps.toml"; exit 1; }
	@status=0; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_ARGS) || status=1; \
	  done; \
	  $(MAKE) -k equiv-top checks scan-sim sim-4state sim-drop-stall views sim-scrub || status=1; \
	  [ $$status -eq 0 ] && echo "signoff: every configuration and every project check passed" \
	    || echo "signoff: a sign-off run or a project check failed"; \
	  exit $$status

# Write the bump feed points of the final top into the sign-off configuration
.PHONY: bumps
bumps: gds-top
	python3 scripts/bump_sources.py $(TOP_DIR)/final.def signoff/cnla_top.bumps.toml

# Scale the routed top's picture down for the README
IMAGE_CONVERT ?= /usr/bin/convert

.PHONY: pictures
pictures: $(TOP_DIR)/6_final.png
	$(IMAGE_CONVERT) $(TOP_DIR)/6_final.png -resize 640x640 -colors 64 -strip doc/pictures/cnla_top_routed.png
