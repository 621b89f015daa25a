# Hand-off views for chip integration

include tools/tools.mk

.PHONY: views views-top views-fresh views-check views-check-fail handoff-always

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_LEVELS = cnla_port cnla_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func scan
HANDOFF_SDC = constraints/derates.tcl constraints/drive_load.tcl
HANDOFF_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Top views: one corner a session, the abstract from the slow one
views-top: $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/cnla_top/cnla_top_$(corner).lib)

.PRECIOUS: $(BUILD)/cnla_top/views_%.sha256

$(BUILD)/cnla_top/views_%.sha256: $(BUILD)/cnla_top/final.gds handoff-always
	@mkdir -p $(dir $@)
	@sha256sum $(BUILD)/cnla_top/6_final.odb $(BUILD)/cnla_top/6_final.def constraints/cnla_top.model.sdc constraints/cnla_top.func.sdc \
	  $(HANDOFF_SDC) flow/cnla_top/settings.tcl flow/lib/views.tcl flow/cnla_top/views.tcl \
	  $(BUILD)/cnla_port/cnla_port_$*.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Write the top's views at one corner
# $(1): corner, $(2): log name, $(3): further settings
define top_views
	@mkdir -p $(BUILD)/cnla_top/logs
	@echo "views: cnla_top $(1), log in $(BUILD)/cnla_top/logs/$(2).log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(1) $(3) $(PNR) -exit flow/cnla_top/views.tcl \
	  > $(BUILD)/cnla_top/logs/$(2).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(BUILD)/cnla_top/logs/$(2).log | tail -n 20; exit 1; }
	@grep -E '^Views: ' $(BUILD)/cnla_top/logs/$(2).log || true
endef

$(BUILD)/cnla_top/cnla_top_%.lib: $(BUILD)/cnla_top/views_%.sha256
	$(call top_views,$*,views_$*)

$(BUILD)/cnla_top/cnla_top.lef: $(BUILD)/cnla_top/cnla_top_SS.lib
	@test -f $@

# Parasitics of each final DEF, from the one set of extraction rules that serves every corner
OPENROAD ?= openroad

$(HANDOFF_WORK)/%.spef: $(BUILD)/%/final.gds flow/handoff/write_spef.tcl flow/%/settings.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "views: $* parasitics, log in $(HANDOFF_WORK)/logs/$*_spef.log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) SPEF_LEVEL=$* FINAL_SPEF=$@ \
	  $(PIN) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/write_spef.tcl \
	  > $(HANDOFF_WORK)/logs/$*_spef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/$*_spef.log; rm -f $@; exit 1; }

# Clock latencies of one level at one corner in one mode, on the hand-off parasitics
# The top adds the partition's own figures behind each copy's clock pin.
# $(1): level, $(2): corner, $(3): mode, $(4): further inputs
define handoff_latency
$(HANDOFF_WORK)/$(1)/latency_$(2)_$(3).txt: $(BUILD)/$(1)/final.gds $(HANDOFF_WORK)/$(1).spef flow/handoff/clock_latency.tcl \
  constraints/$(1).$(3).sdc $(HANDOFF_SDC) flow/$(1)/settings.tcl $(4)
	@mkdir -p $(HANDOFF_WORK)/$(1) $(HANDOFF_WORK)/logs
	@echo "views: $(1) clock latencies at $(2) in $(3) mode, log in $(HANDOFF_WORK)/logs/$(1)_latency_$(2)_$(3).log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LATENCY_LEVEL=$(1) LATENCY_CORNER=$(2) LATENCY_MODE=$(3) \
	  LATENCY_SPEF=$(HANDOFF_WORK)/$(1).spef LATENCY_ROWS=$$@ \
	  LATENCY_SDC=$(HANDOFF_WORK)/$(1)/$(1).$(3).written.sdc LATENCY_PARTITION=$(HANDOFF_WORK)/cnla_port.clock_latency.txt \
	  $(PNR) -exit flow/handoff/clock_latency.tcl > $(HANDOFF_WORK)/logs/$(1)_latency_$(2)_$(3).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(HANDOFF_WORK)/logs/$(1)_latency_$(2)_$(3).log | tail -n 20; rm -f $$@; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_latency,cnla_port,$(corner),$(mode)))\
  $(eval $(call handoff_latency,cnla_top,$(corner),$(mode),$(HANDOFF_WORK)/cnla_port.clock_latency.txt $(BUILD)/cnla_port/cnla_port_$(corner).lib))))

# Join a level's rows, functional mode first
$(HANDOFF_WORK)/%.clock_latency.txt: \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/%/latency_$(corner)_$(mode).txt))
	@{ echo "# Clock latency of $* from each clock's port, in ps, midway between early and late arrival"; \
	  echo "# clock   corner mode sinks                   count     min    mean     max"; \
	  cat $^; } > $@
	@echo "views: wrote $@"

# The constraints as the timer holds them come from the slow corner's session
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(HANDOFF_WORK)/$(level)/$(level).$(mode).written.sdc: $(HANDOFF_WORK)/$(level)/latency_SS_$(mode).txt ; @test -f $$@)))

# Trace the scan chains in each final netlist and hold them to the flow's log
$(HANDOFF_WORK)/cnla_port.scan_chains.txt: $(BUILD)/cnla_port/final.gds scripts/scan_chains.py
	@mkdir -p $(HANDOFF_WORK)/logs
	@python3 scripts/scan_chains.py --netlist $(BUILD)/cnla_port/6_final.v --top cnla_port \
	  --log cnla_port=$(BUILD)/cnla_port/logs/3_place.log --package $(HANDOFF_WORK)/cnla_port_chains_pkg.sv --table $@ \
	  > $(HANDOFF_WORK)/logs/cnla_port_chains.log || { cat $(HANDOFF_WORK)/logs/cnla_port_chains.log; rm -f $@; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/logs/cnla_port_chains.log

$(HANDOFF_WORK)/cnla_top.scan_chains.txt: $(BUILD)/cnla_top/final.gds $(BUILD)/cnla_port/final.gds scripts/scan_chains.py
	@mkdir -p $(HANDOFF_WORK)/logs
	@python3 scripts/scan_chains.py --netlist $(BUILD)/cnla_top/6_final.v --netlist $(BUILD)/cnla_port/6_final.v \
	  --top cnla_top --log cnla_top=$(BUILD)/cnla_top/logs/3_place.log --log cnla_port=$(BUILD)/cnla_port/logs/3_place.log \
	  --package $(HANDOFF_WORK)/cnla_top_chains_pkg.sv --table $@ \
	  > $(HANDOFF_WORK)/logs/cnla_top_chains.log || { cat $(HANDOFF_WORK)/logs/cnla_top_chains.log; rm -f $@; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/logs/cnla_top_chains.log

# Everything that one level hands off
# $(1): level
handoff_inputs = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(BUILD)/$(1)/6_final.v \
  $(HANDOFF_WORK)/$(1).spef $(HANDOFF_WORK)/$(1).clock_latency.txt $(HANDOFF_WORK)/$(1).scan_chains.txt $(BUILD)/$(1)/spares.tsv \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1).$(mode).written.sdc constraints/$(1).$(mode).sdc) $(HANDOFF_SDC)

# Gather one level's views, with the constraints that sign-off reads and the files they source
# $(1): level
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)/constraints
	@cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	@cp $(BUILD)/$(1)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $(HANDOFF_WORK)/$(1).spef $(HANDOFF_WORK)/$(1).clock_latency.txt $(HANDOFF_WORK)/$(1).scan_chains.txt $(HANDOFF_DIR)/$(1)/
	@cp $(BUILD)/$(1)/spares.tsv $(HANDOFF_DIR)/$(1)/$(1).spares.tsv
	@cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1).$(mode).written.sdc) $(HANDOFF_DIR)/$(1)/
	@cp $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) $(HANDOFF_SDC) $(HANDOFF_DIR)/$(1)/constraints/
	@echo "views: $(1) in $(HANDOFF_DIR)/$(1): $$(cd $(HANDOFF_DIR)/$(1) && find . -type f | sort | sed 's|^\./||' | tr '\n' ' ')"
endef

# Gather both levels, a README and the checksums, then check the views against each other
views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level))) flow/handoff/README.txt
	@rm -rf $(HANDOFF_DIR)
	$(call handoff_level,cnla_port)
	$(call handoff_level,cnla_top)
	@{ cat flow/handoff/README.txt; echo; \
	  echo "Built from commit $$(git describe --always --dirty 2>/dev/null || echo unknown) of the repository."; \
	  } > $(HANDOFF_DIR)/README.txt
	@cd $(HANDOFF_DIR) && sha256sum README.txt $$(find $(HANDOFF_LEVELS) -type f | sort) > SHA256SUMS
	@echo "views: $(HANDOFF_DIR)/README.txt and SHA256SUMS"
	@$(MAKE) --no-print-directory views-check

# Liberty views written again from each final database, one corner a session
# They are written on every run, so that a view left from an earlier database
# cannot stand in for one. The top's sessions read the partition's views in
# the build, as the top's own views do.
HANDOFF_FRESH ?= $(HANDOFF_WORK)/fresh
HANDOFF_FRESH_LIBS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FRESH)/$(level)/$(level)_$(corner).lib))

views-fresh: $(HANDOFF_FRESH_LIBS)

$(HANDOFF_FRESH)/cnla_port/cnla_port_%.lib: $(BUILD)/cnla_port/final.gds handoff-always
	@rm -f $@
	$(call flow_stage,cnla_port,views,views_fresh_$*,$(PORT_NETLIST),VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_FRESH)/cnla_port)

$(HANDOFF_FRESH)/cnla_top/cnla_top_%.lib: $(BUILD)/cnla_top/final.gds $(BUILD)/cnla_port/cnla_port_%.lib $(BUILD)/cnla_port/cnla_port.lef handoff-always
	@rm -f $@
	$(call top_views,$*,views_fresh_$*,VIEW_DIR=$(HANDOFF_FRESH)/cnla_top)

# Check each level's views against its routed DEF, its sign-off configuration
# and its Liberty views written afresh
# $(1): level, $(2): further options
check_level = $(PYTHON_EXE) scripts/check_views.py --level $(1) --handoff $(HANDOFF_DIR) --def $(BUILD)/$(1)/final.def \
  --config signoff/$(1).toml --layer-map $(HANDOFF_LAYER_MAP) --fresh $(HANDOFF_FRESH)/$(1) $(2) 2>&1 \
  | tee $(HANDOFF_WORK)/logs/check_$(1).log

views-check: $(HANDOFF_FRESH_LIBS)
	@mkdir -p $(HANDOFF_WORK)/logs
	@set -o pipefail; status=0; \
	  $(call check_level,cnla_port) || status=1; \
	  $(call check_level,cnla_top,--partition cnla_port) || status=1; \
	  if [ $$status -ne 0 ]; then echo "views-check: the views disagree or could not be read"; exit 1; fi
	@echo "views-check: the views of both levels agree"

# Move one entry of one setup table of the top's SS view by 5 ps, and see the
# value comparison fail on that arc and pass on the unchanged copy
VIEWS_FAIL_DIR = $(HANDOFF_WORK)/views_fail
VIEWS_FAIL_PIN = mac1_tdata[227]
VIEWS_FAIL_ARC = arc $(VIEWS_FAIL_PIN) setup_rising from rx_clk1 rise_constraint

views-check-fail: $(HANDOFF_FRESH)/cnla_top/cnla_top_SS.lib
	@rm -rf $(VIEWS_FAIL_DIR)
	@mkdir -p $(VIEWS_FAIL_DIR)
	@cp $(HANDOFF_DIR)/cnla_top/cnla_top_SS.lib $(VIEWS_FAIL_DIR)/unchanged.lib
	@echo "views-check-fail: the unchanged copy of $(HANDOFF_DIR)/cnla_top/cnla_top_SS.lib"
	@$(PYTHON_EXE) scripts/liberty_values.py compare $(VIEWS_FAIL_DIR)/unchanged.lib $< | tee $(VIEWS_FAIL_DIR)/unchanged.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "views-check-fail: the unchanged copy does not pass"; exit 1; }
	@$(PYTHON_EXE) scripts/liberty_values.py shift $(VIEWS_FAIL_DIR)/unchanged.lib $(VIEWS_FAIL_DIR)/shifted.lib \
	  --pin '$(VIEWS_FAIL_PIN)' --timing-type setup_rising --table rise_constraint --by 5
	@$(PYTHON_EXE) scripts/liberty_values.py compare $(VIEWS_FAIL_DIR)/shifted.lib $< | tee $(VIEWS_FAIL_DIR)/shifted.log; \
	  [ $${PIPESTATUS[0]} -ne 0 ] || { echo "views-check-fail: the shifted copy passed"; exit 1; }
	@grep -q -F ' 1 beyond' $(VIEWS_FAIL_DIR)/shifted.log && grep -q -F '  $(VIEWS_FAIL_ARC) values[0][0]' $(VIEWS_FAIL_DIR)/shifted.log \
	  || { echo "views-check-fail: the comparison did not name $(VIEWS_FAIL_ARC) values[0][0] alone"; exit 1; }
	@echo "views-check-fail: the comparison failed on $(VIEWS_FAIL_ARC) values[0][0] alone and passed on the unchanged copy"
