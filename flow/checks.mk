# SCAN SHIFT AND FOUR-STATE SIMULATION
# Both run on the netlist of the final database once the flow has written it, else on the placed one.
DFTSIM := build/dftsim
DFTSIM_CASES := tests/cases/dftsim
DFTSIM_DATABASE ?= $(if $(wildcard $(FLOW)/final.odb),$(FLOW)/final.odb,$(FLOW)/place.odb)
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --chains $(FLOW)/reports/scan_chains.txt
FOUR_STATE = $(PYTHON) scripts/four_state.py
OPENROAD_SINGLE = $(OPENROAD) -exit -no_init -no_splash -threads 1

.PHONY: scan-shift four-state dftsim-selftest

scan-shift: $(DFTSIM_DATABASE)
	$(SCAN_SHIFT) $< --build $(DFTSIM)/scan_shift

four-state: $(DFTSIM_DATABASE)
	$(FOUR_STATE) $< --build $(DFTSIM)/four_state

# SELF-TEST
# Each script must fail on its bad input in tests/cases/dftsim, with the message that names the fault.
DFTSIM_SELFTEST := $(DFTSIM)/selftest

define dftsim_edited_database
	@CASE_INPUT=$(DFTSIM_DATABASE) CASE_OUTPUT=$(DFTSIM_SELFTEST)/$(1).odb \
		$(OPENROAD_SINGLE) $(DFTSIM_CASES)/$(1).tcl > $(DFTSIM_SELFTEST)/$(1).edit.log 2>&1 \
		|| { tail -n 5 $(DFTSIM_SELFTEST)/$(1).edit.log; exit 1; }
endef

define dftsim_expect_failure
	@if $(2) > $(DFTSIM_SELFTEST)/$(1).log 2>&1; then \
		echo "dftsim-selftest: $(1) passed a bad input"; exit 1; \
	fi; \
	for message in $(3); do \
		if ! grep -q -- "$$message" $(DFTSIM_SELFTEST)/$(1).log; then \
			echo "dftsim-selftest: $(1) failed for another reason:"; tail -n 8 $(DFTSIM_SELFTEST)/$(1).log; exit 1; \
		fi; \
	done; \
	echo "dftsim-selftest: $(1) failed as it should:"; grep -- 'FAIL\|: chain\|is X or Z' $(DFTSIM_SELFTEST)/$(1).log
endef

dftsim-selftest: $(DFTSIM_DATABASE)
	@rm -rf $(DFTSIM_SELFTEST)
	@mkdir -p $(DFTSIM_SELFTEST)/rtl_copy
	$(call dftsim_edited_database,skipped_scan_flop)
	$(call dftsim_expect_failure,scan_shift,$(SCAN_SHIFT) $(DFTSIM_SELFTEST)/skipped_scan_flop.odb \
		--build $(DFTSIM_SELFTEST)/scan_shift,'chain 3: [0-9]* clocks from scan_in\[3\]')
	$(call dftsim_edited_database,unreset_request)
	@cp -r rtl $(DFTSIM_SELFTEST)/rtl_copy/
	@patch -s -d $(DFTSIM_SELFTEST)/rtl_copy -p1 < $(DFTSIM_CASES)/unreset_request.patch
	$(call dftsim_expect_failure,four_state,$(FOUR_STATE) $(DFTSIM_SELFTEST)/unreset_request.odb \
		--rtl $(DFTSIM_SELFTEST)/rtl_copy/rtl --build $(DFTSIM_SELFTEST)/four_state,\
		'RTL: output hrdata\[0\] is X' 'netlist: output hrdata\[0\] is X')
