# Top-level testbench

SIM_BUILD := $(BUILD)/sim
SIM_PERIOD_NS := 0.8889

SIM_RTL := rtl/cnla_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/kit_cells.sv
SIM_BENCH := tb/cnla_model_pkg.sv tb/cnla_frame_pkg.sv tb/cnla_scoreboard_pkg.sv tb/cnla_clock_source.sv \
  tb/cnla_mac_driver.sv tb/cnla_export_monitor.sv tb/cnla_feedthrough_check.sv tb/cnla_tb.sv

# One line per run, as the sign-off configuration lists them
define SIM_RUNS
+test=workload +seed=1
+test=throughput +seed=10
+test=deskew +seed=2
+test=resets +seed=3
+test=reset_min +seed=4 +verilator+rand+reset+2 +verilator+seed+4
+test=overflow +seed=5
+test=config +seed=6
+test=review +seed=7
+test=cases +seed=8
+test=scan +seed=9
endef
export SIM_RUNS

SIM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(THREADS) --build-jobs $(THREADS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: sim sim-build sim-scrub sim-deskew sim-4state sim-4state-tag

sim-build: $(SIM_BUILD)/obj/bench

$(SIM_BUILD)/obj/bench: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)
	$(SIM_VERILATOR) --top-module cnla_tb -Mdir $(SIM_BUILD)/obj -o bench $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	  > $(SIM_BUILD)/build.log 2>&1 || (tail -20 $(SIM_BUILD)/build.log; exit 1)

# Full-count runs of the scrub step, too long for the sign-off's bench budget. Each waits
# about 8.4 million cycles for its entries to become idle, and takes several minutes.
define SIM_LONG_RUNS
+test=scrub +seed=21
+test=backpressure +seed=22
endef
export SIM_LONG_RUNS

# Run each line of a list as the sign-off does, the core period last: $(call SIM_LOOP,list)
SIM_LOOP = failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_BUILD)/run.$$name.log; \
	  $(SIM_BUILD)/obj/bench $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  printf '%-60s %-12s %6s s  %s\n' "$$name" "$${verdict:-NO VERDICT}" "$$cpu" "$$figures"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done <<< "$$$(1)"; \
	echo "$$failed run(s) failed"; \
	[ $$failed -eq 0 ]

sim: $(SIM_BUILD)/obj/bench
	@$(call SIM_LOOP,SIM_RUNS)

sim-scrub: $(SIM_BUILD)/obj/bench
	@$(call SIM_LOOP,SIM_LONG_RUNS)

# Deskew over more seeds than the sign-off's one, each drawing its own clock offsets and phases
define SIM_NEWLINE


endef
DESKEW_SEEDS ?= $(shell seq 1 20)
SIM_DESKEW_RUNS := $(foreach seed,$(DESKEW_SEEDS),+test=deskew +seed=$(seed)$(SIM_NEWLINE))
export SIM_DESKEW_RUNS

sim-deskew: $(SIM_BUILD)/obj/bench
	@$(call SIM_LOOP,SIM_DESKEW_RUNS)

# Four-state start: no control register, next-state value or control output may be
# unknown once its domain's reset has ended. The checker is bound into the RTL here only,
# since the sign-off bench may not reach inside the design.
SIM_XCHECK := tb/cnla_xcheck.sv

# Run one test with the checker bound and require every probe known: $(call SIM_XCHECK_RUN,log,plusargs)
SIM_XCHECK_RUN = $(if $(value SIM_FOUR_STATE),,echo "tools/tools.mk defines no SIM_FOUR_STATE"; exit 1;) \
	echo "$@: log in $(1)"; \
	$(call SIM_FOUR_STATE,$(SIM_BUILD)/four_state.f,cnla_tb,$(2) +period_ns=$(SIM_PERIOD_NS)) > $(1) 2>&1; status=$$?; \
	grep -E '^(ERROR|start-up|resets|xcheck|BENCH|records)' $(1) | head -40; \
	grep -q '^BENCH PASS' $(1) && [ $$status -eq 0 ] \
	&& grep -Eq '^xcheck: [1-9][0-9]* probes .* [1-9][0-9]* samples, 0 unknown$$' $(1)

sim-4state: $(SIM_BUILD)/four_state.f
	@$(call SIM_XCHECK_RUN,$(SIM_BUILD)/four_state.log,+test=xcheck +seed=11)

# Check the service-tag run the same way. It fails with two unknowns, because port 6's
# first frame ends before its opcode's beat and leaves that register at its start-up value.
sim-4state-tag: $(SIM_BUILD)/four_state.f
	@$(call SIM_XCHECK_RUN,$(SIM_BUILD)/four_state_tag.log,+test=service_tag +seed=11)

$(SIM_BUILD)/four_state.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_XCHECK)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_XCHECK) > $@
