# Port partition unit bench

PORT_UNIT_LIST := tests/unit/port/port_unit.f
PORT_UNIT_FILES := $(shell cat $(PORT_UNIT_LIST))
PORT_UNIT_BUILD := build/port_rtl/unit
PORT_UNIT_DEPTH ?= 16

.PHONY: unit-port

unit-port: $(PORT_UNIT_BUILD)/depth$(PORT_UNIT_DEPTH)/Vport_unit_tb
	$<

$(PORT_UNIT_BUILD)/depth%/Vport_unit_tb: $(PORT_UNIT_FILES) $(PORT_UNIT_LIST)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-INITIALDLY \
	  --top-module port_unit_tb -GEB_DEPTH=$* -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(PORT_UNIT_BUILD)/depth$* -f $(PORT_UNIT_LIST)
