# Hand-off views for chip integration

include tools/tools.mk

.PHONY: views views-top handoff-always

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_SDC = constraints/derates.tcl constraints/drive_load.tcl

# Top views: one corner a session, the abstract from the slow one
views-top: $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/cnla_top/cnla_top_$(corner).lib)

.PRECIOUS: $(BUILD)/cnla_top/views_%.sha256

$(BUILD)/cnla_top/views_%.sha256: $(BUILD)/cnla_top/final.gds handoff-always
	@mkdir -p $(dir $@)
	@sha256sum $(BUILD)/cnla_top/6_final.odb constraints/cnla_top.model.sdc constraints/cnla_top.func.sdc \
	  $(HANDOFF_SDC) flow/cnla_top/settings.tcl flow/cnla_top/views.tcl \
	  $(BUILD)/cnla_port/cnla_port_$*.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/cnla_top/cnla_top_%.lib: $(BUILD)/cnla_top/views_%.sha256
	@echo "views: cnla_top $*, log in $(BUILD)/cnla_top/logs/views_$*.log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$* $(PNR) -exit flow/cnla_top/views.tcl \
	  > $(BUILD)/cnla_top/logs/views_$*.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(BUILD)/cnla_top/logs/views_$*.log | tail -n 20; exit 1; }

$(BUILD)/cnla_top/cnla_top.lef: $(BUILD)/cnla_top/cnla_top_SS.lib
	@test -f $@

# Parasitics of each final layout, from the one set of extraction rules that serves every corner
$(BUILD)/%/6_final.spef: $(BUILD)/%/final.gds flow/handoff/write_spef.tcl
	@echo "views: $* parasitics, log in $(BUILD)/$*/logs/spef.log"
	@FLOW_HOME=$(FLOW_HOME) FINAL_DB=$(BUILD)/$*/6_final.odb FINAL_SPEF=$@ $(PNR) -exit flow/handoff/write_spef.tcl \
	  > $(BUILD)/$*/logs/spef.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/spef.log; exit 1; }

# Gather each level's GDS, LEF, Liberty, netlist, parasitics and constraints
# $(1): level
define handoff_level
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)/constraints
	@cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(BUILD)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	@cp $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	@cp $(BUILD)/$(1)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $(BUILD)/$(1)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	@cp constraints/$(1).func.sdc constraints/$(1).scan.sdc $(HANDOFF_SDC) $(HANDOFF_DIR)/$(1)/constraints/
	@cd $(HANDOFF_DIR)/$(1) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
	@echo "views: $(1) in $(HANDOFF_DIR)/$(1): $$(ls $(HANDOFF_DIR)/$(1) | tr '\n' ' ')"
endef

views: gds-port views-port gds-top views-top $(BUILD)/cnla_port/6_final.spef $(BUILD)/cnla_top/6_final.spef
	$(call handoff_level,cnla_port)
	$(call handoff_level,cnla_top)
