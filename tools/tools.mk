# Tool commands

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

# Bound each tool by THREADS, and pin it to cores only where CPUS is given
THREADS ?= 4
CPUS ?=
PIN = $(if $(strip $(CPUS)),taskset -c $(CPUS))

SYNTH = $(PIN) env TMPDIR=/tmp gatesyn
PNR = $(PIN) laypnr -no_init -no_splash -threads $(THREADS)
SIMULATOR = $(PIN) poppy
EQUIV = $(PIN) eqcheck

# Synthesis of one level: $(call SYNTH_LEVEL,level,folder,parameters)
# with the Liberty files in SYNTH_LIBS
SYNTH_LEVEL = $(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) $(3)
SYNTH_VERSION = gatesyn --version
SYNTH_SUMMARY = grep -E '^synth:|FLOW-04[0-2]|ERROR'

# Equivalence of a level's netlist with its RTL:
# $(call EQUIV_LEVEL,level,folder), with the settings in EQUIV_* variables
EQUIV_LEVEL = $(PIN) tools/equiv.sh $(1) $(2)

# Four-state simulation of a file list: $(call SIM_RUN,list,top,parameters,plusargs)
SIM_RUN = $(SIMULATOR) sim -f $(1) --top $(2) $(addprefix -G,$(3)) --seed 1 --threads $(THREADS) $(4)

# Four-state run of the top-level testbench from an unknown start:
# $(call SIM_FOUR_STATE,list,top,plusargs)
SIM_FOUR_STATE = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(THREADS) $(3)

# Hooks that the layout scripts source for steps that only this router has
ROUTE_HOOKS = tools/hooks/route_repair.tcl
CLOCK_HOOKS = tools/hooks/clock_tree.tcl

# Gate-level run of a file list with the cells' specify blocks left out:
# $(call SIM_NETLIST,list,top,plusargs)
SIM_NETLIST = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --seed 1 --threads $(THREADS) $(3)

# Stop at once when one of the four tools is missing
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(TOOL_COMMANDS) found"

endif
