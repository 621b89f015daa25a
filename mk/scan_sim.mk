# Scan shift simulation of the netlists

include tools/tools.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

.PHONY: scan-sim scan-sim-port scan-sim-top scan-chains-port scan-chains-top scan-always

SCAN_SIM_BUILD = $(BUILD)/scan_sim
SCAN_BENCH = tb/scan/scan_shift_tb.sv

# Kit cell models
SCAN_KIT_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES = $(addprefix $(SCAN_KIT_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
SCAN_FLAVOUR_FILES = $(foreach flavour,L SL,$(patsubst $(SCAN_KIT_DIR)/%.v,$(SCAN_SIM_BUILD)/models/%_$(flavour).v,$(SCAN_KIT_FILES)))
SCAN_MODELS = $(SCAN_KIT_FILES) $(SCAN_FLAVOUR_FILES) $(SCAN_KIT_DIR)/empty.v \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# The kit has models of its RVT cells only. Copy them under the LVT and SLVT
# names, since the flavours differ in timing alone and specify blocks are off.
$(SCAN_SIM_BUILD)/models/%_L.v: $(SCAN_KIT_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_SIM_BUILD)/models/%_SL.v: $(SCAN_KIT_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Partition: the routed netlist
SCAN_PORT_NETLIST ?= $(BUILD)/cnla_port/6_final.v
SCAN_PORT_LOG ?= $(BUILD)/cnla_port/logs/3_place.log
SCAN_PORT_DIR ?= $(SCAN_SIM_BUILD)/port
SCAN_PORT_CHAINS ?= $(SCAN_PORT_DIR)/scan_chains_pkg.sv

# Top: the routed netlist once it exists, the placed one before
SCAN_TOP_ROUTED = $(BUILD)/cnla_top/6_final.v
SCAN_TOP_PLACED = $(SCAN_SIM_BUILD)/netlist/cnla_top_3_place.v
SCAN_TOP_NETLIST ?= $(if $(wildcard $(SCAN_TOP_ROUTED)),$(SCAN_TOP_ROUTED),$(SCAN_TOP_PLACED))
SCAN_TOP_PORT_NETLIST ?= $(SCAN_PORT_NETLIST)
SCAN_TOP_LOG ?= $(BUILD)/cnla_top/logs/3_place.log
SCAN_TOP_DIR ?= $(SCAN_SIM_BUILD)/top
SCAN_TOP_CHAINS ?= $(SCAN_TOP_DIR)/scan_chains_pkg.sv

$(SCAN_TOP_PLACED): $(BUILD)/cnla_top/3_place.odb flow/lib/write_netlist.tcl
	@mkdir -p $(dir $@)
	@PLACED_DB=$< PLACED_NETLIST=$@ $(PNR) -exit flow/lib/write_netlist.tcl \
	  > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
	@echo "scan-sim: wrote $@"

# Trace the chains of a netlist and hold them to the flow's log
# $(1): run folder, $(2): netlists, the top's first, $(3): top module, $(4): MODULE=LOG pairs
define scan_trace
	@mkdir -p $(1)
	@echo "scan-sim: tracing the chains of $(firstword $(2))"
	@python3 scripts/scan_chains.py $(addprefix --netlist ,$(2)) --top $(3) $(addprefix --log ,$(4)) \
	  --package $(1)/scan_chains_pkg.sv --table $(1)/chains.txt
endef

# Shift through every chain and judge each
# $(1): level, $(2): run folder, $(3): netlists, $(4): chain package, $(5): the design's wrapper
define scan_shift
	@mkdir -p $(2)
	@printf '%s\n' $(SCAN_MODELS) $(3) $(4) $(5) $(SCAN_BENCH) > $(2)/files.f
	@echo "scan-sim: $(1), $(firstword $(3)), chains from $(4), log in $(2)/sim.log"
	@{ $(call SIM_NETLIST,$(2)/files.f,scan_shift_tb); echo $$? > $(2)/sim.status; } 2>&1 | tee $(2)/sim.log
	@status=$$(cat $(2)/sim.status); \
	  chains=$$(sed -n 's/.*int CHAINS = \([0-9]*\);.*/\1/p' $(4)); \
	  passed=$$(grep -c '^PASS chain' $(2)/sim.log); \
	  if [ "$$status" = 0 ] && [ -n "$$chains" ] && [ "$$passed" = "$$chains" ] && grep -q '^SCAN PASS' $(2)/sim.log; then \
	    echo "scan-sim: $(1) passed, $$passed of $$chains chains"; \
	  else \
	    echo "scan-sim: $(1) FAILED, $$passed of $${chains:-?} chains passed, simulator exit $$status"; exit 1; \
	  fi
endef

# Trace on every run, so that each run shows the lengths beside the log's
$(SCAN_PORT_DIR)/scan_chains_pkg.sv: $(SCAN_PORT_NETLIST) $(SCAN_PORT_LOG) scripts/scan_chains.py scan-always
	$(call scan_trace,$(SCAN_PORT_DIR),$(SCAN_PORT_NETLIST),cnla_port,cnla_port=$(SCAN_PORT_LOG))

$(SCAN_TOP_DIR)/scan_chains_pkg.sv: $(SCAN_TOP_NETLIST) $(SCAN_TOP_PORT_NETLIST) $(SCAN_TOP_LOG) $(SCAN_PORT_LOG) scripts/scan_chains.py scan-always
	$(call scan_trace,$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST) $(SCAN_TOP_PORT_NETLIST),cnla_top,cnla_top=$(SCAN_TOP_LOG) cnla_port=$(SCAN_PORT_LOG))

scan-chains-port: $(SCAN_PORT_CHAINS)
scan-chains-top: $(SCAN_TOP_CHAINS)

scan-sim-port: $(SCAN_PORT_CHAINS) $(SCAN_MODELS)
	$(call scan_shift,partition,$(SCAN_PORT_DIR),$(SCAN_PORT_NETLIST),$(SCAN_PORT_CHAINS),tb/scan/scan_port_dut.sv)

scan-sim-top: $(SCAN_TOP_CHAINS) $(SCAN_MODELS)
	$(call scan_shift,top,$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST) $(SCAN_TOP_PORT_NETLIST),$(SCAN_TOP_CHAINS),tb/scan/scan_top_dut.sv)

scan-sim: scan-sim-port scan-sim-top
