# ECO 3: the frozen sources with ECO 1's and ECO 3's patches, synthesized by the
# release's script, and a functional patch on the routed release 1.2 database,
# with the release's timing and design-rule rounds, fill and GDS; the decap
# cells of release 1.2 stay where they are
.PHONY: eco3 eco3-sources eco3-synth eco3-route

ECO3_DIR = build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_BUILD = $(ECO3_DIR)/hsb_chip
ECO3_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_ENV = BUILD_DIR=$(ECO3_BUILD) REPORT_DIR=$(ECO3_BUILD)/reports LOG_DIR=$(ECO3_BUILD)/logs
ECO3_SLOT_REACH = 60

eco3: eco3-route $(ECO3_BUILD)/hsb_chip.gds
eco3-sources: $(ECO3_SRC).json
eco3-synth: $(ECO3_DIR)/1_synth.v
eco3-route: $(ECO3_BUILD)/7_route.odb

$(ECO3_SRC).json: $(ECO3_PATCHES) scripts/eco_sources design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv) \
    $(SDC) $(PHY_VIEWS) doc/registers.toml doc/registers.csv doc/registers_table.rst
	scripts/eco_sources $(ECO3_SRC) $(ECO3_PATCHES)

ECO3_STAMP = $(ECO3_DIR)/stamps
# the copy's RTL is the frozen RTL with the RTL patches, so those are the inputs
$(ECO3_STAMP)/1_synth: $(ECO3_SRC).json design.json $(RTL) $(filter %_rtl.patch,$(ECO3_PATCHES)) tools/synth.tcl $(SRAM_VIEWS) FORCE
	@mkdir -p $(ECO3_STAMP)
	$(call stamp,THREADS TECH_LEF LEF_FILES SLOW_LIB_FILES)

$(ECO3_STAMP)/patch: $(ECO3_DIR)/1_synth.v $(ECO3_DIR)/release.v scripts/eco_diff eco/eco3_rewire.txt FORCE
	@mkdir -p $(ECO3_STAMP)
	$(call stamp,SLOW_LIB_FILES)

$(ECO3_STAMP)/eco3_patch: $(ECO3_DIR)/patch.tcl flow/eco3_patch.tcl flow/eco1_patch.tcl flow/common.tcl flow/route_settings.tcl FORCE
	@mkdir -p $(ECO3_STAMP)
	$(call stamp,ECO3_SLOT_REACH FILL_CELLS ROUTE_LAYERS ROUTE_TIME_LIMIT)

$(ECO3_STAMP)/7_route: $(ECO3_BUILD)/eco3_patch.odb flow/eco.tcl flow/eco3_round.tcl flow/eco1_round.tcl flow/extract.tcl \
    flow/route_report.tcl $(SDC) FORCE
	@mkdir -p $(ECO3_STAMP)
	$(call stamp,SETUP_MARGIN ECO_SETUP_MARGIN ECO_TEST_HOLD_MARGIN REPAIR_SLEW REPAIR_CAP_MARGIN HOLD_MARGIN ROUTE_LAYERS ROUTE_ADJUSTMENTS FILL_CELLS ROUTE_TIME_LIMIT RCX_RULES SLOW_CAP_UNIT FAST_CAP_UNIT FAST_LIB_FILES)

$(ECO3_DIR)/1_synth.v: $(ECO3_STAMP)/1_synth
	@mkdir -p $(ECO3_DIR)/reports $(ECO3_DIR)/logs
	cd $(ECO3_SRC) && THREADS=$(THREADS) TECH_LEF="$(abspath $(TECH_LEF))" LEF_FILES="$(abspath $(LEF_FILES))" \
	    SLOW_LIB_FILES="$(abspath $(SLOW_LIB_FILES))" \
	    $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$@ $(CURDIR)/$(ECO3_DIR)/reports > $(CURDIR)/$(ECO3_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(CURDIR)/$(ECO3_DIR)/logs/1_synth.log; exit 1; }

# the routed release 1.2 netlist, as repair and ECO 2 left it
$(ECO3_DIR)/release.v: $(ECO2_BUILD)/7_route.odb flow/eco1_netlist.tcl
	@mkdir -p $(ECO3_DIR)/logs
	ECO_START=$(ECO2_BUILD)/7_route.odb ECO_NETLIST=$@ $(PNR) flow/eco1_netlist.tcl > $(ECO3_DIR)/logs/release_netlist.log 2>&1 \
	    || { tail -20 $(ECO3_DIR)/logs/release_netlist.log; exit 1; }

$(ECO3_DIR)/patch.tcl: $(ECO3_STAMP)/patch
	scripts/eco_diff --rewire eco/eco3_rewire.txt $(ECO3_DIR)/release.v $(ECO3_DIR)/1_synth.v \
	    $(ECO3_DIR)/patch $(SLOW_LIB_FILES) > $(ECO3_DIR)/logs/patch.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/patch.log; exit 1; }
	@grep -v '^  changed' $(ECO3_DIR)/logs/patch.log

$(ECO3_BUILD)/eco3_patch.odb: $(ECO3_STAMP)/eco3_patch
	@mkdir -p $(ECO3_BUILD)/reports $(ECO3_BUILD)/logs
	$(ECO3_ENV) ECO_START=$(ECO2_BUILD)/7_route.odb ECO_PATCH=$(ECO3_DIR)/patch.tcl ECO_PREFIX=eco3 ECO_OUT=eco3_patch \
	    ECO_SLOT_REACH=$(ECO3_SLOT_REACH) $(PNR) flow/eco3_patch.tcl > $(ECO3_BUILD)/logs/eco3_patch.log 2>&1 \
	    || { tail -30 $(ECO3_BUILD)/logs/eco3_patch.log; exit 1; }

eco3_extract = $(subst $(ECO1_BUILD),$(ECO3_BUILD),$(call eco1_extract,$(1)))
eco3_round = $(ECO3_ENV) ECO_MODE=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(PNR) flow/eco3_round.tcl > $(ECO3_BUILD)/logs/$(3).log 2>&1 \
	|| { tail -30 $(ECO3_BUILD)/logs/$(3).log; exit 1; }

$(ECO3_BUILD)/7_route.odb: $(ECO3_STAMP)/7_route
	$(call eco3_extract,eco3_patch)
	$(call eco3_round,shift,eco3_patch,7_eco_shift)
	$(call eco3_extract,7_eco_shift)
	$(call eco3_round,capture,7_eco_shift,7_eco_capture)
	$(call eco3_extract,7_eco_capture)
	$(call eco3_round,func,7_eco_capture,7_eco_func)
	$(call eco3_extract,7_eco_func)
	$(call eco3_round,rules,7_eco_func,7_route)
	$(call eco3_extract,7_route)
	$(ECO3_ENV) $(PNR) flow/route_report.tcl > $(ECO3_BUILD)/logs/7_route_report.log 2>&1 \
	    || { tail -30 $(ECO3_BUILD)/logs/7_route_report.log; exit 1; }

$(ECO3_BUILD)/hsb_chip.gds: $(ECO3_BUILD)/7_route.odb
	rm -f $@ $(ECO3_BUILD)/sealring.gds
	$(MAKE) --no-print-directory gds BUILD_DIR=$(ECO3_BUILD) -o $(ECO3_BUILD)/7_route.odb -o $(ECO3_BUILD)/7_route.def
