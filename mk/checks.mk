# Target checks after sign-off

include tools/tools.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
CHECK_THREADS ?= 1
CHECK_CORNERS = SS FF
FLAT_CORNERS = SS TT FF
FLAT_MODES = func scan
CHECKS_DIR = $(BUILD)/checks
PORT_TIMING_CHECKS = $(addprefix checks-port-,$(CHECK_CORNERS))
FLAT_CORNER_CHECKS = $(addprefix checks-flat-,$(FLAT_CORNERS))
FLAT_CHECKS = $(foreach mode,$(FLAT_MODES),$(addprefix checks-flat-$(mode)-,$(FLAT_CORNERS)))
VIEW_CORNERS = $(FLAT_CORNERS)
VIEW_CHECKS = $(addprefix checks-view-,$(VIEW_CORNERS))

.PHONY: checks checks-port checks-top checks-view checks-port-area checks-top-area checks-placed-top \
  checks-spares-port checks-spares-top checks-spares-fail \
  $(PORT_TIMING_CHECKS) $(FLAT_CORNER_CHECKS) $(FLAT_CHECKS) $(VIEW_CHECKS)

# Inputs, by default the sign-off outputs of each level
PORT_SIGNOFF_DIR ?= $(BUILD)/signoff/cnla_port
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/cnla_top
CHECK_PORT_LAYOUT ?= $(PORT_SIGNOFF_DIR)/layout/final.def
CHECK_PORT_NETLIST ?= $(PORT_SIGNOFF_DIR)/layout/final.v
CHECK_PORT_SPEF_DIR ?= $(PORT_SIGNOFF_DIR)/parasitics
CHECK_TOP_LAYOUT ?= $(TOP_SIGNOFF_DIR)/layout/final.def
CHECK_TOP_NETLIST ?= $(TOP_SIGNOFF_DIR)/layout/final.v
CHECK_TOP_SPEF_DIR ?= $(TOP_SIGNOFF_DIR)/parasitics
CHECK_PORT_VIEW_DIR ?= $(BUILD)/cnla_port

# Run one check script, show its verdicts and progress, and pass only on its
# own count of no failures
# $(1): log name under CHECKS_DIR, $(2): count name, $(3): command
define run_check
	@mkdir -p $(dir $(CHECKS_DIR)/$(1))
	@echo "checks: $(1), log in $(CHECKS_DIR)/$(1).log"
	@set -o pipefail; $(3) 2>&1 | tee $(CHECKS_DIR)/$(1).log | grep --line-buffered -E '^(PASS|FAIL|[A-Za-z_ ]+): '
	@grep -qE '^$(2): [0-9]+ passed, 0 failed$$' $(CHECKS_DIR)/$(1).log \
	  || { echo "checks: $(1) gave no clean count"; exit 1; }
endef

checks: checks-port checks-top checks-view checks-spares-port checks-spares-top
	@echo "checks: every target check passed"

checks-port: checks-port-area $(PORT_TIMING_CHECKS)
checks-top: checks-top-area $(FLAT_CHECKS)
checks-view: $(VIEW_CHECKS)

# Run the router's shell on one thread for the area checks
checks-port-area checks-top-area checks-placed-top: THREADS = $(CHECK_THREADS)

# Utilisation and SLVT share of each level
checks-port-area:
	$(call run_check,cnla_port/area,cnla_port,CHECK_LEVEL=cnla_port CHECK_LAYOUT=$(CHECK_PORT_LAYOUT) \
	  BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) CHECK_DIR=$(CHECKS_DIR)/cnla_port $(PNR) -exit scripts/level_targets.tcl)

# The whole design's SLVT share takes the partition's counts
checks-top-area: checks-port-area
	$(call run_check,cnla_top/area,cnla_top,CHECK_LEVEL=cnla_top CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) \
	  BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) CHECK_DIR=$(CHECKS_DIR)/cnla_top PORT_CELLS=$(CHECKS_DIR)/cnla_port/cells.txt $(PNR) -exit scripts/level_targets.tcl)

# Partition clock trees and pointer buses, one corner a session
$(PORT_TIMING_CHECKS): checks-port-%:
	$(call run_check,cnla_port/$*,port,CHECK_CORNER=$* FLOW_HOME=$(FLOW_HOME) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
	  PORT_SPEF=$(CHECK_PORT_SPEF_DIR)/$*.spef CHECK_DIR=$(CHECKS_DIR)/cnla_port \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/port_timing.tcl)

# Both levels flat, one corner and mode a session, such as checks-flat-scan-TT
# checks-flat-SS runs both modes at SS.
$(FLAT_CORNER_CHECKS): checks-flat-%: $(foreach mode,$(FLAT_MODES),checks-flat-$(mode)-%)

$(FLAT_CHECKS): checks-flat-%:
	$(call run_check,flat/$(subst -,_,$*),flat,CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$(word 2,$(subst -, ,$*)).spef PORT_SPEF=$(CHECK_PORT_SPEF_DIR)/$(word 2,$(subst -, ,$*)).spef \
	  CHECK_DIR=$(CHECKS_DIR)/flat $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl)

# The partition's view against flat timing at each partition pin, one corner
# a target: a flat session writes the pins' figures, and a session of the top
# with the view compares its own with them
$(VIEW_CHECKS): checks-view-%:
	$(call run_check,view/$*_flat,view_flat,CHECK_CORNER=$* VIEW_SIDE=flat FLOW_HOME=$(FLOW_HOME) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$*.spef PORT_SPEF=$(CHECK_PORT_SPEF_DIR)/$*.spef \
	  CHECK_DIR=$(CHECKS_DIR)/view $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/view_timing.tcl)
	$(call run_check,view/$*,view,CHECK_CORNER=$* VIEW_SIDE=view FLOW_HOME=$(FLOW_HOME) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$*.spef PORT_VIEW=$(CHECK_PORT_VIEW_DIR)/cnla_port_$*.lib \
	  CHECK_DIR=$(CHECKS_DIR)/view $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/view_timing.tcl)

# Write the placed top's netlist and estimated parasitics, to try the flat
# check before the top is routed:
# make checks-flat-SS CHECK_TOP_NETLIST=build/checks/placed_top/cnla_top.v CHECK_TOP_SPEF_DIR=build/checks/placed_top
PLACED_TOP_DB ?= $(BUILD)/cnla_top/3_place.odb

checks-placed-top:
	@mkdir -p $(CHECKS_DIR)/placed_top
	@CHECK_DB=$(PLACED_TOP_DB) CHECK_DIR=$(CHECKS_DIR)/placed_top FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) -exit scripts/estimate_top.tcl > $(CHECKS_DIR)/placed_top/estimate.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/placed_top/estimate.log; exit 1; }
	@grep -E '^[A-Za-z]+: ' $(CHECKS_DIR)/placed_top/estimate.log

# Spare islands of each level against the place stage's list, with the
# specification's island count and farthest row point from an island
SPARES_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARES_CELL_LEFS = $(foreach flavour,R L SL,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARES_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*))
SPARES_KIT = $(addprefix --lef ,$(SPARES_CELL_LEFS)) $(addprefix --liberty ,$(SPARES_LIBERTY))
SPARES_PORT_DEF ?= $(BUILD)/cnla_port/6_final.def
SPARES_PORT_NETLIST ?= $(BUILD)/cnla_port/6_final.v
SPARES_PORT_LIST ?= $(BUILD)/cnla_port/reports/3_spares.tsv
SPARES_PORT_USED ?=
SPARES_PORT_ISLANDS = 8
SPARES_PORT_BOUND = 20
SPARES_PORT_MAC_STRIP = 5.4
SPARES_TOP_DEF ?= $(BUILD)/cnla_top/6_final.def
SPARES_TOP_NETLIST ?= $(BUILD)/cnla_top/6_final.v
SPARES_TOP_LIST ?= $(BUILD)/cnla_top/reports/3_spares.tsv
SPARES_TOP_ISLANDS = 45
SPARES_TOP_BOUND = 30
SPARES_TOP_HALO = 1.0
SPARES_TOP_LEFS = $(SPARES_LEF_DIR)/fakeram_256x128.lef $(SPARES_LEF_DIR)/fakeram_256x64.lef $(BUILD)/cnla_port/cnla_port.lef

# An empty netlist variable has the connections read from the DEF's nets
checks-spares-port:
	$(call run_check,cnla_port/spares,spares,python3 scripts/check_spares.py --level cnla_port \
	  --def $(SPARES_PORT_DEF) $(if $(SPARES_PORT_NETLIST),--netlist $(SPARES_PORT_NETLIST)) --spares $(SPARES_PORT_LIST) \
	  $(if $(SPARES_PORT_USED),--used $(SPARES_PORT_USED)) \
	  --islands $(SPARES_PORT_ISLANDS) --bound $(SPARES_PORT_BOUND) --mac-strip $(SPARES_PORT_MAC_STRIP) $(SPARES_KIT))

checks-spares-top:
	$(call run_check,cnla_top/spares,spares,python3 scripts/check_spares.py --level cnla_top \
	  --def $(SPARES_TOP_DEF) $(if $(SPARES_TOP_NETLIST),--netlist $(SPARES_TOP_NETLIST)) --spares $(SPARES_TOP_LIST) \
	  --islands $(SPARES_TOP_ISLANDS) --bound $(SPARES_TOP_BOUND) --halo $(SPARES_TOP_HALO) \
	  $(SPARES_KIT) $(addprefix --lef ,$(SPARES_TOP_LEFS)))

# Require the spare check to fail on changed copies of the partition's final
# DEF, netlist and spare list, one fault a copy, and to pass on the files as built
checks-spares-fail:
	$(call run_check,spares_fail/cases,spares_fail,python3 tests/checks/spares_fail.py --level cnla_port \
	  --def $(SPARES_PORT_DEF) --netlist $(SPARES_PORT_NETLIST) --spares $(SPARES_PORT_LIST) \
	  --islands $(SPARES_PORT_ISLANDS) --bound $(SPARES_PORT_BOUND) --out $(CHECKS_DIR)/spares_fail \
	  --mac-strip $(SPARES_PORT_MAC_STRIP) $(SPARES_KIT))
