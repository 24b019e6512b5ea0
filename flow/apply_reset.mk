# APPLY ACROSS HRESETN
# A directed bench pulls hresetn low 2 ps after each APPLY's OKAY and checks that the next dwell takes the snapshot.
APPLY_RESET_BUILD ?= build/apply_reset
APPLY_RESET_CASES := tests/cases/apply_reset
APPLY_RESET_TIMEOUT_S := 120
APPLY_RESET_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
APPLY_RESET_MODELS := $(APPLY_RESET_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(APPLY_RESET_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	scripts/gating_rules/clock_gate_cell.sv scripts/gating_rules/tie_high_cell.sv scripts/gating_rules/tie_low_cell.sv
APPLY_RESET_BENCH := tb/ahb_master.sv tb/apply_reset_tb.sv
APPLY_RESET_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique --top-module apply_reset_tb -o apply_reset_tb

# Verilator cannot run the kit's models of the tie cells and the clock gate, so those of the clock-gating rules stand in.
# $(call apply_reset_build,RTL folder,build folder)
define apply_reset_build
	@rm -rf $(2)/obj
	@mkdir -p $(2)
	@echo "verilator $(1) -> $(2)/verilate.log"
	@verilator $(APPLY_RESET_FLAGS) --Mdir $(2)/obj $(APPLY_RESET_MODELS) $(1)/*.sv $(APPLY_RESET_BENCH) \
		> $(2)/verilate.log 2>&1 || { tail -n 30 $(2)/verilate.log; exit 1; }
endef

.PHONY: apply-reset apply-reset-selftest

apply-reset:
	$(call apply_reset_build,rtl,$(APPLY_RESET_BUILD))
	@status=0; \
	timeout $(APPLY_RESET_TIMEOUT_S) $(APPLY_RESET_BUILD)/obj/apply_reset_tb > $(APPLY_RESET_BUILD)/run.log 2>&1 || status=$$?; \
	grep '^trial\|^[0-9]* trials' $(APPLY_RESET_BUILD)/run.log || true; \
	verdict=$$(grep '^APPLY_RESET ' $(APPLY_RESET_BUILD)/run.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "APPLY_RESET PASS" ]; then \
		grep '^ERROR' $(APPLY_RESET_BUILD)/run.log | head -n 20; \
		echo "$${verdict:-APPLY_RESET FAIL no verdict, exit status $$status}"; \
		exit 1; \
	fi; \
	echo "$$verdict"

# SELF-TEST
# The bench must fail on a copy of the RTL in which hresetn alone clears the apply request.
apply-reset-selftest:
	@rm -rf $(APPLY_RESET_BUILD)/selftest
	@mkdir -p $(APPLY_RESET_BUILD)/selftest
	cp -r rtl $(APPLY_RESET_BUILD)/selftest/
	patch -s -d $(APPLY_RESET_BUILD)/selftest -p1 < $(APPLY_RESET_CASES)/request_cleared_by_hresetn.patch
	$(call apply_reset_build,$(APPLY_RESET_BUILD)/selftest/rtl,$(APPLY_RESET_BUILD)/selftest)
	@log=$(APPLY_RESET_BUILD)/selftest/run.log; \
	if timeout $(APPLY_RESET_TIMEOUT_S) $(APPLY_RESET_BUILD)/selftest/obj/apply_reset_tb > $$log 2>&1; then \
		echo "apply-reset-selftest: the bench passed the patched RTL"; exit 1; \
	elif grep -q '^APPLY_RESET FAIL' $$log; then \
		grep '^ERROR' $$log | head -n 5; \
		grep '^APPLY_RESET FAIL' $$log; \
		echo "apply-reset-selftest: the bench failed on the patched RTL, as it should"; \
	else \
		echo "apply-reset-selftest: the bench stopped without its verdict:"; tail -n 5 $$log; exit 1; \
	fi
