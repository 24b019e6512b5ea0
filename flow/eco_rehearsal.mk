# METAL ECO REHEARSAL
# The patch in eco/ is applied to a copy of the sources in $(ECO_SRC). The copy's own build folder gets the patched
# RTL's synthesis, as the reference netlist, and the ECO of the release's final database, which is only read: it is
# hashed but never made from here, so this target cannot start the flow. Nothing else depends on it.
.PHONY: eco-rehearsal
ECO_DIR ?= build/eco-rehearsal
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_SRC)/build/flow
ECO_SOURCES := rtl tb doc constraints flow scripts signoff design.json tests model eco
ECO_PATCH := eco/rehearsal.patch
ECO_RELEASE := $(abspath $(FLOW))/final.odb
ECO_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads 4
ECO_SIGNOFF_OUT ?= $(abspath $(ECO_DIR))/signoff
ECO_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

# COPY
$(ECO_DIR)/sources.hash: FORCE
	$(call hash,$$(find $(ECO_SOURCES) -type f | sort),true)

# The ECO's own recorded figures (eco/signoff.csv) stand as the copy's run table, which sign-off's record check reads.
$(ECO_SRC)/patched: $(ECO_DIR)/sources.hash
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_SOURCES) runs) $@
	@mkdir -p $(ECO_SRC)/runs
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	cp eco/signoff.csv $(ECO_SRC)/runs/signoff.csv
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

# REFERENCE NETLIST
$(ECO_FLOW)/synth.hash: $(ECO_SRC)/patched FORCE
	$(call hash,$(ECO_SRC)/rtl/*.sv $(addprefix $(ECO_SRC)/,$(SETTINGS) flow/synth.tcl flow/abc.script flow/scan_map.v),$(YOSYS) -V)

$(ECO_FLOW)/synth.v: $(ECO_FLOW)/synth.hash
	@echo "$(YOSYS) -c flow/synth.tcl (patched RTL) -> $(ECO_FLOW)/logs/synth.log"
	@cd $(ECO_SRC) && BUILD_DIR=build/flow $(YOSYS) -c flow/synth.tcl > build/flow/logs/synth.log 2>&1 \
		|| { tail -n 30 build/flow/logs/synth.log; exit 1; }

# ECO
$(ECO_FLOW)/eco.hash: $(ECO_SRC)/patched FORCE
	@test -s $(ECO_RELEASE) || { echo "eco-rehearsal: no release database $(ECO_RELEASE)"; exit 1; }
	$(call hash,$(ECO_RELEASE) $(addprefix $(ECO_SRC)/,$(SETTINGS) flow/eco_metal.tcl eco/net_search.py),$(OPENROAD) -version)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/eco.hash
	@echo "$(ECO_OPENROAD) flow/eco_metal.tcl ($(ECO_RELEASE)) -> $(ECO_FLOW)/logs/eco_metal.log"
	@cd $(ECO_SRC) && ECO_INPUT=$(ECO_RELEASE) BUILD_DIR=build/flow $(ECO_OPENROAD) flow/eco_metal.tcl \
		> build/flow/logs/eco_metal.log 2>&1 || { tail -n 30 build/flow/logs/eco_metal.log; exit 1; }
	@grep '^eco_metal: [0-9]' $(ECO_FLOW)/logs/eco_metal.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb
	@echo "klayout flow/stream_gds.py -> $(ECO_FLOW)/logs/gds.log"
	@cd $(ECO_SRC) && klayout -zz -r flow/stream_gds.py -rd def_file=build/flow/final.def -rd gds_file=build/flow/final.gds \
		-rd top=arcus_spp -rd lefs=$(LEFS) -rd cell_gds=$(CELL_GDS) > build/flow/logs/gds.log 2>&1 \
		|| { tail -n 30 build/flow/logs/gds.log; exit 1; }

# SIGN-OFF
# From the copy's root, so that the design's RTL and bench are the patched ones. ECO_RECORD=1 records the run's
# figures and copies them to eco/signoff.csv, to be committed.
ECO_RECORD ?=
eco-rehearsal: $(ECO_FLOW)/synth.v $(ECO_FLOW)/final.gds
	cd $(ECO_SRC) && signoff run eco/arcus_spp_eco.toml -D release=$(ECO_RELEASE) -j $(ECO_SIGNOFF_JOBS) \
		$(if $(ECO_RECORD),--record) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee build/flow/logs/signoff.log
	@grep -q '^SIGNOFF PASS' $(ECO_FLOW)/logs/signoff.log
	$(if $(ECO_RECORD),cp $(ECO_SRC)/runs/signoff.csv eco/signoff.csv)
