# Clock tree, routing and final layout

include tools/tools.mk

.PHONY: cts-port route-port eco-port gds-port cts-top route-top eco-top gds-top backend-always

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
BACKEND_PORT_DIR = $(BUILD)/cnla_port
BACKEND_TOP_DIR = $(BUILD)/cnla_top

# Inputs that every stage after placement reads
BACKEND_LIB = $(sort $(wildcard flow/lib/*.tcl)) tools/tools.mk $(ROUTE_HOOKS) $(CLOCK_HOOKS)
BACKEND_SDC_COMMON = constraints/derates.tcl constraints/drive_load.tcl /opt/signoff/sdc.tcl
BACKEND_PORT_INPUTS = $(BACKEND_LIB) flow/cnla_port/settings.tcl constraints/cnla_port.sdc \
  constraints/cnla_port.func.sdc $(BACKEND_SDC_COMMON)
BACKEND_TOP_INPUTS = $(BACKEND_LIB) flow/cnla_top/settings.tcl constraints/cnla_top.sdc \
  constraints/cnla_top.func.sdc $(BACKEND_SDC_COMMON) \
  $(BACKEND_PORT_DIR)/cnla_port.lef $(BACKEND_PORT_DIR)/cnla_port_SS.lib $(BACKEND_PORT_DIR)/cnla_port_FF.lib

# Record a hash of a stage's inputs, renewed only when their content changes
# $(1): stamp file, $(2): input files
define backend_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "backend: inputs of $(basename $(notdir $(1))) changed"; fi
endef

# Run one stage script of a level and show its progress lines
# Remove the target of a failed stage, since the scripts save it ahead of their last checks and reports.
# $(1): level, $(2): script, $(3): log name
define backend_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "backend: $(1) $(3), log in $(BUILD)/$(1)/logs/$(3).log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) KLAYOUT="$(KLAYOUT)" ROUTE_HOOKS="$(ROUTE_HOOKS)" CLOCK_HOOKS="$(CLOCK_HOOKS)" \
	  $(PNR) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/logs/$(3).log | tail -n 30; rm -f $@; exit 1; }
	@grep -E '^[A-Z][a-z]+: ' $(BUILD)/$(1)/logs/$(3).log | grep -v '^Note: ' || true
endef

# Draw the final layout of a level
# $(1): level, $(2): width in pixels
define backend_picture
	@FLOW_LEVEL=$(1) FLOW_STAGE=6_final PICTURE_WIDTH=$(2) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl \
	  > $(BUILD)/$(1)/logs/6_final_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/6_final_picture.log; exit 1; }
	@grep '^Picture: ' $(BUILD)/$(1)/logs/6_final_picture.log
endef

# Partition: clock trees, routing and fill, final database and GDS
cts-port: $(BACKEND_PORT_DIR)/4_cts.odb
route-port: $(BACKEND_PORT_DIR)/5_route.odb
eco-port: $(BACKEND_PORT_DIR)/5_eco.odb
gds-port: $(BACKEND_PORT_DIR)/final.gds $(BACKEND_PORT_DIR)/6_final.png

$(BACKEND_PORT_DIR)/4_cts.sha256: $(BACKEND_PORT_DIR)/3_place.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_PORT_DIR)/3_place.odb $(BACKEND_PORT_INPUTS) flow/cnla_port/cts.tcl)

$(BACKEND_PORT_DIR)/4_cts.odb: $(BACKEND_PORT_DIR)/4_cts.sha256
	$(call backend_stage,cnla_port,cts,4_cts)

$(BACKEND_PORT_DIR)/5_route.sha256: $(BACKEND_PORT_DIR)/4_cts.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_PORT_DIR)/4_cts.odb $(BACKEND_PORT_INPUTS) flow/cnla_port/route.tcl)

$(BACKEND_PORT_DIR)/5_route.odb: $(BACKEND_PORT_DIR)/5_route.sha256
	$(call backend_stage,cnla_port,route,5_route)

$(BACKEND_PORT_DIR)/5_eco.sha256: $(BACKEND_PORT_DIR)/5_route.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_PORT_DIR)/5_route.odb $(BACKEND_PORT_INPUTS) flow/cnla_port/eco.tcl flow/cnla_port/decap.tcl)

$(BACKEND_PORT_DIR)/5_eco.odb: $(BACKEND_PORT_DIR)/5_eco.sha256
	$(call backend_stage,cnla_port,eco,5_eco)

$(BACKEND_PORT_DIR)/6_final.sha256: $(BACKEND_PORT_DIR)/5_eco.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_PORT_DIR)/5_eco.odb $(BACKEND_PORT_INPUTS) \
	  flow/cnla_port/finish.tcl flow/lib/merge_gds.py)

$(BACKEND_PORT_DIR)/final.gds: $(BACKEND_PORT_DIR)/6_final.sha256
	$(call backend_stage,cnla_port,finish,6_final)

$(BACKEND_PORT_DIR)/6_final.odb $(BACKEND_PORT_DIR)/6_final.def $(BACKEND_PORT_DIR)/6_final.v $(BACKEND_PORT_DIR)/final.def: \
  $(BACKEND_PORT_DIR)/final.gds
	@test -f $@

$(BACKEND_PORT_DIR)/6_final.png: $(BACKEND_PORT_DIR)/6_final.def flow/lib/picture.tcl
	$(call backend_picture,cnla_port,800)

# Top: clock trees, routing and fill, final database and GDS with the partitions' layouts
cts-top: $(BACKEND_TOP_DIR)/4_cts.odb
route-top: $(BACKEND_TOP_DIR)/5_route.odb
eco-top: $(BACKEND_TOP_DIR)/5_eco.odb
gds-top: $(BACKEND_TOP_DIR)/final.gds $(BACKEND_TOP_DIR)/6_final.png

$(BACKEND_TOP_DIR)/4_cts.sha256: $(BACKEND_TOP_DIR)/3_place.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_TOP_DIR)/3_place.odb $(BACKEND_TOP_INPUTS) flow/cnla_top/cts.tcl)

$(BACKEND_TOP_DIR)/4_cts.odb: $(BACKEND_TOP_DIR)/4_cts.sha256
	$(call backend_stage,cnla_top,cts,4_cts)

$(BACKEND_TOP_DIR)/5_route.sha256: $(BACKEND_TOP_DIR)/4_cts.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_TOP_DIR)/4_cts.odb $(BACKEND_TOP_INPUTS) flow/cnla_top/route.tcl)

$(BACKEND_TOP_DIR)/5_route.odb: $(BACKEND_TOP_DIR)/5_route.sha256
	$(call backend_stage,cnla_top,route,5_route)

$(BACKEND_TOP_DIR)/5_eco.sha256: $(BACKEND_TOP_DIR)/5_route.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_TOP_DIR)/5_route.odb $(BACKEND_TOP_INPUTS) flow/cnla_top/eco.tcl flow/cnla_top/decap.tcl)

$(BACKEND_TOP_DIR)/5_eco.odb: $(BACKEND_TOP_DIR)/5_eco.sha256
	$(call backend_stage,cnla_top,eco,5_eco)

$(BACKEND_TOP_DIR)/6_final.sha256: $(BACKEND_TOP_DIR)/5_eco.odb $(BACKEND_PORT_DIR)/final.gds backend-always
	$(call backend_stamp,$@,$(BACKEND_TOP_DIR)/5_eco.odb $(BACKEND_PORT_DIR)/final.gds $(BACKEND_TOP_INPUTS) \
	  flow/cnla_top/finish.tcl flow/lib/merge_gds.py)

$(BACKEND_TOP_DIR)/final.gds: $(BACKEND_TOP_DIR)/6_final.sha256
	$(call backend_stage,cnla_top,finish,6_final)

$(BACKEND_TOP_DIR)/6_final.odb $(BACKEND_TOP_DIR)/6_final.def $(BACKEND_TOP_DIR)/6_final.v $(BACKEND_TOP_DIR)/final.def: \
  $(BACKEND_TOP_DIR)/final.gds
	@test -f $@

$(BACKEND_TOP_DIR)/6_final.png: $(BACKEND_TOP_DIR)/6_final.def flow/lib/picture.tcl
	$(call backend_picture,cnla_top,2400)
