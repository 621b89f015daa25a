# Drop count through a long export stall

DROP_STALL_BUILD := $(BUILD)/drop_stall
DROP_STALL_BENCH := tb/cnla_model_pkg.sv tb/cnla_frame_pkg.sv tb/cnla_scoreboard_pkg.sv tb/cnla_clock_source.sv \
  tb/cnla_mac_driver.sv tests/stall/drop_stall_tb.sv
DROP_STALL_PORT ?= 3

.PHONY: sim-drop-stall

$(DROP_STALL_BUILD)/obj/drop_stall: $(SIM_RTL) $(SIM_MODELS) $(DROP_STALL_BENCH)
	mkdir -p $(DROP_STALL_BUILD)
	$(SIM_VERILATOR) --top-module drop_stall_tb -Mdir $(DROP_STALL_BUILD)/obj -o drop_stall \
	  $(SIM_RTL) $(SIM_MODELS) $(DROP_STALL_BENCH) > $(DROP_STALL_BUILD)/build.log 2>&1 \
	  || (tail -20 $(DROP_STALL_BUILD)/build.log; exit 1)

# Require both the exit status and the verdict line, so that a crash or a cut log fails
sim-drop-stall: $(DROP_STALL_BUILD)/obj/drop_stall
	@echo "sim-drop-stall: port $(DROP_STALL_PORT), log in $(DROP_STALL_BUILD)/run.log"
	@$(PIN) $< +port=$(DROP_STALL_PORT) 2>&1 | tee $(DROP_STALL_BUILD)/run.log; status=$${PIPESTATUS[0]}; \
	  [ $$status -eq 0 ] && grep -q '^drop stall: PASS' $(DROP_STALL_BUILD)/run.log
