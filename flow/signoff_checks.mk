# SIGN-OFF CHECKS
# The project's own timing scripts on the final database, read with the extraction that sign-off wrote for each corner
# in $(SIGNOFF_OUT): the per-unit worst paths and their spread (R4), the SRAM clock skew (R8), the clock tree, the
# per-stage slack table and the order of an hresetn assertion against the APPLY capture (H2). Each corner is timed in a session of its own with only its libraries, setup at slow and hold
# at fast. Every check runs, and the target fails if any of them failed.
.PHONY: signoff-checks signoff-checks-selftest
SIGNOFF_CHECKS ?= $(SIGNOFF_OUT)-checks
STAGE_SLACK_RST ?= runs/stage_slack.rst
SIGNOFF_VIEW = VIEW_DB=$(FLOW)/final.odb VIEW_SIGNOFF_OUT=$(SIGNOFF_OUT)
OPENROAD_VIEW = $(OPENROAD) -exit -no_init -no_splash -threads 4

signoff-checks: $(FLOW)/final.odb
	@mkdir -p $(SIGNOFF_CHECKS)
	@status=0; \
	for corner in slow fast; do \
		for check in unit_paths sram_skew clock_tree stage_slack reset_window; do \
			start=$$(date +%s); \
			log=$(SIGNOFF_CHECKS)/$${check}_$$corner.log; \
			if ! env $(SIGNOFF_VIEW) VIEW_CORNER=$$corner UNIT_PATHS_DELAY=$$([ $$corner = slow ] && echo max || echo min) \
				UNIT_PATHS_TABLE=$(SIGNOFF_CHECKS)/unit_paths_$$corner.tsv SKEW_REPORT=$(SIGNOFF_CHECKS)/sram_skew_$$corner.txt \
				CLOCK_TREE_REPORT=$(SIGNOFF_CHECKS)/clock_tree_$$corner.txt STAGE_SLACK_TABLE=$(SIGNOFF_CHECKS)/stage_slack_$$corner.tsv \
				$(OPENROAD_VIEW) scripts/$$check.tcl > $$log 2>&1; then \
				status=1; echo "signoff-checks: $$check at $$corner failed, $$log ends:"; tail -n 3 $$log; \
			fi; \
			echo "signoff-checks: $$check at $$corner, $$(( $$(date +%s) - start )) s"; \
		done; \
		cat $(SIGNOFF_CHECKS)/sram_skew_$$corner.txt || status=1; \
		grep '^clock_tree: \|^clk \|^hclk \|^cross-check' $(SIGNOFF_CHECKS)/clock_tree_$$corner.txt || status=1; \
		grep '^reset_window: ' $(SIGNOFF_CHECKS)/reset_window_$$corner.log || status=1; \
	done; \
	$(PYTHON) scripts/unit_paths.py $(SIGNOFF_CHECKS)/unit_paths_slow.tsv --hold $(SIGNOFF_CHECKS)/unit_paths_fast.tsv \
		--stage routed || status=1; \
	$(PYTHON) scripts/stage_slack.py --setup $(SIGNOFF_CHECKS)/stage_slack_slow.tsv --hold $(SIGNOFF_CHECKS)/stage_slack_fast.tsv \
		--database $(FLOW)/final.odb --signoff-out $(SIGNOFF_OUT) --output $(STAGE_SLACK_RST) || status=1; \
	echo "signoff-checks: $$([ $$status = 0 ] && echo PASS || echo FAIL) ($(SIGNOFF_OUT))"; \
	exit $$status

# SELF-TEST
# Every script must fail on a sign-off folder without extraction, the unit paths on an extraction that lacks one net,
# the skew and clock tree scripts on a slow extraction in which one read register's clock net carries 200 times its
# capacitance, the reset order on one in which a hold register's clock net does, the spread on tables of a deeper
# CORDIC and the stage table on a stage that names no register. At 40 times, release 2.2's first layout still read
# 0.297 ns of SRAM skew against the limit of 0.3 ns, so the check passed that bad input.
SIGNOFF_SELFTEST ?= build/signoff-checks-selftest
SIGNOFF_CASES := tests/cases/signoff_checks
define signoff_expect_failure
	@if $(2) > $(SIGNOFF_SELFTEST)/$(1).log 2>&1; then \
		echo "signoff-checks-selftest: $(1) passed a bad input"; exit 1; \
	elif grep -q -- '$(3)' $(SIGNOFF_SELFTEST)/$(1).log; then \
		echo "signoff-checks-selftest: $(1) failed as it should ($(3))"; \
	else \
		echo "signoff-checks-selftest: $(1) failed for another reason:"; tail -n 5 $(SIGNOFF_SELFTEST)/$(1).log; exit 1; \
	fi
endef
BAD_VIEW = env VIEW_DB=$(FLOW)/final.odb VIEW_SIGNOFF_OUT=$(1) VIEW_CORNER=slow \
	UNIT_PATHS_TABLE=$(SIGNOFF_SELFTEST)/unit_paths.tsv SKEW_REPORT=$(SIGNOFF_SELFTEST)/sram_skew.txt \
	CLOCK_TREE_REPORT=$(SIGNOFF_SELFTEST)/clock_tree.txt STAGE_SLACK_TABLE=$(SIGNOFF_SELFTEST)/stage_slack.tsv
NO_EXTRACTION := $(SIGNOFF_SELFTEST)/no_extraction
DROPPED_NET := $(SIGNOFF_SELFTEST)/dropped_net
LATE_CLOCK := $(SIGNOFF_SELFTEST)/late_clock
LATE_HOLD_CLOCK := $(SIGNOFF_SELFTEST)/late_hold_clock

signoff-checks-selftest: $(FLOW)/final.odb
	@rm -rf $(SIGNOFF_SELFTEST)
	@mkdir -p $(NO_EXTRACTION) $(DROPPED_NET)/parasitics $(LATE_CLOCK)/parasitics $(LATE_CLOCK)/timing/func \
		$(LATE_HOLD_CLOCK)/parasitics
	$(call signoff_expect_failure,unit_paths_no_extraction,$(call BAD_VIEW,$(NO_EXTRACTION)) $(OPENROAD_VIEW) scripts/unit_paths.tcl,no sign-off extraction)
	$(call signoff_expect_failure,sram_skew_no_extraction,$(call BAD_VIEW,$(NO_EXTRACTION)) $(OPENROAD_VIEW) scripts/sram_skew.tcl,no sign-off extraction)
	$(call signoff_expect_failure,clock_tree_no_extraction,$(call BAD_VIEW,$(NO_EXTRACTION)) $(OPENROAD_VIEW) scripts/clock_tree.tcl,no sign-off extraction)
	$(call signoff_expect_failure,stage_slack_no_extraction,$(call BAD_VIEW,$(NO_EXTRACTION)) $(OPENROAD_VIEW) scripts/stage_slack.tcl,no sign-off extraction)
	$(call signoff_expect_failure,reset_window_no_extraction,$(call BAD_VIEW,$(NO_EXTRACTION)) $(OPENROAD_VIEW) scripts/reset_window.tcl,no sign-off extraction)
	$(call signoff_expect_failure,unit_paths_spread,$(PYTHON) scripts/unit_paths.py $(SIGNOFF_CASES)/unit_paths_setup.tsv \
		--hold $(SIGNOFF_CASES)/unit_paths_hold.tsv --stage routed,unit_paths: FAIL (limit 1.5 ns))
	@$(PYTHON) $(SIGNOFF_CASES)/edit_spef.py $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		$(DROPPED_NET)/parasitics/slow_1p08V_125C.spef --pin 'u_accum.read_data_q[100]_reg/D' --drop
	$(call signoff_expect_failure,unit_paths_dropped_net,$(call BAD_VIEW,$(DROPPED_NET)) $(OPENROAD_VIEW) scripts/unit_paths.tcl,does not fit)
	@$(PYTHON) $(SIGNOFF_CASES)/edit_spef.py $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		$(LATE_CLOCK)/parasitics/slow_1p08V_125C.spef --pin 'u_accum.read_data_q[100]_reg/CLK' --scale 200
	@ln -s $(abspath $(SIGNOFF_OUT))/timing/func/slow_1p08V_125C $(LATE_CLOCK)/timing/func/slow_1p08V_125C
	$(call signoff_expect_failure,sram_skew_late_clock,$(call BAD_VIEW,$(LATE_CLOCK)) $(OPENROAD_VIEW) scripts/sram_skew.tcl,sram_skew: FAIL)
	$(call signoff_expect_failure,clock_tree_late_clock,$(call BAD_VIEW,$(LATE_CLOCK)) $(OPENROAD_VIEW) scripts/clock_tree.tcl,arrivals differ from sign-off)
	$(call signoff_expect_failure,stage_slack_unmatched,$(call BAD_VIEW,$(SIGNOFF_OUT)) STAGE_SLACK_EXTRA=$(SIGNOFF_CASES)/unmatched_stage.tcl \
		$(OPENROAD_VIEW) scripts/stage_slack.tcl,matches no endpoint)
	@$(PYTHON) $(SIGNOFF_CASES)/edit_spef.py $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		$(LATE_HOLD_CLOCK)/parasitics/slow_1p08V_125C.spef --pin 'u_config_sync.hold_vel_scale_short[14]_reg/CLK' --scale 200
	$(call signoff_expect_failure,reset_window_late_clock,$(call BAD_VIEW,$(LATE_HOLD_CLOCK)) $(OPENROAD_VIEW) scripts/reset_window.tcl,reset_window: FAIL)
