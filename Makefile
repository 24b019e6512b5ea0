SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# Yosys's ABC stalls where TMPDIR is a long path.
export TMPDIR := /tmp
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads 8
OPENROAD_PYTHON = $(OPENROAD) -python -exit -no_splash
PYTHON ?= python3

# DESIGN
export BUILD_DIR ?= build/flow
FLOW := $(BUILD_DIR)
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
SETTINGS := flow/config.tcl flow/libraries.tcl

.PHONY: all synth floorplan pdn global place flow-ci checks check-selftest clean-flow FORCE
all: place

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
global: $(FLOW)/global.odb
place: $(FLOW)/place.odb

# STAGE INPUTS
# A stage is redone when the content of its inputs or the tool's version changes, not their dates: each .hash file
# is rewritten only when it would differ, because build/ outlives the checkouts that are laid over it.
define hash
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/synth.hash: FORCE
	$(call hash,$(RTL) $(SETTINGS) flow/synth.tcl flow/abc.script flow/scan_map.v,$(YOSYS) -V)
$(FLOW)/floorplan.hash: $(FLOW)/synth.v FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/floorplan.tcl,$(OPENROAD) -version)
$(FLOW)/pdn.hash: $(FLOW)/floorplan.odb FORCE
	$(call hash,$< $(SETTINGS) flow/pdn.tcl,$(OPENROAD) -version)
$(FLOW)/global.hash: $(FLOW)/pdn.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/place_global.tcl flow/scan.tcl,$(OPENROAD) -version)
$(FLOW)/place.hash: $(FLOW)/global.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/place.tcl,$(OPENROAD) -version)

# STAGES
define run_logged
	@echo "$(1) -> $(2)"
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then \
		echo "$$(( $$(date +%s) - start )) s" > $(2).seconds; \
	else \
		tail -n 30 $(2); exit 1; \
	fi
endef

$(FLOW)/synth.v: $(FLOW)/synth.hash
	$(call run_logged,$(YOSYS) -c flow/synth.tcl,$(FLOW)/logs/synth.log)
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.hash
	$(call run_logged,$(OPENROAD_RUN) flow/floorplan.tcl,$(FLOW)/logs/floorplan.log)
$(FLOW)/pdn.odb: $(FLOW)/pdn.hash
	$(call run_logged,$(OPENROAD_RUN) flow/pdn.tcl,$(FLOW)/logs/pdn.log)
$(FLOW)/global.odb: $(FLOW)/global.hash
	$(call run_logged,$(OPENROAD_RUN) flow/place_global.tcl,$(FLOW)/logs/global.log)
$(FLOW)/place.odb: $(FLOW)/place.hash
	$(call run_logged,$(OPENROAD_RUN) flow/place.tcl,$(FLOW)/logs/place.log)

clean-flow:
	rm -rf $(FLOW)
