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

.PHONY: all synth floorplan pdn global place flow-ci place-checks check-selftest layout-image clean-flow FORCE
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
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/place_global.tcl flow/scan.tcl flow/spares.tcl flow/spare_spread.py,$(OPENROAD) -version)
$(FLOW)/place.hash: $(FLOW)/global.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/place.tcl,$(OPENROAD) -version)

# STAGES
define run_logged
	@echo "$(1) -> $(2)"
	@start=$$(date +%s); \
	git describe --always --dirty=+ 2>/dev/null > $(2).commit || true; \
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

# CHECKS
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SINK_COUNT = $(PYTHON) scripts/sink_count.py $(foreach lib,$(SLOW_LIBERTY),--liberty $(lib))
CHECK_DESIGN = $(OPENROAD_RUN) scripts/check_design.tcl
CHECK_FLOORPLAN = $(OPENROAD_PYTHON) scripts/check_floorplan.py --synth-report $(FLOW)/reports/synth_cells.txt

# The synthesized netlist has no scan yet. Stitching gives every register but a chain's last one more sink (the next
# flop's scan input), so the synthesized netlist is held one under the routed limit of 24.
SYNTH_SINK_LIMIT := 23

# Every check runs, and the target fails if any of them failed.
flow-ci: $(FLOW)/global.odb
	@status=0; \
	$(SINK_COUNT) $(FLOW)/synth.v --limit $(SYNTH_SINK_LIMIT) --report $(FLOW)/reports/sink_count.txt || status=1; \
	for mode in func shift; do \
		CHECK_DB=$(FLOW)/global.odb CHECK_SDC=constraints/$$mode.sdc $(CHECK_DESIGN) > $(FLOW)/logs/check_$$mode.log 2>&1 || status=1; \
		grep '^check_design:' $(FLOW)/logs/check_$$mode.log || status=1; \
	done; \
	$(CHECK_FLOORPLAN) $(FLOW)/global.odb 2>&1 | grep -v ORD-0039 || status=1; \
	$(OPENROAD_PYTHON) scripts/check_spares.py --stage global $(FLOW)/global.odb 2>&1 | grep -v ORD-0039 || status=1; \
	exit $$status

place-checks: $(FLOW)/place.odb
	@status=0; \
	CHECK_DB=$(FLOW)/place.odb CHECK_SDC=constraints/func.sdc $(CHECK_DESIGN) > $(FLOW)/logs/check_place.log 2>&1 || status=1; \
	grep '^check_design:' $(FLOW)/logs/check_place.log || status=1; \
	$(CHECK_FLOORPLAN) $(FLOW)/place.odb 2>&1 | grep -v ORD-0039 || status=1; \
	$(OPENROAD_PYTHON) scripts/check_spares.py --stage placed $(FLOW)/place.odb 2>&1 | grep -v ORD-0039 || status=1; \
	UNIT_PATHS_DB=$(FLOW)/place.odb UNIT_PATHS_TABLE=$(FLOW)/reports/unit_paths.tsv \
		$(OPENROAD_RUN) scripts/unit_paths.tcl > $(FLOW)/logs/unit_paths.log 2>&1 || status=1; \
	$(PYTHON) scripts/unit_paths.py $(FLOW)/reports/unit_paths.tsv --stage placed || status=1; \
	exit $$status

# LAYOUT PICTURES
# The placed picture shows the macros, keep-outs and supply pins. The unit picture colours every cell by its unit,
# from the final DEF once the flow has written it, else from the placed one.
LAYOUT_IMAGE := runs/place_layout.png
UNITS_IMAGE := runs/layout_units.png
comma := ,
LEFS := $(subst $() ,$(comma),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
UNITS_DEF = $(if $(wildcard $(FLOW)/final.def),$(FLOW)/final.def,$(FLOW)/place.def)
layout-image: $(FLOW)/place.odb
	@printf 'read_db %s\nwrite_def %s\n' $< $(FLOW)/place.def > $(FLOW)/write_def.tcl
	@$(OPENROAD_RUN) $(FLOW)/write_def.tcl > $(FLOW)/logs/write_def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd layout=$(FLOW)/place.def -rd lefs=$(LEFS) -rd image=$(LAYOUT_IMAGE)
	klayout -zz -r scripts/layout_units.py -rd layout=$(UNITS_DEF) -rd lefs=$(LEFS) -rd image=$(UNITS_IMAGE)

# CHECK SELF-TEST
# Each check must fail on its bad input in tests/cases/flow, with the message that names the fault.
SELFTEST := build/flow-selftest
CASES := tests/cases/flow
define expect_failure
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
		echo "check-selftest: $(1) passed a bad input"; exit 1; \
	elif grep -q -- '$(3)' $(SELFTEST)/$(1).log; then \
		echo "check-selftest: $(1) failed as it should ($(3))"; \
	else \
		echo "check-selftest: $(1) failed for another reason:"; tail -n 5 $(SELFTEST)/$(1).log; exit 1; \
	fi
endef
define edited_database
	@CASE_INPUT=$(FLOW)/global.odb CASE_OUTPUT=$(SELFTEST)/$(1).odb $(OPENROAD_RUN) $(CASES)/$(1).tcl > $(SELFTEST)/$(1).edit.log 2>&1
endef

check-selftest: $(FLOW)/global.odb
	@mkdir -p $(SELFTEST)
	$(call expect_failure,sink_count,$(SINK_COUNT) $(CASES)/sink_merged_copy.v,drives 26 sinks)
	$(call expect_failure,unit_paths,$(PYTHON) scripts/unit_paths.py $(CASES)/unit_paths_spread.tsv --stage routed,spread 2.038 ns)
	$(call expect_failure,unmatched_exception,CHECK_DB=$(FLOW)/global.odb CHECK_SDC=$(CASES)/unmatched_exception.sdc $(CHECK_DESIGN),STA-0349)
	$(call expect_failure,stopped_clock_gate,CHECK_DB=$(FLOW)/global.odb CHECK_SDC=$(CASES)/stopped_clock_gate.sdc $(CHECK_DESIGN),unclocked register)
	$(call edited_database,overlapping_macros)
	$(call expect_failure,overlapping_macros,CHECK_DB=$(SELFTEST)/overlapping_macros.odb CHECK_SDC=constraints/func.sdc $(CHECK_DESIGN),overlaps)
	$(call edited_database,cut_macro_straps)
	$(call expect_failure,cut_macro_straps,CHECK_DB=$(SELFTEST)/cut_macro_straps.odb CHECK_SDC=constraints/func.sdc $(CHECK_DESIGN),VDD grid is broken)
	$(call edited_database,flipped_long_bank)
	$(call expect_failure,flipped_long_bank,$(CHECK_FLOORPLAN) $(SELFTEST)/flipped_long_bank.odb,u_acc_long must be R0)
	$(call edited_database,spare_on_supply)
	$(call expect_failure,spare_on_supply,$(OPENROAD_PYTHON) scripts/check_spares.py --stage global $(SELFTEST)/spare_on_supply.odb,on the supply net VDD)
	$(call edited_database,moved_spare_group)
	$(call expect_failure,moved_spare_group,$(OPENROAD_PYTHON) scripts/check_spares.py --stage global $(SELFTEST)/moved_spare_group.odb,farther than 150 um from a group)

clean-flow:
	rm -rf $(FLOW)

include flow/checks.mk
include flow/backend.mk
include flow/signoff_checks.mk
include flow/views.mk
include flow/gating_rules.mk
include flow/eco_rehearsal.mk
include flow/apply_reset.mk
