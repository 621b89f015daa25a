# Service-tag ECO of the partition (release 1.3)

include tools/tools.mk

.PHONY: eco-sources synth-port-eco eco-always

BUILD ?= build
ECO_NAME = service_tag
ECO_PATCH_DIR = eco/$(ECO_NAME)
ECO_SRC = $(BUILD)/eco/$(ECO_NAME)
ECO_PATCHES = $(ECO_PATCH_DIR)/rtl.patch $(wildcard $(ECO_PATCH_DIR)/tb.patch)
ECO_COPIED = $(sort $(shell find rtl tb -type f))

# Copy the release's RTL and bench, then apply the patches to the copy.
# The stamp holds the content of both, so a new date alone copies nothing.
eco-sources: $(ECO_SRC)/applied.txt

$(ECO_SRC)/inputs.sha256: eco-always
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(ECO_SRC) changed"; fi

$(ECO_SRC)/applied.txt: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@cd $(ECO_SRC) && sha256sum $$(find rtl tb -type f | sort) > applied.txt
	@echo "eco: patched sources in $(ECO_SRC)"

# Synthesize the patched partition as the release's synthesis does
ECO_PORT_SYNTH_DIR = $(BUILD)/synth/cnla_port_$(ECO_NAME)
ECO_PORT_RTL = $(ECO_SRC)/rtl/cnla_pkg.sv $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)))

synth-port-eco: $(ECO_PORT_SYNTH_DIR)/netlist.v

$(ECO_PORT_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied.txt synth-always
	$(call input_stamp,$@,$(ECO_PORT_RTL) constraints/cnla_port.func.sdc $(SYNTH_SETUP) $(SLOW_LIBS),$(PORT_PARAMETERS))

$(ECO_PORT_SYNTH_DIR)/netlist.v: $(ECO_PORT_SYNTH_DIR)/inputs.sha256
	$(call synthesize,cnla_port,$(ECO_PORT_SYNTH_DIR),$(PORT_PARAMETERS),$(SLOW_LIBS),$(ECO_PORT_RTL))
