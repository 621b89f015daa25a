# Power by group, cell class and cause

# POWER_RESULTS is a build folder with a release's final results, which are only
# read, and POWER_TOP and POWER_PORT name the sign-off configurations in it.
# Release 1.3's tables came from its own build with
# POWER_TOP=cnla_top_service_tag and POWER_PORT=cnla_port_service_tag.
POWER_RESULTS ?= $(BUILD)
POWER_TOP ?= cnla_top
POWER_PORT ?= cnla_port
POWER_OUT := $(BUILD)/power
FLOW_HOME ?= /opt/orfs/flow
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
POWER_TABLE = python3 scripts/power_table.py

# The top's bench with the SRAM access counters bound into the RTL
POWER_SIM := $(POWER_OUT)/sim
POWER_BIND := tests/power/sram_access_count.sv
POWER_WORKLOAD := +test=workload +seed=1

.PHONY: power-table power-sram-counts power-sim-build power-fail-check

power-sim-build: $(POWER_SIM)/obj/bench

$(POWER_SIM)/obj/bench: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(POWER_BIND)
	mkdir -p $(POWER_SIM)
	$(SIM_VERILATOR) --top-module cnla_tb -Mdir $(POWER_SIM)/obj -o bench $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	  $(POWER_BIND) > $(POWER_SIM)/build.log 2>&1 || (tail -20 $(POWER_SIM)/build.log; exit 1)

# The workload run with the counters, over sign-off's power window (the whole run
# unless POWER_FROM_NS / POWER_TO_NS are given)
POWER_WINDOW = $(if $(POWER_FROM_NS),+power_from_ns=$(POWER_FROM_NS)) $(if $(POWER_TO_NS),+power_to_ns=$(POWER_TO_NS))

$(POWER_SIM)/workload.log: $(POWER_SIM)/obj/bench
	$(POWER_SIM)/obj/bench $(POWER_WORKLOAD) $(POWER_WINDOW) +period_ns=$(SIM_PERIOD_NS) > $@.tmp 2>&1
	grep -q '^BENCH PASS' $@.tmp || (tail -20 $@.tmp; exit 1)
	grep -c '^POWER sram ' $@.tmp | grep -qx 18 || (echo "power: the run gave no count for all 18 SRAMs"; exit 1)
	mv $@.tmp $@

power-sram-counts: $(POWER_SIM)/workload.log
	@grep '^POWER sram ' $<

# Cell LEFs of the kit, the memories and the partition as built in POWER_RESULTS
POWER_LEFS = $(foreach vt,R L SL,--lef $(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_TOP_LEFS = $(POWER_LEFS) --lef $(POWER_PLATFORM)/lef/fakeram_256x128.lef \
  --lef $(POWER_PLATFORM)/lef/fakeram_256x64.lef --lef $(POWER_RESULTS)/$(POWER_PORT)/cnla_port.lef
# Synthesized netlists. In release 1.3 both are release 1.2's, since the
# partition's change was made on its final layout.
POWER_TOP_SYNTH ?= $(POWER_RESULTS)/synth/cnla_top/netlist.v
POWER_PORT_SYNTH ?= $(POWER_RESULTS)/synth/cnla_port/netlist.v

# Both levels' tables; the top's take the SRAM counts of the workload run
power-table: $(POWER_SIM)/workload.log
	@mkdir -p $(POWER_OUT)
	$(POWER_TABLE) --results $(POWER_RESULTS) --config $(POWER_PORT) --synth $(POWER_PORT_SYNTH) \
	  $(POWER_LEFS) --out $(POWER_OUT)/$(POWER_PORT).rst
	$(POWER_TABLE) --results $(POWER_RESULTS) --config $(POWER_TOP) --synth $(POWER_TOP_SYNTH) \
	  $(POWER_TOP_LEFS) --partition-report $(POWER_RESULTS)/signoff/$(POWER_PORT)/report.json \
	  --sram-counts $(POWER_SIM)/workload.log \
	  $(addprefix --macro-lib ,$(wildcard $(POWER_RESULTS)/signoff/$(POWER_TOP)/power/macro*.lib)) \
	  --out $(POWER_OUT)/$(POWER_TOP).rst

# Show that the script stops on a bad input: the partition's results copied with
# instances.tsv cut in the middle of a line must fail, naming the file and line
POWER_FAIL := $(POWER_OUT)/fail_check
power-fail-check:
	@rm -rf $(POWER_FAIL) && mkdir -p $(POWER_FAIL)/signoff/$(POWER_PORT)/power $(POWER_FAIL)/signoff/$(POWER_PORT)/activity \
	  $(POWER_FAIL)/signoff/$(POWER_PORT)/layout
	@src=$(POWER_RESULTS)/signoff/$(POWER_PORT); dst=$(POWER_FAIL)/signoff/$(POWER_PORT); \
	  cp $$src/report.json $$dst/; cp $$src/power/clocks.log $$dst/power/; cp $$src/activity/activity.tcl $$dst/activity/; \
	  cp $$src/layout/final.v $$src/layout/final.def $$dst/layout/; \
	  head -c $$(( $$(stat -c %s $$src/power/instances.tsv) / 2 )) $$src/power/instances.tsv > $$dst/power/instances.tsv
	@if $(POWER_TABLE) --results $(POWER_FAIL) --config $(POWER_PORT) --synth $(POWER_PORT_SYNTH) $(POWER_LEFS) \
	    --out $(POWER_FAIL)/out.rst 2> $(POWER_FAIL)/stderr.txt; then \
	  echo "power-fail-check: the script took a truncated instances.tsv"; exit 1; fi
	@cat $(POWER_FAIL)/stderr.txt
	@grep -q 'ERROR: .*instances.tsv' $(POWER_FAIL)/stderr.txt || { echo "power-fail-check: no error naming instances.tsv"; exit 1; }
	@cp $(POWER_RESULTS)/signoff/$(POWER_PORT)/power/instances.tsv $(POWER_FAIL)/signoff/$(POWER_PORT)/power/
	@rm -f $(POWER_FAIL)/signoff/$(POWER_PORT)/layout/final.def
	@if $(POWER_TABLE) --results $(POWER_FAIL) --config $(POWER_PORT) --synth $(POWER_PORT_SYNTH) $(POWER_LEFS) \
	    --out $(POWER_FAIL)/out.rst 2> $(POWER_FAIL)/stderr.txt; then \
	  echo "power-fail-check: the script ran without final.def"; exit 1; fi
	@cat $(POWER_FAIL)/stderr.txt
	@grep -q 'ERROR: missing file: .*final.def' $(POWER_FAIL)/stderr.txt || { echo "power-fail-check: no error naming final.def"; exit 1; }
	@echo "power-fail-check: the script stopped on a truncated table and on a missing file"
