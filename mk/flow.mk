# Layout flow

include tools/tools.mk

.PHONY: floorplan-port power-port place-port views-port picture-port check-port flow-port \
  floorplan-top power-top place-top picture-top check-top flow-top ci-flow ci-check flow-always

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PORT_SYNTH_DIR ?= build/synth/cnla_port
TOP_SYNTH_DIR ?= build/synth/cnla_top
PORT_DIR = $(BUILD)/cnla_port
TOP_DIR = $(BUILD)/cnla_top
PORT_NETLIST = $(PORT_SYNTH_DIR)/netlist.v
TOP_NETLIST = $(TOP_SYNTH_DIR)/netlist.v

# Inputs that every stage of a level reads
FLOW_COMMON = $(sort $(wildcard flow/lib/*.tcl)) tools/tools.mk
SDC_COMMON = constraints/derates.tcl constraints/drive_load.tcl /opt/signoff/sdc.tcl
PORT_SDC = constraints/cnla_port.sdc constraints/cnla_port.func.sdc $(SDC_COMMON)
PORT_MODEL_SDC = constraints/cnla_port.model.sdc constraints/cnla_port.func.sdc $(SDC_COMMON)
TOP_SDC = constraints/cnla_top.sdc constraints/cnla_top.func.sdc $(SDC_COMMON)
PORT_SETUP = $(FLOW_COMMON) flow/cnla_port/settings.tcl
TOP_SETUP = $(FLOW_COMMON) flow/cnla_top/settings.tcl
PORT_VIEWS = $(PORT_DIR)/cnla_port.lef $(PORT_DIR)/cnla_port_SS.lib

# Record a hash of a stage's inputs, renewed only when their content changes,
# so that a new date alone does not restart the stage
# $(1): stamp file, $(2): input files
define flow_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(basename $(notdir $(1))) in $(dir $(1)) changed"; fi
endef

# Run one stage script of a level and show its progress lines
# $(1): level, $(2): script, $(3): log name, $(4): netlist, $(5): further settings
define flow_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "flow: $(1) $(3), log in $(BUILD)/$(1)/logs/$(3).log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) NETLIST=$(4) $(5) $(PNR) -exit flow/$(1)/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/logs/$(3).log | tail -n 30; exit 1; }
	@grep -E '^[A-Z][a-z]+: ' $(BUILD)/$(1)/logs/$(3).log | grep -v '^Note: ' || true
endef

# Draw a stage of a level
# $(1): level, $(2): stage, $(3): width in pixels
define flow_picture
	@mkdir -p $(BUILD)/$(1)/logs
	@FLOW_LEVEL=$(1) FLOW_STAGE=$(2) PICTURE_WIDTH=$(3) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/$(2)_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(2)_picture.log; exit 1; }
	@grep '^Picture: ' $(BUILD)/$(1)/logs/$(2)_picture.log
endef

# Hold a placed level to its floorplan and scan targets
# $(1): level
define flow_check
	@mkdir -p $(BUILD)/$(1)/logs
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(1) $(PNR) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check)' $(BUILD)/$(1)/logs/check_floorplan.log; \
	  grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/logs/check_floorplan.log; exit $$status
endef

# Partition stages
floorplan-port: $(PORT_DIR)/1_floorplan.odb
power-port: $(PORT_DIR)/2_power.odb
place-port: $(PORT_DIR)/3_place.odb
views-port: $(PORT_VIEWS) $(PORT_DIR)/cnla_port_FF.lib $(PORT_DIR)/cnla_port_TT.lib
picture-port: $(PORT_DIR)/3_place.png
flow-port: place-port views-port picture-port check-port

$(PORT_DIR)/1_floorplan.sha256: $(PORT_NETLIST) flow-always
	$(call flow_stamp,$@,$(PORT_NETLIST) $(PORT_SDC) $(PORT_SETUP) flow/cnla_port/floorplan.tcl)

$(PORT_DIR)/1_floorplan.odb: $(PORT_DIR)/1_floorplan.sha256
	$(call flow_stage,cnla_port,floorplan,1_floorplan,$(PORT_NETLIST))

$(PORT_DIR)/2_power.sha256: $(PORT_DIR)/1_floorplan.odb flow-always
	$(call flow_stamp,$@,$(PORT_DIR)/1_floorplan.odb $(PORT_SDC) $(PORT_SETUP) flow/cnla_port/power.tcl)

$(PORT_DIR)/2_power.odb: $(PORT_DIR)/2_power.sha256
	$(call flow_stage,cnla_port,power,2_power,$(PORT_NETLIST))

$(PORT_DIR)/3_place.sha256: $(PORT_DIR)/2_power.odb flow-always
	$(call flow_stamp,$@,$(PORT_DIR)/2_power.odb $(PORT_SDC) $(PORT_SETUP) flow/cnla_port/place.tcl)

$(PORT_DIR)/3_place.odb: $(PORT_DIR)/3_place.sha256
	$(call flow_stage,cnla_port,place,3_place,$(PORT_NETLIST))

$(PORT_DIR)/3_place.def: $(PORT_DIR)/3_place.odb
	@test -f $@

# Timing views of the routed partition, one corner a session, and the abstract from the slow one
.PRECIOUS: $(PORT_DIR)/views_%.sha256

$(PORT_DIR)/views_%.sha256: $(PORT_DIR)/6_final.odb flow-always
	$(call flow_stamp,$@,$(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.def $(PORT_MODEL_SDC) $(PORT_SETUP) flow/lib/clock.tcl flow/lib/views.tcl flow/cnla_port/views.tcl)

$(PORT_DIR)/cnla_port_%.lib: $(PORT_DIR)/views_%.sha256
	$(call flow_stage,cnla_port,views,views_$*,$(PORT_NETLIST),VIEW_CORNER=$*)

$(PORT_DIR)/cnla_port.lef: $(PORT_DIR)/cnla_port_SS.lib
	@test -f $@

$(PORT_DIR)/3_place.png: $(PORT_DIR)/3_place.odb
	$(call flow_picture,cnla_port,3_place,800)

check-port: $(PORT_DIR)/3_place.odb
	$(call flow_check,cnla_port)

# Top stages
floorplan-top: $(TOP_DIR)/1_floorplan.odb
power-top: $(TOP_DIR)/2_power.odb
place-top: $(TOP_DIR)/3_place.odb
picture-top: $(TOP_DIR)/3_place.png
# Build every corner's partition view too, since the top's sign-off reads all three
flow-top: views-port place-top picture-top check-top

$(TOP_DIR)/1_floorplan.sha256: $(TOP_NETLIST) $(PORT_VIEWS) flow-always
	$(call flow_stamp,$@,$(TOP_NETLIST) $(PORT_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/cnla_top/floorplan.tcl)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha256
	$(call flow_stage,cnla_top,floorplan,1_floorplan,$(TOP_NETLIST))

$(TOP_DIR)/2_power.sha256: $(TOP_DIR)/1_floorplan.odb flow-always
	$(call flow_stamp,$@,$(TOP_DIR)/1_floorplan.odb $(PORT_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/cnla_top/power.tcl)

$(TOP_DIR)/2_power.odb: $(TOP_DIR)/2_power.sha256
	$(call flow_stage,cnla_top,power,2_power,$(TOP_NETLIST))

$(TOP_DIR)/3_place.sha256: $(TOP_DIR)/2_power.odb flow-always
	$(call flow_stamp,$@,$(TOP_DIR)/2_power.odb $(PORT_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/cnla_top/place.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.sha256
	$(call flow_stage,cnla_top,place,3_place,$(TOP_NETLIST))

$(TOP_DIR)/3_place.def: $(TOP_DIR)/3_place.odb
	@test -f $@

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb
	$(call flow_picture,cnla_top,3_place,2400)

check-top: $(TOP_DIR)/3_place.odb
	$(call flow_check,cnla_top)

# Landing checks: the partition through placement, then its floorplan and scan targets
ci-flow: place-port
ci-check: check-port

# Write the placed partition's netlist, the last netlist of the landing flow
$(PORT_DIR)/3_place.v: $(PORT_DIR)/3_place.odb flow/lib/write_netlist.tcl
	@mkdir -p $(PORT_DIR)/logs
	@PLACED_DB=$(PORT_DIR)/3_place.odb PLACED_NETLIST=$@ $(PNR) -exit flow/lib/write_netlist.tcl \
	  > $(PORT_DIR)/logs/3_place_netlist.log 2>&1 || { tail -n 20 $(PORT_DIR)/logs/3_place_netlist.log; exit 1; }

# Prove the placed netlist equal to the RTL. Scan flip-flops are held in
# functional mode, and synthesis's stage hints relate its registers.
PORT_PLACED_EQUIV_DIR = $(PORT_DIR)/equiv_placed

.PHONY: equiv-placed-port
equiv-placed-port: $(PORT_DIR)/3_place.v $(PORT_SYNTH_DIR)/netlist.v
	@rm -rf $(PORT_PLACED_EQUIV_DIR)
	@mkdir -p $(PORT_PLACED_EQUIV_DIR)
	@cp $(PORT_DIR)/3_place.v $(PORT_PLACED_EQUIV_DIR)/netlist.v
	@cp -r $(PORT_SYNTH_DIR)/stages $(PORT_PLACED_EQUIV_DIR)/stages
	@EQUIV_LIBS="$(strip $(SLOW_LIBS))" EQUIV_SOURCES="$(PORT_RTL)" \
	  EQUIV_CLOCKS="rx_clk core_clk scan_clk" EQUIV_PARAMETERS="$(PORT_PARAMETERS)" \
	  EQUIV_DROP_PORTS="scan_out" EQUIV_BUDGET_S=3600 THREADS=$(THREADS) \
	  $(call EQUIV_LEVEL,cnla_port,$(PORT_PLACED_EQUIV_DIR))
