# Cell growth from synthesis to the final layout

BUILD ?= build
GROWTH_DIR ?= $(BUILD)/checks
SPARE_PREFIX ?= spare_
DECAP_PREFIX ?= decap_

.PHONY: cell-growth cell-growth-port cell-growth-top

cell-growth: cell-growth-port cell-growth-top

# Count one level's cells by class at every stage of the build as it stands
# The stages are not rebuilt, so that a release build can be read in place:
# make cell-growth BUILD=/path/to/release GROWTH_DIR=build/checks/release
# $(1): level
define cell_growth
	@mkdir -p $(GROWTH_DIR)
	@echo "growth: $(1), table in $(GROWTH_DIR)/cell_growth_$(1).rst, log in $(GROWTH_DIR)/cell_growth_$(1).log"
	@set -o pipefail; python3 scripts/cell_growth.py --level $(1) --netlist $(BUILD)/synth/$(1)/netlist.v \
	  --stages $(BUILD)/$(1) --output $(GROWTH_DIR)/cell_growth_$(1).rst \
	  --spare-prefix $(SPARE_PREFIX) --decap-prefix $(DECAP_PREFIX) 2>&1 | tee $(GROWTH_DIR)/cell_growth_$(1).log
endef

cell-growth-port:
	$(call cell_growth,cnla_port)

cell-growth-top:
	$(call cell_growth,cnla_top)
