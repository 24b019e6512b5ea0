# BACKEND
.PHONY: cts grt route final gds backend-reports sram-skew backend-selftest backend-signoff
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# STAGE INPUTS
$(FLOW)/cts.hash: $(FLOW)/place.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/cts.tcl flow/cts_repair.tcl flow/memory_hold.tcl flow/memory_clock.tcl,$(OPENROAD) -version)
$(FLOW)/grt.hash: $(FLOW)/cts.odb FORCE
	$(call hash,$< $(SETTINGS) $(CONSTRAINTS) flow/route_global.tcl flow/memory_hold.tcl,$(OPENROAD) -version)
$(FLOW)/route.hash: $(FLOW)/grt.odb FORCE
	$(call hash,$< $(SETTINGS) flow/route_detail.tcl,$(OPENROAD) -version)
$(FLOW)/final.hash: $(FLOW)/route.odb FORCE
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

# SIGN-OFF
backend-signoff: $(FLOW)/final.gds
	signoff run signoff/arcus_spp.toml --out build/backend/signoff-full
