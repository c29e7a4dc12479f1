include flow/config.mk

STAMP = $(BUILD_DIR)/stamps
RTL = $(wildcard rtl/*.sv)
PHY_VIEWS = $(wildcard phy/*.lef phy/*.lib)
SDC = $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place image check check-cases clean unit-tests FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb image check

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

$(STAMP)/1_synth: design.json tools/synth.tcl flow/synth_report.tcl flow/common.tcl $(RTL) $(SDC) $(PHY_VIEWS) FORCE
	$(call stamp,THREADS TECH_LEF LEF_FILES SLOW_LIB_FILES)

$(STAMP)/2_floorplan: $(BUILD_DIR)/1_synth.v flow/common.tcl flow/floorplan.tcl FORCE
	$(call stamp,LEF_FILES SLOW_LIB_FILES UTILIZATION GROWTH SEAL_RING BOND_PAD PAD_CELL CORE_RING TRACK_X TRACK_Y LINE_SRAM AUDIO_SRAM SRAM_GAP SRAM_HALO SRAM_PIN_HALO STRIP_CHANNEL SCAN_KEEP)

$(STAMP)/3_scan: $(BUILD_DIR)/2_floorplan.odb flow/common.tcl flow/scan_swap.tcl FORCE
	$(call stamp,SCAN_KEEP)

$(STAMP)/4_pdn: $(BUILD_DIR)/3_scan.odb flow/common.tcl flow/pdn.tcl FORCE
	$(call stamp,)

$(STAMP)/5_place: $(BUILD_DIR)/4_pdn.odb flow/common.tcl flow/place.tcl flow/scan_stitch.tcl rtl/hsb_pkg.sv FORCE
	$(call stamp,PLACE_DENSITY PLACE_TIMING_DRIVEN SIGNAL_LAYERS SCAN_KEEP SCAN_CHAINS LOCKUP_CELL)

# picture of the placed layout, drawn by OpenROAD from the DEF
image: $(REPORT_DIR)/5_place.png
$(REPORT_DIR)/%.png: $(BUILD_DIR)/%.odb flow/image.tcl
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit flow/image.tcl > $(LOG_DIR)/$*_image.log 2>&1

check: $(BUILD_DIR)/5_place.odb
	scripts/check_floorplan $(BUILD_DIR)/5_place.def $(BUILD_DIR)/chains.txt

clean:
	rm -rf $(BUILD_DIR)

# each case is a deliberately bad layout that the check must refuse
check-cases: $(BUILD_DIR)/5_place.odb
	@mkdir -p $(BUILD_DIR)/cases
	python3 tests/cases/check_floorplan_flipped_sram/make_case.py $(BUILD_DIR)/5_place.def $(BUILD_DIR)/cases/flipped_sram.def
	@if scripts/check_floorplan $(BUILD_DIR)/cases/flipped_sram.def $(BUILD_DIR)/chains.txt > $(BUILD_DIR)/cases/flipped_sram.txt; then \
	    echo "check_floorplan passed a flipped SRAM"; exit 1; fi
	@grep "FAIL  orientation" $(BUILD_DIR)/cases/flipped_sram.txt
