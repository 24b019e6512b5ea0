# CLOCK-GATING RULES
# The probe watches the moment unit's clock and the shadow banks inside the RTL under every test of the bench.
GATING_RULES_BUILD ?= build/gating_rules
GATING_RULES_CASES := tests/cases/gating_rules
GATING_RULES_MUTANTS := inverted_bank_clock cordic_valid_tied
GATING_RULES = $(PYTHON) scripts/gating_rules/gating_rules.py --jobs 4

.PHONY: gating-rules gating-rules-selftest

gating-rules:
	$(GATING_RULES) --rtl rtl --build $(GATING_RULES_BUILD)/rtl

# SELF-TEST
# Each mutated copy of the RTL passes the bench, and the probe must report a violation on it.
gating-rules-selftest:
	@rm -rf $(GATING_RULES_BUILD)/selftest
	@for mutant in $(GATING_RULES_MUTANTS); do \
		copy=$(GATING_RULES_BUILD)/selftest/$$mutant; \
		mkdir -p $$copy; \
		cp -r rtl $$copy/; \
		patch -s -d $$copy -p1 < $(GATING_RULES_CASES)/$$mutant.patch || exit 1; \
		$(GATING_RULES) --rtl $$copy/rtl --build $$copy/build --expect-violation || exit 1; \
	done; \
	echo "gating-rules-selftest: the probe reported a violation on each of $(GATING_RULES_MUTANTS)"
