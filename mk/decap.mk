# Decoupling budget

include tools/tools.mk

.PHONY: decap-budget-port decap-budget-top decap-budget-fail-check

FLOW_HOME ?= /opt/orfs/flow

# DECAP_BUILD is the build folder whose databases are read, such as a copy of
# a release's build, which is then only read. A final database is read with
# the hand-off views' parasitics of the corner, and any other stage with wires
# estimated from placement; DECAP_PARASITICS names a SPEF file or placement.
DECAP_BUILD ?= $(BUILD)
DECAP_STAGE ?= 4_cts
DECAP_CORNER ?= TT
DECAP_OUT := $(BUILD)/decap
DECAP_SCRIPT = scripts/decap_budget.tcl
decap_parasitics = $(or $(DECAP_PARASITICS),$(if $(filter 6_final,$(DECAP_STAGE)),$(DECAP_BUILD)/$(1)/views_$(DECAP_CORNER).spef,placement))

# Build the stage first only where the databases are this build's own
decap_inputs = $(if $(filter $(BUILD),$(DECAP_BUILD)),$(DECAP_BUILD)/$(1)/$(DECAP_STAGE).odb)

# Run the budget of one level and show its table
# $(1): level, $(2): stage, $(3): corner, $(4): parasitics, $(5): output stem
define decap_budget
	@mkdir -p $(DECAP_OUT)
	@echo "decap: $(1) $(2) at $(3) from $(DECAP_BUILD), log in $(5).log"
	@BUILD=$(DECAP_BUILD) FLOW_HOME=$(FLOW_HOME) DECAP_LEVEL=$(1) DECAP_STAGE=$(2) DECAP_CORNER=$(3) \
	  DECAP_PARASITICS=$(4) DECAP_OUT=$(5).txt $(PNR) -exit $(DECAP_SCRIPT) > $(5).log 2>&1; status=$$?; \
	  grep -E '^(Inputs|Corner|Parasitics|Nets|Decap|Error): ' $(5).log; \
	  grep -E '^\[ERROR' $(5).log; \
	  [ $$status -eq 0 ] || { echo "decap: the $(1) budget failed"; exit 1; }
endef

decap-budget-port: $(call decap_inputs,cnla_port)
	$(call decap_budget,cnla_port,$(DECAP_STAGE),$(DECAP_CORNER),$(call decap_parasitics,cnla_port),$(DECAP_OUT)/cnla_port_$(DECAP_STAGE))

decap-budget-top: $(call decap_inputs,cnla_top) $(if $(filter $(BUILD),$(DECAP_BUILD)),$(DECAP_BUILD)/cnla_port/cnla_port_$(DECAP_CORNER).lib)
	$(call decap_budget,cnla_top,$(DECAP_STAGE),$(DECAP_CORNER),$(call decap_parasitics,cnla_top),$(DECAP_OUT)/cnla_top_$(DECAP_STAGE))

# Show that the budget stops on bad inputs: a stage that the build lacks, the
# slow corner, and a parasitics file that is not there must each fail with a
# message naming the fault and write no budget. A tolerance of 0.01% on the
# Liberty views' cycle energy against the power engine's must stop it too.
DECAP_FAIL := $(DECAP_OUT)/fail_check

# Run the partition's budget and require it to fail
# $(1): run name, $(2): stage, $(3): corner, $(4): parasitics, $(5): expected message,
# $(6): further settings
define decap_must_fail
	@echo "decap-budget-fail-check: $(1) run"
	@if $(6) BUILD=$(DECAP_BUILD) FLOW_HOME=$(FLOW_HOME) DECAP_LEVEL=cnla_port DECAP_STAGE=$(2) DECAP_CORNER=$(3) \
	    DECAP_PARASITICS=$(4) DECAP_OUT=$(DECAP_FAIL)/$(1).txt $(PNR) -exit $(DECAP_SCRIPT) > $(DECAP_FAIL)/$(1).log 2>&1; then \
	  echo "decap-budget-fail-check: the $(1) run passed"; exit 1; fi
	@grep '^Error: decap budget' $(DECAP_FAIL)/$(1).log \
	  || { echo "decap-budget-fail-check: the $(1) run failed without the script's message"; exit 1; }
	@grep -q '^Error: decap budget: .*$(5)' $(DECAP_FAIL)/$(1).log \
	  || { echo "decap-budget-fail-check: the $(1) run gave no error saying: $(5)"; exit 1; }
	@[ ! -e $(DECAP_FAIL)/$(1).txt ] || { echo "decap-budget-fail-check: the $(1) run wrote a budget"; exit 1; }
endef

decap-budget-fail-check: $(call decap_inputs,cnla_port)
	@rm -rf $(DECAP_FAIL) && mkdir -p $(DECAP_FAIL)
	$(call decap_must_fail,missing,9_absent,TT,placement,database is missing)
	$(call decap_must_fail,slow,$(DECAP_STAGE),SS,placement,but the budget is taken at the typical corner)
	$(call decap_must_fail,spef,$(DECAP_STAGE),TT,$(DECAP_FAIL)/none.spef,parasitics file is missing)
	$(call decap_must_fail,liberty,$(DECAP_STAGE),TT,placement,but the power engine,DECAP_LIBERTY_TOLERANCE=0.0001)
	@echo "decap-budget-fail-check: the budget stopped on a missing stage, the slow corner, a missing parasitics file and a Liberty sum off the power engine's"
