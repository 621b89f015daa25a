# Clock tree, routing and final layout

include tools/tools.mk

.PHONY: cts-port route-port gds-port backend-always

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
BACKEND_PORT_DIR = $(BUILD)/cnla_port

# Inputs that every stage after placement reads
BACKEND_COMMON = $(sort $(wildcard flow/lib/*.tcl)) flow/cnla_port/settings.tcl tools/tools.mk
BACKEND_PORT_SDC = constraints/cnla_port.sdc constraints/cnla_port.func.sdc constraints/derates.tcl \
  constraints/drive_load.tcl /opt/signoff/sdc.tcl

# Record a hash of a stage's inputs, renewed only when their content changes
# $(1): stamp file, $(2): input files
define backend_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "backend: inputs of $(basename $(notdir $(1))) changed"; fi
endef

# Run one stage script of the partition and show its progress lines
# Remove the target of a failed stage, since the scripts save it ahead of their last checks and reports.
# $(1): script, $(2): log name
define backend_stage
	@mkdir -p $(BACKEND_PORT_DIR)/logs
	@echo "backend: cnla_port $(2), log in $(BACKEND_PORT_DIR)/logs/$(2).log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) KLAYOUT="$(KLAYOUT)" $(PNR) -exit flow/cnla_port/$(1).tcl \
	  > $(BACKEND_PORT_DIR)/logs/$(2).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(BACKEND_PORT_DIR)/logs/$(2).log | tail -n 30; rm -f $@; exit 1; }
	@grep -E '^[A-Z][a-z]+: ' $(BACKEND_PORT_DIR)/logs/$(2).log | grep -v '^Note: ' || true
endef

# Clock trees
cts-port: $(BACKEND_PORT_DIR)/4_cts.odb

$(BACKEND_PORT_DIR)/4_cts.sha256: $(BACKEND_PORT_DIR)/3_place.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_PORT_DIR)/3_place.odb $(BACKEND_PORT_SDC) $(BACKEND_COMMON) flow/cnla_port/cts.tcl)

$(BACKEND_PORT_DIR)/4_cts.odb: $(BACKEND_PORT_DIR)/4_cts.sha256
	$(call backend_stage,cts,4_cts)

# Routing and fill
route-port: $(BACKEND_PORT_DIR)/5_route.odb

$(BACKEND_PORT_DIR)/5_route.sha256: $(BACKEND_PORT_DIR)/4_cts.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_PORT_DIR)/4_cts.odb $(BACKEND_PORT_SDC) $(BACKEND_COMMON) flow/cnla_port/route.tcl)

$(BACKEND_PORT_DIR)/5_route.odb: $(BACKEND_PORT_DIR)/5_route.sha256
	$(call backend_stage,route,5_route)

# Final database, DEF, netlist and GDS, and a picture of the routed partition
gds-port: $(BACKEND_PORT_DIR)/final.gds $(BACKEND_PORT_DIR)/6_final.png

$(BACKEND_PORT_DIR)/6_final.sha256: $(BACKEND_PORT_DIR)/5_route.odb backend-always
	$(call backend_stamp,$@,$(BACKEND_PORT_DIR)/5_route.odb $(BACKEND_PORT_SDC) $(BACKEND_COMMON) \
	  flow/cnla_port/finish.tcl flow/lib/merge_gds.py)

$(BACKEND_PORT_DIR)/final.gds: $(BACKEND_PORT_DIR)/6_final.sha256
	$(call backend_stage,finish,6_final)

$(BACKEND_PORT_DIR)/6_final.odb $(BACKEND_PORT_DIR)/6_final.def $(BACKEND_PORT_DIR)/6_final.v $(BACKEND_PORT_DIR)/final.def: \
  $(BACKEND_PORT_DIR)/final.gds
	@test -f $@

$(BACKEND_PORT_DIR)/6_final.png: $(BACKEND_PORT_DIR)/6_final.def flow/lib/picture.tcl
	@FLOW_LEVEL=cnla_port FLOW_STAGE=6_final PICTURE_WIDTH=800 BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl \
	  > $(BACKEND_PORT_DIR)/logs/6_final_picture.log 2>&1 \
	  || { tail -n 20 $(BACKEND_PORT_DIR)/logs/6_final_picture.log; exit 1; }
	@grep '^Picture: ' $(BACKEND_PORT_DIR)/logs/6_final_picture.log
