# Service-tag bench

.PHONY: eco-bench eco-bench-release eco-bench-build eco-bench-fail

ECO_BENCH_BUILD = $(BUILD)/eco_bench
ECO_BENCH_DESIGNS = designs/cnla_top_service_tag.json designs/cnla_port_service_tag.json
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(SIM_MODELS) $(SIM_BENCH))
ECO_BENCH_CASES = +test=service_tag +seed=11
ECO_BENCH_DESKEW = +test=deskew +seed=12 +service_tag

# Build the patched bench as the release bench is built: $(call eco_bench_build,folder,RTL files)
define eco_bench_build
	mkdir -p $(1)
	$(SIM_VERILATOR) --top-module cnla_tb -Mdir $(1)/obj -o bench $(2) $(ECO_BENCH_FILES) \
	  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

$(ECO_BENCH_BUILD)/patched/obj/bench: $(ECO_SRC)/applied.txt
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/patched,$(addprefix $(ECO_SRC)/,$(SIM_RTL)))

$(ECO_BENCH_BUILD)/release/obj/bench: $(ECO_SRC)/applied.txt $(wildcard rtl/*.sv rtl/*/*.sv)
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/release,$(SIM_RTL))

eco-bench-build: $(ECO_BENCH_BUILD)/patched/obj/bench $(ECO_BENCH_BUILD)/release/obj/bench

# Run one bench run as the sign-off does, the core period last, and print its verdict and time:
# $(call eco_bench_run,folder,plusargs). The shell variables log and verdict hold the outcome.
eco_bench_run = name=$$(echo "$(2)" | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/run.$$name.log; \
	  $(1)/obj/bench $(2) +period_ns=$(SIM_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-60s %-20s %6s s\n' "$$name" "$${verdict:-NO VERDICT}" "$${cpu:-?}"

# Every run of both service-tag designs on the patched RTL must pass, and every
# service-tag case with it
eco-bench: $(ECO_BENCH_BUILD)/patched/obj/bench
	@echo "eco-bench: patched bench on the patched RTL, logs in $(ECO_BENCH_BUILD)/patched"
	@python3 scripts/eco_bench.py runs $(ECO_BENCH_DESIGNS) > $(ECO_BENCH_BUILD)/patched/runs.txt
	@failed=0; runs=0; total=0; \
	  while read -r args; do \
	    $(call eco_bench_run,$(ECO_BENCH_BUILD)/patched,$$args); \
	    runs=$$((runs + 1)); \
	    total=$$(echo "$$total $${cpu:-0}" | awk '{ print $$1 + $$2 }'); \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done < $(ECO_BENCH_BUILD)/patched/runs.txt; \
	  echo "eco-bench: $$runs runs, $$total s of simulation, $$failed failed"; \
	  python3 scripts/eco_bench.py judge $(ECO_BENCH_BUILD)/patched/run.$$(echo "$(ECO_BENCH_CASES)" | sed 's/^+//; s/ +/,/g').log \
	    || failed=$$((failed + 1)); \
	  [ $$failed -eq 0 ]

# On release 1.2's RTL the service-tag run must fail on exactly its positive
# cases, and the deskew run with a service tag must fail
eco-bench-release: $(ECO_BENCH_BUILD)/release/obj/bench
	@echo "eco-bench-release: patched bench on release 1.2's RTL, logs in $(ECO_BENCH_BUILD)/release"
	@status=0; \
	  $(call eco_bench_run,$(ECO_BENCH_BUILD)/release,$(ECO_BENCH_CASES)); \
	  python3 scripts/eco_bench.py judge --release $$log || status=1; \
	  $(call eco_bench_run,$(ECO_BENCH_BUILD)/release,$(ECO_BENCH_DESKEW)); \
	  if [[ "$$verdict" == "BENCH FAIL"* ]] && grep -q '^ERROR: deskew: [0-7] of 8 joins seen' $$log; then \
	    echo "eco-bench-release: $$name fails on release 1.2 with joins missing, as it must"; \
	  else \
	    echo "eco-bench-release: $$name gave $${verdict:-no verdict} on release 1.2 without missing joins"; status=1; \
	  fi; \
	  [ $$status -eq 0 ] && echo "eco-bench-release: release 1.2 fails every positive case and passes every negative one"; \
	  exit $$status

# Show that the case judge rejects logs that break its rules
eco-bench-fail:
	python3 tests/checks/eco_bench_fail.py --out $(ECO_BENCH_BUILD)/fail
