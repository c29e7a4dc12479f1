include flow/config.mk

STAMP = $(BUILD_DIR)/stamps
RTL = $(wildcard rtl/*.sv)
PHY_VIEWS = $(wildcard phy/*.lef phy/*.lib)
SDC = $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place image check check-cases floorplan-cases guard-cases clean unit-tests regmap-check FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb image check
cts: $(BUILD_DIR)/6_cts.odb $(REPORT_DIR)/6_cts.png
route: $(BUILD_DIR)/7_route.odb $(REPORT_DIR)/7_route.png

include tools/tools.mk tools/sim.mk

# A stage runs again only when the hash of its inputs and settings changes:
# each stamp is rewritten only then, so a file that is touched or rebuilt
# byte for byte leaves the stages after it alone.
settings = $(foreach name,$(1),$(name)=$($(name)))
define stamp
	@mkdir -p $(STAMP) $(REPORT_DIR) $(LOG_DIR)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(call settings,$(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# run-time copies of the line SRAM's Liberty, with A_DOUT's limit as the kit has it
$(VIEWS)/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@.new
	@grep -q 'max_capacitance  : 0.064' $@.new || { echo "$<: no A_DOUT limit to restore"; exit 1; }
	mv $@.new $@

$(STAMP)/1_synth: design.json tools/synth.tcl flow/synth_report.tcl flow/common.tcl $(RTL) $(SDC) $(PHY_VIEWS) $(SRAM_VIEWS) FORCE
	$(call stamp,THREADS TECH_LEF LEF_FILES SLOW_LIB_FILES)

$(STAMP)/2_floorplan: $(BUILD_DIR)/1_synth.v flow/common.tcl flow/floorplan.tcl $(wildcard phy/*.lef) $(SDC) FORCE
	$(call stamp,LEF_FILES SLOW_LIB_FILES DIE_AREA CORE_AREA UTILIZATION UTILIZATION_TOLERANCE PLACE_GROWTH SEAL_RING BOND_PAD PAD_CELL CORE_RING TRACK_X TRACK_Y LINE_SRAM AUDIO_SRAM SRAM_GAP SRAM_COLUMN_GAP SRAM_HALO SRAM_PIN_HALO STRIP_CHANNEL ROOT_BOX_WIDTH ROOT_BOX_HEIGHT MARCH_DENSITY SCAN_KEEP)

$(STAMP)/3_scan: $(BUILD_DIR)/2_floorplan.odb flow/common.tcl flow/scan_swap.tcl $(SDC) FORCE
	$(call stamp,SCAN_KEEP)

$(STAMP)/4_pdn: $(BUILD_DIR)/3_scan.odb flow/common.tcl flow/pdn.tcl FORCE
	$(call stamp,)

$(STAMP)/5_place: $(BUILD_DIR)/4_pdn.odb flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/route_settings.tcl rtl/hsb_pkg.sv $(SDC) FORCE
	$(call stamp,RC_FILE SRAM_PIN_HALO PLACE_DENSITY PLACE_TIMING_DRIVEN SETUP_MARGIN REPAIR_SLEW REPAIR_CAP_MARGIN SIGNAL_LAYERS ROUTE_LAYERS ROUTE_ADJUSTMENTS SCAN_KEEP SCAN_CHAINS LOCKUP_CELL)

$(STAMP)/6_cts: $(BUILD_DIR)/5_place.odb flow/common.tcl flow/cts.tcl flow/cts_balance.tcl flow/cts_repair.tcl flow/hold_test_modes.tcl flow/clock_report.tcl $(FAST_LIB_FILES) $(SDC) FORCE
	$(call stamp,CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_PAD_CELLS CTS_PAD_STEP SETUP_MARGIN REPAIR_SLEW REPAIR_CAP_MARGIN HOLD_MARGIN INPUT_HOLD_GUARD FAST_LIB_FILES)

$(STAMP)/7_route: $(BUILD_DIR)/6_cts.odb flow/common.tcl flow/route.tcl flow/eco.tcl flow/extract.tcl flow/route_report.tcl flow/route_settings.tcl $(SDC) FORCE
	$(call stamp,SETUP_MARGIN ECO_SETUP_MARGIN ECO_TEST_HOLD_MARGIN REPAIR_SLEW REPAIR_CAP_MARGIN HOLD_MARGIN ROUTE_LAYERS ROUTE_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS ROUTE_TIME_LIMIT RCX_RULES SLOW_CAP_UNIT FAST_CAP_UNIT FAST_LIB_FILES)

# picture of the placed layout, drawn by OpenROAD from the DEF
image: $(REPORT_DIR)/5_place.png
$(REPORT_DIR)/%.png: $(BUILD_DIR)/%.odb flow/image.tcl
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit flow/image.tcl > $(LOG_DIR)/$*_image.log 2>&1

check: $(BUILD_DIR)/5_place.odb
	scripts/check_floorplan $(BUILD_DIR)/5_place.def $(BUILD_DIR)/chains.txt

clean:
	rm -rf $(BUILD_DIR)

# each case is a deliberately bad layout that the check must refuse, with the
# check's line that must fail
CASES = flipped_sram:orientation narrow_channel:channels stray_clock_root:clock.roots low_utilization:utilization
check-cases: $(BUILD_DIR)/5_place.odb
	@mkdir -p $(BUILD_DIR)/cases
	@for entry in $(CASES); do \
	    case=$${entry%%:*}; check=$$(echo $${entry#*:} | tr . ' '); \
	    python3 tests/cases/check_floorplan_$$case/make_case.py $(BUILD_DIR)/5_place.def $(BUILD_DIR)/cases/$$case.def || exit 1; \
	    if scripts/check_floorplan $(BUILD_DIR)/cases/$$case.def $(BUILD_DIR)/chains.txt > $(BUILD_DIR)/cases/$$case.txt; then \
	        echo "check_floorplan passed the case $$case"; exit 1; fi; \
	    grep "FAIL  $$check" $(BUILD_DIR)/cases/$$case.txt || { echo "$$case: no failing $$check line"; exit 1; }; \
	done

# an outline that the synthesized cells cannot fill at the specification's
# utilization, which the floorplan stage must refuse before it builds anything
FLOORPLAN_CASE = $(BUILD_DIR)/cases/floorplan_small_die
floorplan-cases: $(BUILD_DIR)/1_synth.v
	@rm -rf $(FLOORPLAN_CASE) && mkdir -p $(FLOORPLAN_CASE)
	@ln -s $(abspath $(BUILD_DIR))/1_synth.v $(FLOORPLAN_CASE)/1_synth.v
	@if (set -a && . tests/cases/floorplan_small_die/case.env && BUILD_DIR=$(FLOORPLAN_CASE) REPORT_DIR=$(FLOORPLAN_CASE) \
	    $(PNR) flow/floorplan.tcl) > $(FLOORPLAN_CASE)/floorplan.log 2>&1; then \
	    echo "the floorplan stage built the outline of floorplan_small_die"; exit 1; fi
	@grep "floorplan: the cells do not fit the outline" $(FLOORPLAN_CASE)/floorplan.log || \
	    { echo "floorplan_small_die: no fit message"; tail -5 $(FLOORPLAN_CASE)/floorplan.log; exit 1; }
	@test ! -e $(FLOORPLAN_CASE)/2_floorplan.odb || { echo "floorplan_small_die: a database was written"; exit 1; }

# the sign-off's guard against a checkout that moves during a run
guard-cases:
	tests/cases/checkout_guard_moved/run.sh scripts/checkout_guard $(BUILD_DIR)/cases/checkout_guard

include tools/scan.mk
include tools/equiv.mk
include tools/eco1.mk
include flow/eco2.mk tools/eco2.mk
include tools/eco3.mk

# landing checks
ci:
	scripts/ci
include flow/finish.mk
include flow/budgets.mk
include flow/check_route.mk
include flow/signoff.mk flow/eco1_checks.mk flow/eco2_checks.mk flow/eco3_checks.mk
include flow/handoff.mk tools/handoff.mk
include flow/decap.mk flow/spares.mk flow/power.mk

# the pad table of the integration notes, from the routed layout; the
# committed copy is held to it by the sign-off
$(BUILD_DIR)/pad_table.rst: $(BUILD_DIR)/7_route.odb scripts/pad_table
	scripts/pad_table $(BUILD_DIR)/7_route.def $@

# the register map's generated files against their source, and a hand-edited
# table that the check must refuse
regmap-check:
	scripts/regmap --check
	@rm -rf $(BUILD_DIR)/regmap_stale
	python3 tests/cases/regmap_stale_output/make_case.py doc $(BUILD_DIR)/regmap_stale
	@if scripts/regmap --check --dir $(BUILD_DIR)/regmap_stale > $(BUILD_DIR)/regmap_stale.txt; then \
	    echo "regmap --check passed a hand-edited table"; exit 1; fi
	@grep -q "FAIL.*registers_table.rst" $(BUILD_DIR)/regmap_stale.txt || { echo "regmap_stale_output: no failing table line"; exit 1; }
	@echo "regmap: outputs current, stale case refused"
