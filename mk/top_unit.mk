# Top unit benches

# Builds and runs are pinned like every other tool run
VERILATOR ?= verilator
TOP_UNIT_VERILATOR = $(PIN) $(VERILATOR)

TOP_UNIT_BUILD := build/top_rtl/unit
TOP_UNIT_UPDATE_LIST := tests/unit/top/top_update.f
TOP_UNIT_CORE_LIST := tests/unit/top/top_core.f
TOP_UNIT_SOURCES := $(shell cat $(TOP_UNIT_UPDATE_LIST) $(TOP_UNIT_CORE_LIST) | sort -u)

# Bench settings: the full count width with the real step interval, and a
# 19-bit count with a step every 62 cycles so that a wrap fits in a short run
TOP_UNIT_FULL := TIME_WIDTH=24 STEP_INTERVAL=2040
TOP_UNIT_REDUCED := TIME_WIDTH=19 STEP_INTERVAL=62

TOP_UNIT_VERILATOR_FLAGS := --binary --timing --assert -j 3 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --x-assign unique --x-initial unique

.PHONY: unit-top unit-top-verilator unit-top-simulator

unit-top: unit-top-verilator unit-top-simulator
	@echo "unit-top: every bench passed"

# Build and run each bench in Verilator
unit-top-verilator: $(TOP_UNIT_BUILD)/full/Vtop_update_tb $(TOP_UNIT_BUILD)/reduced/Vtop_update_tb \
  $(TOP_UNIT_BUILD)/core/Vtop_core_tb
	@echo "unit-top: update pipeline, full width, Verilator"
	$(PIN) $(TOP_UNIT_BUILD)/full/Vtop_update_tb +verilator+seed+1
	@echo "unit-top: update pipeline, reduced width, Verilator"
	$(PIN) $(TOP_UNIT_BUILD)/reduced/Vtop_update_tb +verilator+seed+1
	@echo "unit-top: core, Verilator"
	$(PIN) $(TOP_UNIT_BUILD)/core/Vtop_core_tb +verilator+seed+1

$(TOP_UNIT_BUILD)/full/Vtop_update_tb: $(TOP_UNIT_SOURCES) $(TOP_UNIT_UPDATE_LIST)
	@mkdir -p $(@D)
	$(TOP_UNIT_VERILATOR) $(TOP_UNIT_VERILATOR_FLAGS) --top-module top_update_tb $(addprefix -G,$(TOP_UNIT_FULL)) \
	  -Mdir $(@D) -f $(TOP_UNIT_UPDATE_LIST) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

$(TOP_UNIT_BUILD)/reduced/Vtop_update_tb: $(TOP_UNIT_SOURCES) $(TOP_UNIT_UPDATE_LIST)
	@mkdir -p $(@D)
	$(TOP_UNIT_VERILATOR) $(TOP_UNIT_VERILATOR_FLAGS) --top-module top_update_tb $(addprefix -G,$(TOP_UNIT_REDUCED)) \
	  -Mdir $(@D) -f $(TOP_UNIT_UPDATE_LIST) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

$(TOP_UNIT_BUILD)/core/Vtop_core_tb: $(TOP_UNIT_SOURCES) $(TOP_UNIT_CORE_LIST)
	@mkdir -p $(@D)
	$(TOP_UNIT_VERILATOR) $(TOP_UNIT_VERILATOR_FLAGS) --top-module top_core_tb \
	  -Mdir $(@D) -f $(TOP_UNIT_CORE_LIST) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Run the same benches in the four-state simulator
unit-top-simulator: $(TOP_UNIT_SOURCES)
	@echo "unit-top: update pipeline, full width, simulator"
	$(call SIM_RUN,$(TOP_UNIT_UPDATE_LIST),top_update_tb,$(TOP_UNIT_FULL))
	@echo "unit-top: update pipeline, reduced width, simulator"
	$(call SIM_RUN,$(TOP_UNIT_UPDATE_LIST),top_update_tb,$(TOP_UNIT_REDUCED))
	@echo "unit-top: core, simulator"
	$(call SIM_RUN,$(TOP_UNIT_CORE_LIST),top_core_tb,)
