# Synthesis and equivalence

include tools/tools.mk

.PHONY: synth-port synth-top equiv-port synth-always

# Slow corner libraries, RVT first so that its units hold
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# Sources of each level
PORT_RTL = rtl/cnla_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL = $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))
SYNTH_SETUP = tools/synth.tcl tools/tools.mk mk/synth.mk \
  constraints/derates.tcl constraints/drive_load.tcl /opt/signoff/sdc.tcl

# Partition parameters, such as EB_DEPTH=8; empty keeps the RTL's defaults
EB_DEPTH ?=
PORT_PARAMETERS = $(if $(EB_DEPTH),EB_DEPTH=$(EB_DEPTH))

PORT_SYNTH_DIR ?= build/synth/cnla_port
TOP_SYNTH_DIR ?= build/synth/cnla_top

synth-port: $(PORT_SYNTH_DIR)/netlist.v
synth-top: $(TOP_SYNTH_DIR)/netlist.v

# Record a hash of the inputs' content and the thread count, renewed only
# when either changes, so that a new date alone does not start synthesis
# again. Synthesis repeats exactly only at one thread count.
# $(1): stamp file, $(2): input files, $(3): settings
define input_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "settings: $(3)"; echo "threads: $(THREADS)"; $(SYNTH_VERSION); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "synth: inputs of $(dir $(1)) changed"; fi
endef

$(PORT_SYNTH_DIR)/inputs.sha256: synth-always
	$(call input_stamp,$@,$(PORT_RTL) constraints/cnla_port.func.sdc $(SYNTH_SETUP) $(SLOW_LIBS),$(PORT_PARAMETERS))

$(TOP_SYNTH_DIR)/inputs.sha256: synth-always
	$(call input_stamp,$@,$(TOP_RTL) constraints/cnla_top.func.sdc $(SYNTH_SETUP) $(SLOW_LIBS) $(SRAM_LIBS),)

# Synthesize one level and print its summary
# $(1): level, $(2): folder, $(3): parameters, $(4): Liberty files, $(5): sources
define synthesize
	@echo "synth: $(1) into $(2), log in $(2)/synth.log"
	@rm -f $(2)/netlist.v
	@SYNTH_LIBS="$(strip $(4))" SYNTH_SOURCES="$(strip $(5))" $(call SYNTH_LEVEL,$(1),$(2),$(3)) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; rm -f $(2)/netlist.v; exit 1; }
	@$(SYNTH_SUMMARY) $(2)/synth.log > $(2)/summary.txt
	@cat $(2)/summary.txt $(2)/cells.txt $(2)/timing.txt
endef

$(PORT_SYNTH_DIR)/netlist.v: $(PORT_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cnla_port,$(PORT_SYNTH_DIR),$(PORT_PARAMETERS),$(SLOW_LIBS),$(PORT_RTL))

$(TOP_SYNTH_DIR)/netlist.v: $(TOP_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cnla_top,$(TOP_SYNTH_DIR),,$(SLOW_LIBS) $(SRAM_LIBS),$(TOP_RTL))

# Prove the partition's netlist equal to its RTL. Scan outputs are left out
# of both sides, since scan insertion rewires them.
equiv-port: $(PORT_SYNTH_DIR)/netlist.v
	@EQUIV_LIBS="$(strip $(SLOW_LIBS))" EQUIV_SOURCES="$(PORT_RTL)" \
	  EQUIV_CLOCKS="rx_clk core_clk scan_clk" EQUIV_PARAMETERS="$(PORT_PARAMETERS)" \
	  EQUIV_DROP_PORTS="scan_out" EQUIV_BUDGET_S=3600 THREADS=$(THREADS) \
	  $(call EQUIV_LEVEL,cnla_port,$(PORT_SYNTH_DIR))

# Prove the top's netlist, partitions included, equal to its RTL. The SRAMs
# are compared at their pins, and scan outputs are left out of both sides.
TOP_CLOCKS = core_clk $(addprefix rx_clk,0 1 2 3 4 5 6 7) scan_clk

.PHONY: equiv-top
equiv-top: $(TOP_SYNTH_DIR)/netlist.v $(PORT_SYNTH_DIR)/netlist.v
	@EQUIV_LIBS="$(strip $(SLOW_LIBS) $(SRAM_LIBS))" EQUIV_SOURCES="$(TOP_RTL)" \
	  EQUIV_CLOCKS="$(TOP_CLOCKS)" EQUIV_DROP_PORTS="scan_out" EQUIV_BUDGET_S=3600 THREADS=$(THREADS) \
	  EQUIV_EXTRA_NETLISTS="$(PORT_SYNTH_DIR)/netlist.v" \
	  $(call EQUIV_LEVEL,cnla_top,$(TOP_SYNTH_DIR))
