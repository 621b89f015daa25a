# Service-tag ECO of the partition (release 1.3)

include tools/tools.mk

.PHONY: eco-sources synth-port-eco eco-always

BUILD ?= build
ECO_NAME = service_tag
ECO_PATCH_DIR = eco/$(ECO_NAME)
ECO_SRC = $(BUILD)/eco/$(ECO_NAME)
ECO_PATCHES = $(ECO_PATCH_DIR)/rtl.patch $(wildcard $(ECO_PATCH_DIR)/tb.patch)
ECO_COPIED = $(sort $(shell find rtl tb -type f))

# Copy the release's RTL and bench, then apply the patches to the copy.
# The stamp holds the content of both, so a new date alone copies nothing.
eco-sources: $(ECO_SRC)/applied.txt

$(ECO_SRC)/inputs.sha256: eco-always
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(ECO_SRC) changed"; fi

$(ECO_SRC)/applied.txt: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@cd $(ECO_SRC) && sha256sum $$(find rtl tb -type f | sort) > applied.txt
	@echo "eco: patched sources in $(ECO_SRC)"

# Synthesize the patched partition as the release's synthesis does
ECO_PORT_SYNTH_DIR = $(BUILD)/synth/cnla_port_$(ECO_NAME)
ECO_PORT_RTL = $(ECO_SRC)/rtl/cnla_pkg.sv $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)))

synth-port-eco: $(ECO_PORT_SYNTH_DIR)/netlist.v

$(ECO_PORT_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied.txt synth-always
	$(call input_stamp,$@,$(ECO_PORT_RTL) constraints/cnla_port.func.sdc $(SYNTH_SETUP) $(SLOW_LIBS),$(PORT_PARAMETERS))

$(ECO_PORT_SYNTH_DIR)/netlist.v: $(ECO_PORT_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cnla_port,$(ECO_PORT_SYNTH_DIR),$(PORT_PARAMETERS),$(SLOW_LIBS),$(ECO_PORT_RTL))

# Prove the resynthesized netlist equal to the patched RTL
.PHONY: equiv-port-eco
equiv-port-eco: $(ECO_PORT_SYNTH_DIR)/netlist.v
	@EQUIV_LIBS="$(strip $(SLOW_LIBS))" EQUIV_SOURCES="$(ECO_PORT_RTL)" \
	  EQUIV_CLOCKS="rx_clk core_clk scan_clk" EQUIV_PARAMETERS="$(PORT_PARAMETERS)" \
	  EQUIV_DROP_PORTS="scan_out" EQUIV_BUDGET_S=3600 THREADS=$(THREADS) \
	  $(call EQUIV_LEVEL,cnla_port,$(ECO_PORT_SYNTH_DIR))

# ECO stages on release 1.2's final partition
ECO_PORT_DIR = $(BUILD)/cnla_port_$(ECO_NAME)
ECO_FLOW = flow/cnla_port_$(ECO_NAME)
ECO_PORT_INPUTS = $(sort $(wildcard flow/lib/*.tcl)) tools/tools.mk flow/cnla_port/settings.tcl $(ECO_FLOW)/settings.tcl
ECO_LIBERTY_TT = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

.PHONY: eco-trace eco-patch equiv-patch-eco
eco-trace: $(ECO_PORT_DIR)/tag_test.tsv
eco-patch: $(ECO_PORT_DIR)/5_patch.odb

# Trace the tag test from the beat-0 registers of release 1.2's final netlist
$(ECO_PORT_DIR)/tag_test.tsv: $(PORT_DIR)/6_final.v scripts/trace_tag_test.py
	@mkdir -p $(ECO_PORT_DIR)/logs
	@echo "eco: tracing the tag test in $(PORT_DIR)/6_final.v"
	@python3 scripts/trace_tag_test.py --netlist $(PORT_DIR)/6_final.v $(addprefix --liberty ,$(ECO_LIBERTY_TT)) \
	  --registers 52 --out $@.new > $(ECO_PORT_DIR)/logs/trace.log 2>&1 \
	  || { cat $(ECO_PORT_DIR)/logs/trace.log; rm -f $@.new; exit 1; }
	@grep -E '^(PASS|FAIL|trace: [0-9]+ (registers|roots)|trace: root)' $(ECO_PORT_DIR)/logs/trace.log
	@mv $@.new $@

# Reconnect the spares on the release's final database
$(ECO_PORT_DIR)/5_patch.sha256: $(PORT_DIR)/6_final.odb $(ECO_PORT_DIR)/tag_test.tsv eco-always
	$(call backend_stamp,$@,$(PORT_DIR)/6_final.odb $(ECO_PORT_DIR)/tag_test.tsv $(ECO_PORT_INPUTS) $(ECO_FLOW)/patch.tcl \
	  $(ECO_FLOW)/endpoints.tcl $(PORT_SDC))

$(ECO_PORT_DIR)/5_patch.odb: $(ECO_PORT_DIR)/5_patch.sha256
	$(call backend_stage,cnla_port_$(ECO_NAME),patch,5_patch)

$(ECO_PORT_DIR)/5_patch.v $(ECO_PORT_DIR)/5_patch.def $(ECO_PORT_DIR)/used_spares.tsv $(ECO_PORT_DIR)/touched_nets.txt: \
  $(ECO_PORT_DIR)/5_patch.odb
	@test -f $@

# Prove the patched netlist equal to the patched RTL before any routing,
# with the resynthesis's stage hints relating the registers
ECO_PATCH_EQUIV_DIR = $(ECO_PORT_DIR)/equiv_patch

equiv-patch-eco: $(ECO_PORT_DIR)/5_patch.v $(ECO_PORT_SYNTH_DIR)/netlist.v
	@rm -rf $(ECO_PATCH_EQUIV_DIR)
	@mkdir -p $(ECO_PATCH_EQUIV_DIR)
	@cp $(ECO_PORT_DIR)/5_patch.v $(ECO_PATCH_EQUIV_DIR)/netlist.v
	@cp -r $(ECO_PORT_SYNTH_DIR)/stages $(ECO_PATCH_EQUIV_DIR)/stages
	@EQUIV_LIBS="$(strip $(SLOW_LIBS))" EQUIV_SOURCES="$(ECO_PORT_RTL)" \
	  EQUIV_CLOCKS="rx_clk core_clk scan_clk" EQUIV_PARAMETERS="$(PORT_PARAMETERS)" \
	  EQUIV_DROP_PORTS="scan_out" EQUIV_BUDGET_S=3600 THREADS=$(THREADS) \
	  $(call EQUIV_LEVEL,cnla_port,$(ECO_PATCH_EQUIV_DIR))

# Route the patch with every other wire held, in a session of its own
ECO_LEFS = $(addprefix --lef ,$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef))
ECO_WIRES = python3 flow/lib/eco_wires.py --def $(ECO_PORT_DIR)/5_patch.def $(ECO_LEFS) \
  --touched $(ECO_PORT_DIR)/touched_nets.txt --keep-layers "V3 M4 V4 M5" --reroute 'spare_*_low_*' \
  --routes $(ECO_PORT_DIR)/route_nets.txt --report $(ECO_PORT_DIR)/reports/5_wires.tsv

$(ECO_PORT_DIR)/5_held.def: $(ECO_PORT_DIR)/5_patch.odb flow/lib/eco_wires.py
	@echo "eco: holding the untouched wires, log in $(ECO_PORT_DIR)/logs/5_held.log"
	@$(ECO_WIRES) hold --held $@ > $(ECO_PORT_DIR)/logs/5_held.log 2>&1 || { cat $(ECO_PORT_DIR)/logs/5_held.log; rm -f $@; exit 1; }
	@grep '^eco: ' $(ECO_PORT_DIR)/logs/5_held.log

$(ECO_PORT_DIR)/5_branches.sha256: $(ECO_PORT_DIR)/5_held.def eco-always
	$(call backend_stamp,$@,$(ECO_PORT_DIR)/5_held.def $(ECO_PORT_INPUTS) $(ECO_FLOW)/route.tcl)

$(ECO_PORT_DIR)/5_branches.def: $(ECO_PORT_DIR)/5_branches.sha256
	$(call backend_stage,cnla_port_$(ECO_NAME),route,5_branches)

$(ECO_PORT_DIR)/5_spliced.def: $(ECO_PORT_DIR)/5_branches.def flow/lib/eco_wires.py
	@echo "eco: splicing the routed wires into the patched layout"
	@$(ECO_WIRES) splice --routed $(ECO_PORT_DIR)/5_branches.def --out $@ > $(ECO_PORT_DIR)/logs/5_spliced.log 2>&1 \
	  || { cat $(ECO_PORT_DIR)/logs/5_spliced.log; rm -f $@; exit 1; }
	@grep '^eco: ' $(ECO_PORT_DIR)/logs/5_spliced.log

$(ECO_PORT_DIR)/6_final.sha256: $(ECO_PORT_DIR)/5_spliced.def eco-always
	$(call backend_stamp,$@,$(ECO_PORT_DIR)/5_spliced.def $(ECO_PORT_INPUTS) $(ECO_FLOW)/finish.tcl \
	  $(ECO_FLOW)/endpoints.tcl flow/lib/merge_gds.py $(PORT_SDC))

$(ECO_PORT_DIR)/final.gds: $(ECO_PORT_DIR)/6_final.sha256
	$(call backend_stage,cnla_port_$(ECO_NAME),finish,6_final)

$(ECO_PORT_DIR)/6_final.odb $(ECO_PORT_DIR)/6_final.def $(ECO_PORT_DIR)/6_final.v $(ECO_PORT_DIR)/final.def \
  $(ECO_PORT_DIR)/spares.tsv: $(ECO_PORT_DIR)/final.gds
	@test -f $@

$(ECO_PORT_DIR)/6_final.png: $(ECO_PORT_DIR)/6_final.def flow/lib/picture.tcl
	$(call backend_picture,cnla_port_$(ECO_NAME),800)

.PHONY: gds-port-eco
gds-port-eco: $(ECO_PORT_DIR)/final.gds $(ECO_PORT_DIR)/6_final.png

# Compare each layer of the ECO's GDS with the release's: the changed layers
# are the masks that the change renews
PYTHON_EXE ?= python3
ECO_LAYER_TABLE = $(ECO_PORT_DIR)/reports/layers.tsv

.PHONY: eco-layers
eco-layers: $(ECO_LAYER_TABLE)

$(ECO_LAYER_TABLE): $(PORT_DIR)/final.gds $(ECO_PORT_DIR)/final.gds scripts/compare_layers.py
	@echo "eco: comparing the layers of $(PORT_DIR)/final.gds and $(ECO_PORT_DIR)/final.gds"
	@$(PYTHON_EXE) scripts/compare_layers.py --start $(PORT_DIR)/final.gds --final $(ECO_PORT_DIR)/final.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $@.new > $(ECO_PORT_DIR)/logs/layers.log 2>&1 \
	  || { cat $(ECO_PORT_DIR)/logs/layers.log; rm -f $@.new; exit 1; }
	@grep -E 'changed$$|layers changed' $(ECO_PORT_DIR)/logs/layers.log
	@mv $@.new $@

# Timing views and abstract of the changed partition, one corner a session
ECO_PORT_VIEWS = $(ECO_PORT_DIR)/cnla_port.lef $(foreach corner,SS TT FF,$(ECO_PORT_DIR)/cnla_port_$(corner).lib)

.PHONY: views-port-eco
views-port-eco: $(ECO_PORT_VIEWS)

.PRECIOUS: $(ECO_PORT_DIR)/views_%.sha256

$(ECO_PORT_DIR)/views_%.sha256: $(ECO_PORT_DIR)/final.gds eco-always
	$(call flow_stamp,$@,$(ECO_PORT_DIR)/6_final.odb $(ECO_PORT_DIR)/6_final.def $(PORT_MODEL_SDC) $(ECO_PORT_INPUTS) \
	  flow/lib/clock.tcl flow/lib/views.tcl $(ECO_FLOW)/views.tcl)

$(ECO_PORT_DIR)/cnla_port_%.lib: $(ECO_PORT_DIR)/views_%.sha256
	$(call flow_stage,cnla_port_$(ECO_NAME),views,views_$*,$(PORT_NETLIST),VIEW_CORNER=$*)

$(ECO_PORT_DIR)/cnla_port.lef: $(ECO_PORT_DIR)/cnla_port_SS.lib
	@test -f $@

# The top's GDS: release 1.2's top layout with the changed partition merged in
ECO_TOP_DIR = $(BUILD)/cnla_top_$(ECO_NAME)
ECO_TOP_FLOW = flow/cnla_top_$(ECO_NAME)

.PHONY: gds-top-eco
gds-top-eco: $(ECO_TOP_DIR)/final.gds

$(ECO_TOP_DIR)/merge.sha256: $(ECO_PORT_DIR)/final.gds $(ECO_PORT_DIR)/cnla_port.lef $(TOP_DIR)/final.gds eco-always
	$(call backend_stamp,$@,$(TOP_DIR)/6_final.def $(ECO_PORT_DIR)/final.gds $(ECO_PORT_DIR)/cnla_port.lef \
	  $(TOP_DIR)/6_final.v flow/cnla_top/settings.tcl $(ECO_TOP_FLOW)/settings.tcl $(ECO_TOP_FLOW)/merge.tcl flow/lib/merge_gds.py \
	  $(sort $(wildcard flow/lib/*.tcl)))

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/merge.sha256
	$(call backend_stage,cnla_top_$(ECO_NAME),merge,6_final)

# The top's timing views around the changed partition, one corner a session.
# Release 1.2's abstract serves, since the partition's abstract is unchanged.
ECO_TOP_VIEWS = $(foreach corner,SS TT FF,$(ECO_TOP_DIR)/cnla_top_$(corner).lib)

.PHONY: views-top-eco
views-top-eco: $(ECO_TOP_VIEWS)

.PRECIOUS: $(ECO_TOP_DIR)/views_%.sha256

$(ECO_TOP_DIR)/views_%.sha256: $(ECO_TOP_DIR)/final.gds $(ECO_PORT_VIEWS) eco-always
	$(call flow_stamp,$@,$(ECO_TOP_DIR)/6_final.def $(ECO_PORT_VIEWS) constraints/cnla_top.model.sdc constraints/cnla_top.func.sdc \
	  $(SDC_COMMON) flow/cnla_top/settings.tcl $(ECO_TOP_FLOW)/settings.tcl $(ECO_TOP_FLOW)/views.tcl \
	  flow/lib/clock.tcl flow/lib/views.tcl)

$(ECO_TOP_DIR)/cnla_top_%.lib: $(ECO_TOP_DIR)/views_%.sha256
	$(call flow_stage,cnla_top_$(ECO_NAME),views,views_$*,$(TOP_NETLIST),VIEW_CORNER=$*)

# The project's target checks on the ECO's sign-off outputs: both levels'
# areas, clock trees and Gray buses, flat timing in both modes, the
# partition's views against flat timing, and the spare check with the used list
ECO_PORT_SIGNOFF_DIR = $(BUILD)/signoff/cnla_port_$(ECO_NAME)
ECO_TOP_SIGNOFF_DIR = $(BUILD)/signoff/cnla_top_$(ECO_NAME)
ECO_CHECK_SETTINGS = PORT_SIGNOFF_DIR=$(ECO_PORT_SIGNOFF_DIR) TOP_SIGNOFF_DIR=$(ECO_TOP_SIGNOFF_DIR) \
  CHECKS_DIR=$(BUILD)/checks_$(ECO_NAME) CHECK_PORT_VIEW_DIR=$(ECO_PORT_DIR) \
  SPARES_PORT_DEF=$(ECO_PORT_DIR)/6_final.def SPARES_PORT_NETLIST=$(ECO_PORT_DIR)/6_final.v \
  SPARES_PORT_USED=$(ECO_PORT_DIR)/used_spares.tsv \
  SPARES_TOP_DEF=$(TOP_DIR)/6_final.def SPARES_TOP_NETLIST=$(TOP_DIR)/6_final.v

.PHONY: checks-eco checks-spares-eco-fail scan-sim-eco sim-4state-eco
checks-eco:
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) checks

# Require the spare check to fail when the used list lacks one used spare
checks-spares-eco-fail: $(ECO_PORT_DIR)/used_spares.tsv
	@mkdir -p $(BUILD)/checks_$(ECO_NAME)/spares_fail
	@spare=$$(awk -F'\t' 'NR == 2 {print $$1}' $(ECO_PORT_DIR)/used_spares.tsv); \
	  awk -F'\t' -v spare=$$spare '$$1 != spare' $(ECO_PORT_DIR)/used_spares.tsv \
	    > $(BUILD)/checks_$(ECO_NAME)/spares_fail/used_spares.tsv; \
	  echo "checks-spares-eco-fail: the used list without $$spare"; \
	  if $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) CHECKS_DIR=$(BUILD)/checks_$(ECO_NAME)/spares_fail \
	      SPARES_PORT_USED=$(BUILD)/checks_$(ECO_NAME)/spares_fail/used_spares.tsv checks-spares-port \
	      > $(BUILD)/checks_$(ECO_NAME)/spares_fail/run.log 2>&1; then \
	    echo "checks-spares-eco-fail: the spare check passed without $$spare in the used list"; exit 1; \
	  fi; \
	  grep -q "^FAIL: .*" $(BUILD)/checks_$(ECO_NAME)/spares_fail/cnla_port/spares.log \
	    && grep -q "$$spare/" $(BUILD)/checks_$(ECO_NAME)/spares_fail/cnla_port/spares.log \
	    || { echo "checks-spares-eco-fail: the check failed, but not on $$spare"; exit 1; }; \
	  grep '^FAIL' $(BUILD)/checks_$(ECO_NAME)/spares_fail/cnla_port/spares.log; \
	  echo "checks-spares-eco-fail: the spare check failed on $$spare, as it must"

# Shift through every chain of the ECO netlists, the top's around the changed partition
scan-sim-eco:
	@$(MAKE) --no-print-directory SCAN_PORT_NETLIST=$(ECO_PORT_DIR)/6_final.v SCAN_PORT_DIR=$(BUILD)/scan_sim/port_$(ECO_NAME) \
	  SCAN_TOP_NETLIST=$(TOP_DIR)/6_final.v SCAN_TOP_PORT_NETLIST=$(ECO_PORT_DIR)/6_final.v \
	  SCAN_TOP_DIR=$(BUILD)/scan_sim/top_$(ECO_NAME) scan-sim

# Four-state run of the patched RTL and bench
ECO_SIM_RTL = $(addprefix $(ECO_SRC)/,rtl/cnla_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)))
ECO_SIM_BENCH = $(addprefix $(ECO_SRC)/,tb/cnla_model_pkg.sv tb/cnla_frame_pkg.sv tb/cnla_scoreboard_pkg.sv \
  tb/cnla_clock_source.sv tb/cnla_mac_driver.sv tb/cnla_export_monitor.sv tb/cnla_feedthrough_check.sv tb/cnla_tb.sv)

sim-4state-eco: $(ECO_SRC)/applied.txt
	@$(MAKE) --no-print-directory SIM_BUILD=$(BUILD)/sim_$(ECO_NAME) SIM_RTL="$(ECO_SIM_RTL)" \
	  SIM_BENCH="$(ECO_SIM_BENCH)" SIM_XCHECK=$(ECO_SRC)/tb/cnla_xcheck.sv sim-4state

# Release 1.3 hand-off: the changed partition's views, gathered as release
# 1.2's, and the top's views with the merged GDS
ECO_HANDOFF_DIR = $(HANDOFF_DIR)/release_1_3
ECO_LEVEL = cnla_port_$(ECO_NAME)

# Clock latencies of the changed partition at one corner in one mode
# $(1): corner, $(2): mode
define eco_latency
$(HANDOFF_WORK)/$(ECO_LEVEL)/latency_$(1)_$(2).txt: $(ECO_PORT_DIR)/final.gds $(HANDOFF_WORK)/$(ECO_LEVEL).spef \
  flow/handoff/clock_latency.tcl constraints/cnla_port.$(2).sdc $(HANDOFF_SDC) $(ECO_FLOW)/settings.tcl
	@mkdir -p $(HANDOFF_WORK)/$(ECO_LEVEL) $(HANDOFF_WORK)/logs
	@echo "views: $(ECO_LEVEL) clock latencies at $(1) in $(2) mode, log in $(HANDOFF_WORK)/logs/$(ECO_LEVEL)_latency_$(1)_$(2).log"
	@BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LATENCY_LEVEL=$(ECO_LEVEL) LATENCY_CORNER=$(1) LATENCY_MODE=$(2) \
	  LATENCY_SPEF=$(HANDOFF_WORK)/$(ECO_LEVEL).spef LATENCY_ROWS=$$@ \
	  LATENCY_SDC=$(HANDOFF_WORK)/$(ECO_LEVEL)/cnla_port.$(2).written.sdc \
	  $(PNR) -exit flow/handoff/clock_latency.tcl > $(HANDOFF_WORK)/logs/$(ECO_LEVEL)_latency_$(1)_$(2).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(HANDOFF_WORK)/logs/$(ECO_LEVEL)_latency_$(1)_$(2).log | tail -n 20; rm -f $$@; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call eco_latency,$(corner),$(mode)))))

$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(HANDOFF_WORK)/$(ECO_LEVEL)/cnla_port.$(mode).written.sdc: $(HANDOFF_WORK)/$(ECO_LEVEL)/latency_SS_$(mode).txt ; @test -f $$@))

$(HANDOFF_WORK)/$(ECO_LEVEL).scan_chains.txt: $(ECO_PORT_DIR)/final.gds scripts/scan_chains.py
	@mkdir -p $(HANDOFF_WORK)/logs
	@python3 scripts/scan_chains.py --netlist $(ECO_PORT_DIR)/6_final.v --top cnla_port \
	  --log cnla_port=$(BUILD)/cnla_port/logs/3_place.log --package $(HANDOFF_WORK)/$(ECO_LEVEL)_chains_pkg.sv --table $@ \
	  > $(HANDOFF_WORK)/logs/$(ECO_LEVEL)_chains.log || { cat $(HANDOFF_WORK)/logs/$(ECO_LEVEL)_chains.log; rm -f $@; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/logs/$(ECO_LEVEL)_chains.log

ECO_HANDOFF_INPUTS = $(ECO_PORT_DIR)/final.gds $(ECO_PORT_VIEWS) $(ECO_PORT_DIR)/6_final.v $(ECO_PORT_DIR)/spares.tsv \
  $(HANDOFF_WORK)/$(ECO_LEVEL).spef $(HANDOFF_WORK)/$(ECO_LEVEL).clock_latency.txt $(HANDOFF_WORK)/$(ECO_LEVEL).scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(ECO_LEVEL)/cnla_port.$(mode).written.sdc) \
  $(ECO_TOP_DIR)/final.gds $(ECO_TOP_VIEWS) flow/handoff/README_1_3.txt flow/handoff/README.txt

# Gather release 1.3 beside release 1.2's folders, which views writes first
.PHONY: views-eco views-check-eco
views-eco: $(ECO_HANDOFF_INPUTS)
	@test -d $(HANDOFF_DIR)/cnla_top || { echo "views-eco: release 1.2's views are not gathered yet, run make views"; exit 1; }
	@rm -rf $(ECO_HANDOFF_DIR)
	@mkdir -p $(ECO_HANDOFF_DIR)/cnla_port/constraints
	@cp $(ECO_PORT_DIR)/final.gds $(ECO_HANDOFF_DIR)/cnla_port/cnla_port.gds
	@cp $(ECO_PORT_VIEWS) $(ECO_HANDOFF_DIR)/cnla_port/
	@cp $(ECO_PORT_DIR)/6_final.v $(ECO_HANDOFF_DIR)/cnla_port/cnla_port.v
	@cp $(HANDOFF_WORK)/$(ECO_LEVEL).spef $(ECO_HANDOFF_DIR)/cnla_port/cnla_port.spef
	@cp $(HANDOFF_WORK)/$(ECO_LEVEL).clock_latency.txt $(ECO_HANDOFF_DIR)/cnla_port/cnla_port.clock_latency.txt
	@cp $(HANDOFF_WORK)/$(ECO_LEVEL).scan_chains.txt $(ECO_HANDOFF_DIR)/cnla_port/cnla_port.scan_chains.txt
	@cp $(ECO_PORT_DIR)/spares.tsv $(ECO_HANDOFF_DIR)/cnla_port/cnla_port.spares.tsv
	@cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(ECO_LEVEL)/cnla_port.$(mode).written.sdc) $(ECO_HANDOFF_DIR)/cnla_port/
	@cp $(foreach mode,$(HANDOFF_MODES),constraints/cnla_port.$(mode).sdc) $(HANDOFF_SDC) $(ECO_HANDOFF_DIR)/cnla_port/constraints/
	@cp -r $(HANDOFF_DIR)/cnla_top $(ECO_HANDOFF_DIR)/cnla_top
	@cp $(ECO_TOP_DIR)/final.gds $(ECO_HANDOFF_DIR)/cnla_top/cnla_top.gds
	@cp $(ECO_TOP_VIEWS) $(ECO_HANDOFF_DIR)/cnla_top/
	@{ cat flow/handoff/README_1_3.txt; echo; cat flow/handoff/README.txt; echo; \
	  echo "Built from commit $$(git describe --always --dirty 2>/dev/null || echo unknown) of the repository."; \
	  } > $(ECO_HANDOFF_DIR)/README.txt
	@cd $(ECO_HANDOFF_DIR) && sha256sum README.txt $$(find cnla_port cnla_top -type f | sort) > SHA256SUMS
	@echo "views: release 1.3 in $(ECO_HANDOFF_DIR): $$(cd $(ECO_HANDOFF_DIR) && find . -type f | wc -l) files"

views-check-eco:
	@mkdir -p $(HANDOFF_WORK)/logs
	@set -o pipefail; status=0; \
	  $(PYTHON_EXE) scripts/check_views.py --level cnla_port --handoff $(ECO_HANDOFF_DIR) --def $(ECO_PORT_DIR)/final.def \
	    --config signoff/cnla_port_$(ECO_NAME).toml --layer-map $(HANDOFF_LAYER_MAP) 2>&1 \
	    | tee $(HANDOFF_WORK)/logs/check_release_1_3_cnla_port.log || status=1; \
	  $(PYTHON_EXE) scripts/check_views.py --level cnla_top --handoff $(ECO_HANDOFF_DIR) --def $(TOP_DIR)/final.def \
	    --config signoff/cnla_top_$(ECO_NAME).toml --layer-map $(HANDOFF_LAYER_MAP) --partition cnla_port 2>&1 \
	    | tee $(HANDOFF_WORK)/logs/check_release_1_3_cnla_top.log || status=1; \
	  if [ $$status -ne 0 ]; then echo "views-check-eco: release 1.3's views disagree or could not be read"; exit 1; fi
	@echo "views-check-eco: release 1.3's views of both levels agree"

# Require the same proof not to pass on release 1.2's final netlist, which
# lacks the change. Only exit 0 passes the proof, and here the checker ends
# with no answer (exit 2) after about five minutes, as it may on a real difference.
ECO_RELEASE_EQUIV_DIR = $(ECO_PORT_DIR)/equiv_release

.PHONY: equiv-patch-eco-fail
equiv-patch-eco-fail: $(PORT_DIR)/6_final.v $(ECO_PORT_SYNTH_DIR)/netlist.v
	@rm -rf $(ECO_RELEASE_EQUIV_DIR)
	@mkdir -p $(ECO_RELEASE_EQUIV_DIR)
	@cp $(PORT_DIR)/6_final.v $(ECO_RELEASE_EQUIV_DIR)/netlist.v
	@cp -r $(ECO_PORT_SYNTH_DIR)/stages $(ECO_RELEASE_EQUIV_DIR)/stages
	@if EQUIV_LIBS="$(strip $(SLOW_LIBS))" EQUIV_SOURCES="$(ECO_PORT_RTL)" \
	    EQUIV_CLOCKS="rx_clk core_clk scan_clk" EQUIV_PARAMETERS="$(PORT_PARAMETERS)" \
	    EQUIV_DROP_PORTS="scan_out" EQUIV_BUDGET_S=3600 THREADS=$(THREADS) \
	    $(call EQUIV_LEVEL,cnla_port,$(ECO_RELEASE_EQUIV_DIR)) > $(ECO_RELEASE_EQUIV_DIR)/run.log 2>&1; then \
	  cat $(ECO_RELEASE_EQUIV_DIR)/run.log; echo "equiv-patch-eco-fail: release 1.2's netlist was proved equal to the patched RTL"; exit 1; \
	fi
	@grep -E 'Verdict' $(ECO_RELEASE_EQUIV_DIR)/run.log \
	  || { cat $(ECO_RELEASE_EQUIV_DIR)/run.log; echo "equiv-patch-eco-fail: the check gave no verdict"; exit 1; }
	@echo "equiv-patch-eco-fail: the proof does not pass on release 1.2's netlist, as it must not"

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/6_final.v: $(ECO_TOP_DIR)/final.gds
	@test -f $@

$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/final.gds
	@test -f $@
