# HAND-OFF VIEWS
# Everything that the chip takes from the block, written from the final database into $(VIEWS_DIR). The LEF and the
# timing models are committed in views/ by views-update, and sign-off's rebuilt check holds the two equal.
.PHONY: views views-update views-selftest
VIEWS_DIR ?= $(FLOW)/views
VIEW_CORNERS := slow typ fast
SHIFT_CORNERS := slow fast
VIEWS_RUN = env VIEWS_DIR=$(VIEWS_DIR) VIEWS_DATABASE=$(FLOW)/final.odb
VIEWS_SESSION := flow/views_libraries.tcl flow/views_corner.tcl $(SETTINGS)
# Each scene is a mode at a corner, with its own constraints and timing model. The functional models keep the names
# of the first release.
VIEW_SCENES := $(foreach corner,$(VIEW_CORNERS),func_$(corner)) $(foreach corner,$(SHIFT_CORNERS),shift_$(corner))
scene_model = arcus_spp_$(patsubst func_%,%,$(1)).lib
COMMITTED_VIEWS := arcus_spp.lef $(foreach scene,$(VIEW_SCENES),$(call scene_model,$(scene)))
VIEWS := $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS) arcus_spp.gds arcus_spp.v arcus_spp_pg.v \
	$(foreach corner,$(VIEW_CORNERS),arcus_spp_$(corner).spef) $(foreach scene,$(VIEW_SCENES),arcus_spp_$(scene).sdc))
CHECK_VIEWS = $(PYTHON) scripts/check_views.py
scene_mode = $(word 1,$(subst _, ,$(1)))
scene_corner = $(word 2,$(subst _, ,$(1)))
check_model = $(CHECK_VIEWS) timing --mode $(call scene_mode,$(1)) --corner $(call scene_corner,$(1)) \
	--lef $(VIEWS_DIR)/arcus_spp.lef --liberty $(2) --sdc $(3) --database $(FLOW)/final.odb \
	--spef $(VIEWS_DIR)/arcus_spp_$(call scene_corner,$(1)).spef --build $(4) --openroad "$(OPENROAD_RUN)"

views: $(VIEWS)
	@status=0; \
	$(CHECK_VIEWS) pins --lef $(VIEWS_DIR)/arcus_spp.lef --def $(FLOW)/final.def || status=1; \
	$(foreach scene,$(VIEW_SCENES),$(call check_model,$(scene),$(VIEWS_DIR)/$(call scene_model,$(scene)),\
		$(VIEWS_DIR)/arcus_spp_$(scene).sdc,$(VIEWS_DIR)/check) || status=1;) \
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
# Each mode's constraints with the shared interface file read in. The views' own files then carry the port budgets
# as plain numbers at each corner, so that the chip's timing tool reads them without the sign-off command.
.SECONDARY: $(VIEWS_DIR)/work/merged_func.sdc $(VIEWS_DIR)/work/merged_shift.sdc \
	$(foreach scene,$(VIEW_SCENES),$(VIEWS_DIR)/work/model_$(scene).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/work/port_slews_$(corner).sdc)
$(VIEWS_DIR)/work/merged_%.sdc: constraints/%.sdc constraints/interfaces.sdc
	@mkdir -p $(@D)
	@awk '/^source .*interfaces\.sdc/ { while ((getline line < "constraints/interfaces.sdc") > 0) print line; next } \
		{ print }' $< > $@
	@if grep -q 'source .*interfaces\.sdc' $@; then echo "$@: interfaces.sdc is still sourced"; exit 1; fi

define views_constraints
	@mkdir -p $(VIEWS_DIR)/logs
	$(call run_logged,$(VIEWS_RUN) VIEWS_MODE=$(1) VIEWS_CORNER=$* $(OPENROAD_RUN) flow/views_constraints.tcl,$(VIEWS_DIR)/logs/constraints_$(1)_$*.log)
	@grep '^views:' $(VIEWS_DIR)/logs/constraints_$(1)_$*.log
endef

$(VIEWS_DIR)/arcus_spp_func_%.sdc: $(VIEWS_DIR)/work/merged_func.sdc $(VIEWS_DIR)/arcus_spp_%.spef \
		flow/views_constraints.tcl $(VIEWS_SESSION) $(CONSTRAINTS)
	$(call views_constraints,func)

$(VIEWS_DIR)/arcus_spp_shift_%.sdc: $(VIEWS_DIR)/work/merged_shift.sdc $(VIEWS_DIR)/arcus_spp_%.spef \
		flow/views_constraints.tcl $(VIEWS_SESSION) $(CONSTRAINTS)
	$(call views_constraints,shift)

# The models are written without the committed driving cells and output load. write_timing_model would count a
# driver's delay into every arc from its port, and the output load into the delay tables on top of their load axis.
$(VIEWS_DIR)/work/model_%.sdc: $(VIEWS_DIR)/arcus_spp_%.sdc
	@mkdir -p $(@D)
	@grep -v -E '^\s*(set_driving_cell|set_load)\b' $< > $@
	@if grep -q -E 'set_driving_cell|set_load' $@; then echo "$@: a driving cell or load is left"; exit 1; fi

# TIMING MODELS
# One session a corner: the input slews that the committed drivers give, then each mode's model with those slews and
# the margins for the block's derates.
$(VIEWS_DIR)/work/port_slews_%.sdc: $(VIEWS_DIR)/arcus_spp_%.spef flow/views_slews.tcl $(VIEWS_SESSION) $(CONSTRAINTS)
	@mkdir -p $(VIEWS_DIR)/logs $(@D)
	$(call run_logged,$(VIEWS_RUN) VIEWS_CORNER=$* $(OPENROAD_RUN) flow/views_slews.tcl,$(VIEWS_DIR)/logs/slews_$*.log)

define views_model
	@mkdir -p $(VIEWS_DIR)/logs
	$(call run_logged,$(VIEWS_RUN) VIEWS_MODE=$(1) VIEWS_CORNER=$* VIEWS_MODEL=$@ $(OPENROAD_RUN) flow/views_timing.tcl,$(VIEWS_DIR)/logs/timing_$(1)_$*.log)
	@grep '^views:' $(VIEWS_DIR)/logs/timing_$(1)_$*.log
endef

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/arcus_spp_$(corner).lib): $(VIEWS_DIR)/arcus_spp_%.lib: \
		$(VIEWS_DIR)/work/port_slews_%.sdc $(VIEWS_DIR)/work/model_func_%.sdc flow/views_timing.tcl $(VIEWS_SESSION)
	$(call views_model,func)

$(foreach corner,$(SHIFT_CORNERS),$(VIEWS_DIR)/arcus_spp_shift_$(corner).lib): $(VIEWS_DIR)/arcus_spp_shift_%.lib: \
		$(VIEWS_DIR)/work/port_slews_%.sdc $(VIEWS_DIR)/work/model_shift_%.sdc flow/views_timing.tcl $(VIEWS_SESSION)
	$(call views_model,shift)

# SELF-TEST
# The check must fail on a LEF with one pin moved by a track; on a fast model written with the slow corner loaded as
# well, whose clock-to-output is the slow corner's; on a slow model written without the derate margins; on the merged
# constraints, which still source the sign-off command's procedures; and on plain constraints in which the sample
# inputs' setup budget has lost the clock arrival.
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
define views_case_model
	@$(VIEWS_RUN) VIEWS_CORNER=$(2) CASE_OUTPUT=$(VIEWS_SELFTEST)/$(1)_$(2).lib \
		$(OPENROAD_RUN) $(VIEWS_CASES)/$(1)_model.tcl > $(VIEWS_SELFTEST)/$(1)_model.log 2>&1 \
		|| { tail -n 5 $(VIEWS_SELFTEST)/$(1)_model.log; exit 1; }
endef

views-selftest: $(VIEWS_DIR)/arcus_spp.lef $(VIEWS_DIR)/arcus_spp_fast.spef $(VIEWS_DIR)/arcus_spp_slow.spef \
		$(VIEWS_DIR)/work/model_func_fast.sdc $(VIEWS_DIR)/work/model_func_slow.sdc $(VIEWS_DIR)/work/port_slews_fast.sdc \
		$(VIEWS_DIR)/work/port_slews_slow.sdc $(VIEWS_DIR)/arcus_spp_slow.lib
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)
	@awk -f $(VIEWS_CASES)/moved_pin.awk $(VIEWS_DIR)/arcus_spp.lef > $(VIEWS_SELFTEST)/moved_pin.lef
	$(call views_expect_failure,moved_pin,$(CHECK_VIEWS) pins --lef $(VIEWS_SELFTEST)/moved_pin.lef \
		--def $(FLOW)/final.def,pin smp_i\[3\]: LEF shapes)
	$(call views_case_model,both_corners,fast)
	$(call views_expect_failure,both_corners,$(call check_model,func_fast,$(VIEWS_SELFTEST)/both_corners_fast.lib,\
		$(VIEWS_DIR)/arcus_spp_func_fast.sdc,$(VIEWS_SELFTEST)/check),moment_outputs *hold .*FAIL)
	$(call views_case_model,unmargined,slow)
	$(call views_expect_failure,unmargined,$(call check_model,func_slow,$(VIEWS_SELFTEST)/unmargined_slow.lib,\
		$(VIEWS_DIR)/arcus_spp_func_slow.sdc,$(VIEWS_SELFTEST)/check),bus_inputs *setup .*FAIL: optimistic)
	$(call views_expect_failure,sourced_sdc,$(call check_model,func_slow,$(VIEWS_DIR)/arcus_spp_slow.lib,\
		$(VIEWS_DIR)/work/merged_func.sdc,$(VIEWS_SELFTEST)/check),sdc:.*at_mean_arrival)
	@awk -f $(VIEWS_CASES)/unshifted_budget.awk $(VIEWS_DIR)/arcus_spp_func_slow.sdc \
		> $(VIEWS_SELFTEST)/unshifted_budget.sdc
	$(call views_expect_failure,unshifted_budget,$(call check_model,func_slow,$(VIEWS_DIR)/arcus_spp_slow.lib,\
		$(VIEWS_SELFTEST)/unshifted_budget.sdc,$(VIEWS_SELFTEST)/check),sample_inputs *setup .*FAIL: plain)
