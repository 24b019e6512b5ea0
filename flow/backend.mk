# BACKEND
.PHONY: cts grt route eco eco2 final gds backend-reports sram-skew backend-selftest
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
eco2: $(FLOW)/eco2.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# STAGE INPUTS
$(FLOW)/cts.hash: $(FLOW)/place.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/cts.tcl flow/clock_balance.tcl flow/clock_channel.tcl flow/cts_repair.tcl flow/repair_chains.tcl flow/memory_hold.tcl flow/memory_clock.tcl,$(OPENROAD) -version)
$(FLOW)/grt.hash: $(FLOW)/cts.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/route_global.tcl flow/repair_chains.tcl flow/memory_hold.tcl,$(OPENROAD) -version)
$(FLOW)/route.hash: $(FLOW)/grt.odb FORCE
	$(call hash,$< $(SETTINGS) flow/route_detail.tcl,$(OPENROAD) -version)
ECO_SCRIPTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_room.tcl flow/memory_hold.tcl flow/memory_clock.tcl flow/clock_unit_balance.tcl
$(FLOW)/eco.hash: $(FLOW)/route.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) $(ECO_SCRIPTS),$(OPENROAD) -version)
$(FLOW)/eco2.hash: $(FLOW)/eco.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) $(ECO_SCRIPTS),$(OPENROAD) -version)
$(FLOW)/final.hash: $(FLOW)/eco2.odb FORCE
	$(call hash,$< $(SETTINGS) flow/finish.tcl,$(OPENROAD) -version)

# TIMING REPORTS
# Each mode is timed in a session of its own, at both corners.
define stage_timing
	@for mode in func shift; do \
		TIMING_DB=$(1) TIMING_STAGE=$(2) TIMING_MODE=$$mode $(OPENROAD_RUN) flow/report_timing.tcl \
			> $(FLOW)/logs/$(2)_$${mode}_timing.log 2>&1 || { tail -n 20 $(FLOW)/logs/$(2)_$${mode}_timing.log; exit 1; }; \
		cat $(FLOW)/reports/$(2)_$${mode}_timing.txt; \
	done
endef

# STAGES
# The tree is built with the functional constraints. Setup and hold are then repaired in func, and hold in shift,
# each in its own session.
$(FLOW)/cts.odb: $(FLOW)/cts.hash
	$(call run_logged,$(OPENROAD_RUN) flow/cts.tcl,$(FLOW)/logs/cts.log)
	$(call run_logged,env REPAIR_MODE=func REPAIR_INPUT=$(FLOW)/cts_tree.odb REPAIR_OUTPUT=$(FLOW)/cts_func.odb \
		$(OPENROAD_RUN) flow/cts_repair.tcl,$(FLOW)/logs/cts_func.log)
	$(call run_logged,env REPAIR_MODE=shift REPAIR_INPUT=$(FLOW)/cts_func.odb REPAIR_OUTPUT=$(FLOW)/cts_shift.odb \
		$(OPENROAD_RUN) flow/cts_repair.tcl,$(FLOW)/logs/cts_shift.log)
	$(call stage_timing,$(FLOW)/cts_shift.odb,cts)
	@mv $(FLOW)/cts_shift.odb $@
$(FLOW)/grt.odb: $(FLOW)/grt.hash
	$(call run_logged,$(OPENROAD_RUN) flow/route_global.tcl,$(FLOW)/logs/grt.log)
	@grep -E 'GRT-0(096|097|101|103)|[Tt]otal overflow' $(FLOW)/logs/grt.log | tail -n 4
	$(call stage_timing,$@,grt)
$(FLOW)/route.odb: $(FLOW)/route.hash
	$(call run_logged,$(OPENROAD_RUN) flow/route_detail.tcl,$(FLOW)/logs/route.log)
	@grep -E 'DRT-0199|DRT-0198|violations' $(FLOW)/logs/route.log | tail -n 3
# The ECO repairs the routed database on its own extraction, read at the sign-off corners' capacitance, and routes
# again only the nets that it changed. A pass that ends with status 3 has listed cells that legalization moved too far
# in the round's keep file, and the next pass starts again from the round's input with them kept from the repair. A
# round times the nets that it changes without their new wires, so a second round repairs the first's result on its
# own extraction. $(1): input database, $(2): round (eco, eco2).
define eco_round
	$(call run_logged,env ECO_INPUT=$(1) $(OPENROAD_RUN) flow/eco_extract.tcl,$(FLOW)/logs/$(2)_extract.log)
	@rm -f $(FLOW)/$(2)_keep.txt $(FLOW)/logs/$(2)_pass_*.log
	@echo "$(OPENROAD_RUN) flow/eco.tcl ($(2)) -> $(FLOW)/logs/$(2).log"
	@start=$$(date +%s); git describe --always --dirty=+ 2>/dev/null > $(FLOW)/logs/$(2).log.commit || true; \
	for pass in 1 2 3 4 5 6 7 8; do \
		status=0; ECO_INPUT=$(1) ECO_TAG=$(2) $(OPENROAD_RUN) flow/eco.tcl > $(FLOW)/logs/$(2)_pass_$$pass.log 2>&1 || status=$$?; \
		cp $(FLOW)/logs/$(2)_pass_$$pass.log $(FLOW)/logs/$(2).log; \
		grep '^eco:.*kept from the repair' $(FLOW)/logs/$(2).log || true; \
		if [ $$status -eq 0 ]; then echo "$$(( $$(date +%s) - start )) s" > $(FLOW)/logs/$(2).log.seconds; break; fi; \
		if [ $$status -ne 3 ] || [ $$pass -eq 8 ]; then tail -n 30 $(FLOW)/logs/$(2).log; exit 1; fi; \
		echo "eco: pass $$pass listed cells that legalization moved too far, running again"; \
	done
	@grep -E '^(eco|insertion trim):' $(FLOW)/logs/$(2).log
endef
$(FLOW)/eco.odb: $(FLOW)/eco.hash
	$(call eco_round,$(FLOW)/route.odb,eco)
$(FLOW)/eco2.odb: $(FLOW)/eco2.hash
	$(call eco_round,$(FLOW)/eco.odb,eco2)
$(FLOW)/final.odb: $(FLOW)/final.hash
	$(call run_logged,$(OPENROAD_RUN) flow/finish.tcl,$(FLOW)/logs/final.log)
	@cat $(FLOW)/reports/final_checks.txt
	$(call stage_timing,$@,final)

# GDS
# The cells' layouts come from the kit, and the DEF's own vias are kept.
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
$(FLOW)/final.gds: $(FLOW)/final.odb flow/stream_gds.py
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW)/final.def -rd gds_file=$@ -rd top=arcus_spp \
		-rd lefs=$(LEFS) -rd cell_gds=$(CELL_GDS),$(FLOW)/logs/gds.log)

# CHECKS
# The skew between each memory's clock and its read registers is held after the tree and after routing.
SRAM_SKEW = SKEW_DB=$(1) SKEW_REPORT=$(FLOW)/reports/$(2)_sram_skew.txt $(OPENROAD_RUN) scripts/sram_skew.tcl \
	> $(FLOW)/logs/$(2)_sram_skew.log 2>&1
sram-skew: $(FLOW)/cts.odb $(FLOW)/final.odb
	@status=0; \
	$(call SRAM_SKEW,$(FLOW)/cts.odb,cts) || status=1; cat $(FLOW)/reports/cts_sram_skew.txt || status=1; \
	$(call SRAM_SKEW,$(FLOW)/final.odb,final) || status=1; cat $(FLOW)/reports/final_sram_skew.txt || status=1; \
	exit $$status

# The skew check must fail on a tree in which one read register is clocked late.
backend-selftest: $(FLOW)/cts.odb
	@mkdir -p $(SELFTEST)
	@CASE_INPUT=$(FLOW)/cts.odb CASE_OUTPUT=$(SELFTEST)/late_read_register.odb $(OPENROAD_RUN) $(CASES)/late_read_register.tcl \
		> $(SELFTEST)/late_read_register.edit.log 2>&1
	$(call expect_failure,sram_skew,SKEW_DB=$(SELFTEST)/late_read_register.odb SKEW_REPORT=$(SELFTEST)/sram_skew.txt \
		$(OPENROAD_RUN) scripts/sram_skew.tcl,sram_skew: FAIL)

# ROUTED CHECKS
# The project's own scripts on the final database: the SRAM clock skew after the tree and routed (R8), the register
# sinks of the routed netlist (R5), the per-unit worst paths on the parasitics that the skew check extracts (R4), the
# floorplan and scan targets, the spare cells, the scan shift through every chain and the four-state run. Every check
# runs, and the target fails if any of them failed.
.PHONY: routed-checks signoff
routed-checks: $(FLOW)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory sram-skew || status=1; \
	$(SINK_COUNT) $(FLOW)/final.v --report $(FLOW)/reports/final_sink_count.txt || status=1; \
	test -s $(FLOW)/reports/final_sram_skew.spef || { echo "routed-checks: no extracted parasitics"; status=1; }; \
	UNIT_PATHS_DB=$(FLOW)/final.odb UNIT_PATHS_SPEF=$(FLOW)/reports/final_sram_skew.spef \
		UNIT_PATHS_TABLE=$(FLOW)/reports/final_unit_paths.tsv \
		$(OPENROAD_RUN) scripts/unit_paths.tcl > $(FLOW)/logs/final_unit_paths.log 2>&1 || status=1; \
	$(PYTHON) scripts/unit_paths.py $(FLOW)/reports/final_unit_paths.tsv --stage routed || status=1; \
	$(CHECK_FLOORPLAN) $(FLOW)/final.odb 2>&1 | grep -v ORD-0039 || status=1; \
	$(OPENROAD_PYTHON) scripts/check_spares.py --stage routed $(FLOW)/final.odb 2>&1 | grep -v ORD-0039 || status=1; \
	$(MAKE) --no-print-directory scan-shift DFTSIM_DATABASE=$(FLOW)/final.odb || status=1; \
	$(MAKE) --no-print-directory four-state DFTSIM_DATABASE=$(FLOW)/final.odb || status=1; \
	echo "routed-checks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# SIGN-OFF
# From a clean checkout this builds every stage from synthesis to GDS, runs the project's own scripts on the result,
# writes the hand-off views, runs the sign-off command on the whole configuration, recording its figures, and then the
# project's timing scripts on sign-off's own extraction (flow/signoff_checks.mk). It runs outside CI. Both run even
# when the other fails, and the target fails if either did.
SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_JOBS ?= $(shell nproc)
signoff: $(FLOW)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory routed-checks 2>&1 | tee $(FLOW)/logs/routed_checks.log || status=1; \
	$(MAKE) --no-print-directory views 2>&1 | tee $(FLOW)/logs/views.log || status=1; \
	signoff run signoff/arcus_spp.toml -D flow=$(FLOW) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) 2>&1 | tee $(FLOW)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory signoff-checks SIGNOFF_OUT=$(SIGNOFF_OUT) 2>&1 | tee $(FLOW)/logs/signoff_checks.log || status=1; \
	exit $$status

# RELEASE
# The release: make signoff from this checkout, then sign-off's release bars in an output folder of their own, read
# against the figures that the recording run has just written to runs/signoff.csv. It fails if either fails.
RELEASE_OUT ?= build/signoff-release
.PHONY: release
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_OUT=$(SIGNOFF_OUT)
	signoff run signoff/arcus_spp.toml -D flow=$(FLOW) --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT) 2>&1 \
		| tee $(FLOW)/logs/signoff_release.log
	@grep -q '^SIGNOFF PASS' $(FLOW)/logs/signoff_release.log

# CHIP GRID
# Power and IR drop with the chip's TopMetal2 straps at the coarsest pitch that the integration notes allow, in an
# output folder of its own. signoff reads PARTIAL on a run of some checks, so its items are read too.
CHIP_GRID_PITCH ?= 600
CHIP_GRID_OUT ?= build/chip-grid-$(CHIP_GRID_PITCH)
.PHONY: chip-grid-ir
chip-grid-ir: $(FLOW)/final.gds
	@mkdir -p $(FLOW)/chip_grid
	@SOURCES_DB=$(FLOW)/final.odb SOURCES_PITCH=$(CHIP_GRID_PITCH) SOURCES_TABLE=1 \
		SOURCES_OUTPUT=$(FLOW)/chip_grid/sources_$(CHIP_GRID_PITCH).toml \
		$(OPENROAD_RUN) scripts/power_sources.tcl > $(FLOW)/logs/chip_grid_sources.log 2>&1
	@signoff run signoff/chip_grid.toml -D flow=$(FLOW) -D sources=$(FLOW)/chip_grid/sources_$(CHIP_GRID_PITCH).toml \
		--only power,ir -j $(SIGNOFF_JOBS) --out $(CHIP_GRID_OUT) 2>&1 | tee $(FLOW)/logs/chip_grid_ir.log
	@! grep -Eq '^(FAIL|ERROR)' $(FLOW)/logs/chip_grid_ir.log
	@grep -Eq '^PASS +ir ' $(FLOW)/logs/chip_grid_ir.log
