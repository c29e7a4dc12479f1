# ECO 1: the frozen sources with eco/'s patches, synthesized by the release's
# script, and a functional patch on the routed release database, with the
# release's timing and design-rule rounds, fill and GDS
.PHONY: eco1 eco1-sources eco1-synth eco1-route

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_BUILD = $(ECO1_DIR)/hsb_chip
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_ENV = BUILD_DIR=$(ECO1_BUILD) REPORT_DIR=$(ECO1_BUILD)/reports LOG_DIR=$(ECO1_BUILD)/logs
# a new gate takes the place of a swept gate of its kind within this reach (um)
ECO1_SLOT_REACH = 60

eco1: eco1-route $(ECO1_BUILD)/hsb_chip.gds
eco1-sources: $(ECO1_SRC).json
eco1-synth: $(ECO1_DIR)/1_synth.v
eco1-route: $(ECO1_BUILD)/7_route.odb

$(ECO1_SRC).json: $(ECO1_PATCHES) scripts/eco_sources design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv) \
    $(SDC) $(PHY_VIEWS) doc/registers.toml doc/registers.csv doc/registers_table.rst
	scripts/eco_sources $(ECO1_SRC) $(ECO1_PATCHES)

# each stage runs again only when the hash of its inputs changes
ECO1_STAMP = $(ECO1_DIR)/stamps
$(ECO1_STAMP)/1_synth: $(ECO1_SRC).json tools/synth.tcl $(SRAM_VIEWS) FORCE
	@mkdir -p $(ECO1_STAMP)
	$(call stamp,THREADS TECH_LEF LEF_FILES SLOW_LIB_FILES)

$(ECO1_STAMP)/patch: $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/release.v scripts/eco_diff eco/eco1_rewire.txt FORCE
	@mkdir -p $(ECO1_STAMP)
	$(call stamp,SLOW_LIB_FILES)

$(ECO1_STAMP)/eco1_patch: $(ECO1_DIR)/patch.tcl flow/eco1_patch.tcl flow/common.tcl flow/route_settings.tcl FORCE
	@mkdir -p $(ECO1_STAMP)
	$(call stamp,ECO1_SLOT_REACH FILL_CELLS ROUTE_LAYERS ROUTE_TIME_LIMIT)

$(ECO1_STAMP)/7_route: $(ECO1_BUILD)/eco1_patch.odb flow/eco.tcl flow/eco1_round.tcl flow/extract.tcl flow/route_report.tcl $(SDC) FORCE
	@mkdir -p $(ECO1_STAMP)
	$(call stamp,SETUP_MARGIN ECO_SETUP_MARGIN ECO_TEST_HOLD_MARGIN REPAIR_SLEW REPAIR_CAP_MARGIN HOLD_MARGIN ROUTE_LAYERS ROUTE_ADJUSTMENTS FILL_CELLS ROUTE_TIME_LIMIT RCX_RULES SLOW_CAP_UNIT FAST_CAP_UNIT FAST_LIB_FILES)

# synthesis of the patched copy, with the release's script and settings
$(ECO1_DIR)/1_synth.v: $(ECO1_STAMP)/1_synth
	@mkdir -p $(ECO1_DIR)/reports $(ECO1_DIR)/logs
	cd $(ECO1_SRC) && THREADS=$(THREADS) TECH_LEF="$(abspath $(TECH_LEF))" LEF_FILES="$(abspath $(LEF_FILES))" \
	    SLOW_LIB_FILES="$(abspath $(SLOW_LIB_FILES))" \
	    $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$@ $(CURDIR)/$(ECO1_DIR)/reports > $(CURDIR)/$(ECO1_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(CURDIR)/$(ECO1_DIR)/logs/1_synth.log; exit 1; }

# the routed release netlist, as repair left it
$(ECO1_DIR)/release.v: $(BUILD_DIR)/7_route.odb flow/eco1_netlist.tcl
	@mkdir -p $(ECO1_DIR)/logs
	ECO_START=$(BUILD_DIR)/7_route.odb ECO_NETLIST=$@ $(PNR) flow/eco1_netlist.tcl > $(ECO1_DIR)/logs/release_netlist.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/logs/release_netlist.log; exit 1; }

# the logic that the patch adds, against the routed release netlist
$(ECO1_DIR)/patch.tcl: $(ECO1_STAMP)/patch
	scripts/eco_diff --rewire eco/eco1_rewire.txt $(ECO1_DIR)/release.v $(ECO1_DIR)/1_synth.v \
	    $(ECO1_DIR)/patch $(SLOW_LIB_FILES) > $(ECO1_DIR)/logs/patch.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/patch.log; exit 1; }
	@grep -v '^  changed' $(ECO1_DIR)/logs/patch.log

# the patch on the routed release database, then the release's rounds on it
$(ECO1_BUILD)/eco1_patch.odb: $(ECO1_STAMP)/eco1_patch
	@mkdir -p $(ECO1_BUILD)/reports $(ECO1_BUILD)/logs
	$(ECO1_ENV) ECO_START=$(BUILD_DIR)/7_route.odb ECO_PATCH=$(ECO1_DIR)/patch.tcl ECO_PREFIX=eco1 ECO_OUT=eco1_patch \
	    ECO_SLOT_REACH=$(ECO1_SLOT_REACH) $(PNR) flow/eco1_patch.tcl > $(ECO1_BUILD)/logs/eco1_patch.log 2>&1 \
	    || { tail -30 $(ECO1_BUILD)/logs/eco1_patch.log; exit 1; }

eco1_extract = EXTRACT_DEF=$(ECO1_BUILD)/$(1).def EXTRACT_SPEF=$(ECO1_BUILD)/$(1)_rcx.spef openroad -no_init -no_splash \
	-threads $(THREADS) -exit flow/extract.tcl > $(ECO1_BUILD)/logs/$(1)_extract.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/$(1)_extract.log; exit 1; }; \
	grep -qx '\*C_UNIT 1 PF' $(ECO1_BUILD)/$(1)_rcx.spef || { echo "$(1)_rcx.spef: capacitance unit is not 1 PF"; exit 1; }; \
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(SLOW_CAP_UNIT) PF/' $(ECO1_BUILD)/$(1)_rcx.spef > $(ECO1_BUILD)/$(1)_slow.spef; \
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(FAST_CAP_UNIT) PF/' $(ECO1_BUILD)/$(1)_rcx.spef > $(ECO1_BUILD)/$(1)_fast.spef

eco1_round = $(ECO1_ENV) ECO_MODE=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(PNR) flow/eco1_round.tcl > $(ECO1_BUILD)/logs/$(3).log 2>&1 \
	|| { tail -30 $(ECO1_BUILD)/logs/$(3).log; exit 1; }

$(ECO1_BUILD)/7_route.odb: $(ECO1_STAMP)/7_route
	$(call eco1_extract,eco1_patch)
	$(call eco1_round,shift,eco1_patch,7_eco_shift)
	$(call eco1_extract,7_eco_shift)
	$(call eco1_round,capture,7_eco_shift,7_eco_capture)
	$(call eco1_extract,7_eco_capture)
	$(call eco1_round,func,7_eco_capture,7_eco_func)
	$(call eco1_extract,7_eco_func)
	$(call eco1_round,rules,7_eco_func,7_route)
	$(call eco1_extract,7_route)
	$(ECO1_ENV) $(PNR) flow/route_report.tcl > $(ECO1_BUILD)/logs/7_route_report.log 2>&1 \
	    || { tail -30 $(ECO1_BUILD)/logs/7_route_report.log; exit 1; }

# fill, seal ring, bond pads and the GDS, as for the release; the routed
# database is the ECO's, which the release's stage rules must not build again
$(ECO1_BUILD)/hsb_chip.gds: $(ECO1_BUILD)/7_route.odb
	rm -f $@ $(ECO1_BUILD)/sealring.gds
	$(MAKE) --no-print-directory gds BUILD_DIR=$(ECO1_BUILD) -o $(ECO1_BUILD)/7_route.odb -o $(ECO1_BUILD)/7_route.def
