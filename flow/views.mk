# HAND-OFF VIEWS
# Everything that the chip takes from the block, written from the final database into $(VIEWS_DIR). The LEF and the
# timing models are committed in views/ by views-update, and sign-off's rebuilt check holds the two equal.
.PHONY: views views-update views-selftest
VIEWS_DIR ?= $(FLOW)/views
VIEW_CORNERS := slow typ fast
VIEWS_RUN = env VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(FLOW)/final.odb
COMMITTED_VIEWS := arcus_spp.lef $(foreach corner,$(VIEW_CORNERS),arcus_spp_$(corner).lib)
VIEWS := $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS) arcus_spp.gds arcus_spp.v arcus_spp_pg.v \
	$(foreach corner,$(VIEW_CORNERS),arcus_spp_$(corner).spef) arcus_spp_func.sdc arcus_spp_shift.sdc)
CHECK_VIEWS = $(PYTHON) scripts/check_views.py

views: $(VIEWS)
	@status=0; \
	$(CHECK_VIEWS) pins --lef $(VIEWS_DIR)/arcus_spp.lef --def $(FLOW)/final.def || status=1; \
	$(CHECK_VIEWS) timing --lef $(VIEWS_DIR)/arcus_spp.lef --liberty $(VIEWS_DIR)/arcus_spp_slow.lib --corner slow \
		--database $(FLOW)/final.odb --spef $(VIEWS_DIR)/arcus_spp_slow.spef --build $(VIEWS_DIR)/check \
		--openroad "$(OPENROAD_RUN)" || status=1; \
	exit $$status

views-update: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# LAYOUT AND NETLISTS
$(VIEWS_DIR)/arcus_spp.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/arcus_spp.v: $(FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/final.v $@

$(VIEWS_DIR)/arcus_spp.lef $(VIEWS_DIR)/arcus_spp_pg.v &: $(FLOW)/final.odb flow/views_lef.tcl $(SETTINGS)
	@mkdir -p $(VIEWS_DIR)/logs
	$(call run_logged,$(VIEWS_RUN) $(OPENROAD_RUN) flow/views_lef.tcl,$(VIEWS_DIR)/logs/lef.log)
	@tail -n 1 $(VIEWS_DIR)/logs/lef.log

# PARASITICS
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/arcus_spp_$(corner).spef) &: $(FLOW)/final.odb flow/views_extract.tcl $(SETTINGS)
	@mkdir -p $(VIEWS_DIR)/logs
	$(call run_logged,$(VIEWS_RUN) $(OPENROAD_RUN) flow/views_extract.tcl,$(VIEWS_DIR)/logs/extract.log)

# CONSTRAINTS
# Each mode's constraints with the shared interface file read in, as the chip reads them.
$(VIEWS_DIR)/arcus_spp_%.sdc: constraints/%.sdc constraints/interfaces.sdc
	@mkdir -p $(@D)
	@{ echo "# Merged by flow/views.mk from constraints/$*.sdc and constraints/interfaces.sdc"; \
		awk '/^source .*interfaces\.sdc/ { while ((getline line < "constraints/interfaces.sdc") > 0) print line; next } \
			{ print }' $<; } > $@
	@if grep -q 'source .*interfaces\.sdc' $@; then echo "$@: interfaces.sdc is still sourced"; exit 1; fi

# The models are written without the committed driving cells and output load. write_timing_model would count a
# driver's delay into every arc from its port, and the output load into the delay tables on top of their load axis.
$(VIEWS_DIR)/work/model_func.sdc: $(VIEWS_DIR)/arcus_spp_func.sdc
	@mkdir -p $(@D)
	@grep -v -E '^\s*(set_driving_cell|set_load)\b' $< > $@
	@if grep -q -E 'set_driving_cell|set_load' $@; then echo "$@: a driving cell or load is left"; exit 1; fi

# TIMING MODELS
# One session a corner: the input slews that the committed drivers give, then the model with those slews.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/work/port_slews_$(corner).sdc)
$(VIEWS_DIR)/work/port_slews_%.sdc: $(VIEWS_DIR)/arcus_spp_%.spef flow/views_corner.tcl flow/views_slews.tcl $(CONSTRAINTS) $(SETTINGS)
	@mkdir -p $(VIEWS_DIR)/logs $(@D)
	$(call run_logged,$(VIEWS_RUN) VIEWS_CORNER=$* $(OPENROAD_RUN) flow/views_slews.tcl,$(VIEWS_DIR)/logs/slews_$*.log)

$(VIEWS_DIR)/arcus_spp_%.lib: $(VIEWS_DIR)/work/port_slews_%.sdc $(VIEWS_DIR)/work/model_func.sdc flow/views_corner.tcl \
		flow/views_timing.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(call run_logged,$(VIEWS_RUN) VIEWS_CORNER=$* $(OPENROAD_RUN) flow/views_timing.tcl,$(VIEWS_DIR)/logs/timing_$*.log)
	@grep '^views:' $(VIEWS_DIR)/logs/timing_$*.log

# SELF-TEST
# The check must fail on a LEF with one pin moved by a track, and on a fast model written with the slow corner loaded
# as well, whose clock-to-output is the slow corner's.
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest
VIEWS_CASES := tests/cases/views
define views_expect_failure
	@if $(2) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
		echo "views-selftest: $(1) passed a bad input"; exit 1; \
	elif grep -q -- '$(3)' $(VIEWS_SELFTEST)/$(1).log; then \
		echo "views-selftest: $(1) failed as it should:"; grep -- '$(3)' $(VIEWS_SELFTEST)/$(1).log; \
	else \
		echo "views-selftest: $(1) failed for another reason:"; tail -n 5 $(VIEWS_SELFTEST)/$(1).log; exit 1; \
	fi
endef

views-selftest: $(VIEWS_DIR)/arcus_spp.lef $(VIEWS_DIR)/arcus_spp_fast.spef $(VIEWS_DIR)/work/model_func.sdc \
		$(VIEWS_DIR)/work/port_slews_fast.sdc
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)
	@awk -f $(VIEWS_CASES)/moved_pin.awk $(VIEWS_DIR)/arcus_spp.lef > $(VIEWS_SELFTEST)/moved_pin.lef
	$(call views_expect_failure,moved_pin,$(CHECK_VIEWS) pins --lef $(VIEWS_SELFTEST)/moved_pin.lef \
		--def $(FLOW)/final.def,pin smp_i\[3\]: LEF shapes)
	@$(VIEWS_RUN) VIEWS_CORNER=fast CASE_OUTPUT=$(VIEWS_SELFTEST)/both_corners_fast.lib \
		$(OPENROAD_RUN) $(VIEWS_CASES)/both_corners_model.tcl > $(VIEWS_SELFTEST)/both_corners_model.log 2>&1 \
		|| { tail -n 5 $(VIEWS_SELFTEST)/both_corners_model.log; exit 1; }
	$(call views_expect_failure,both_corners,$(CHECK_VIEWS) timing --lef $(VIEWS_DIR)/arcus_spp.lef \
		--liberty $(VIEWS_SELFTEST)/both_corners_fast.lib --corner fast --database $(FLOW)/final.odb \
		--spef $(VIEWS_DIR)/arcus_spp_fast.spef --build $(VIEWS_SELFTEST)/check --openroad "$(OPENROAD_RUN)",moment_outputs *hold .*FAIL)
