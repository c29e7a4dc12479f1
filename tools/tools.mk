SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

run_pnr = $(3) $(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }

$(BUILD_DIR)/1_synth.v: $(STAMP)/1_synth
	$(SYNTH) tools/synth.tcl $@ $(REPORT_DIR) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	$(call run_pnr,flow/synth_report.tcl,1_synth_report)

$(BUILD_DIR)/2_floorplan.odb: $(STAMP)/2_floorplan
	$(call run_pnr,flow/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_scan.odb: $(STAMP)/3_scan
	$(call run_pnr,flow/scan_swap.tcl,3_scan)

$(BUILD_DIR)/4_pdn.odb: $(STAMP)/4_pdn
	$(call run_pnr,flow/pdn.tcl,4_pdn)

$(BUILD_DIR)/5_place.odb: $(STAMP)/5_place
	$(call run_pnr,flow/place.tcl,5_place)

$(BUILD_DIR)/6_cts.odb: $(STAMP)/6_cts
	$(call run_pnr,flow/cts.tcl,6_cts_tree)
	$(call run_pnr,flow/cts_balance.tcl,6_cts_balance)
	$(call run_pnr,flow/cts_repair.tcl,6_cts)
	$(call run_pnr,flow/hold_test_modes.tcl,6_cts_hold_shift,HOLD_MODE=shift)
	$(call run_pnr,flow/hold_test_modes.tcl,6_cts_hold_capture,HOLD_MODE=capture)
	$(call run_pnr,flow/clock_report.tcl,6_cts_clocks_func,CLOCK_REPORT_MODE=func)
	$(call run_pnr,flow/clock_report.tcl,6_cts_clocks_shift,CLOCK_REPORT_MODE=shift)

# Each ECO round reads the stage before it as the sign-off extracts it: by
# OpenROAD with the sign-off's rules, its slow and fast corners scaled by
# their capacitance units. The router's own extraction read 10% less
# capacitance on long nets than the sign-off's slow corner, and its setup
# slack 0.29 ns better.
extract = EXTRACT_DEF=$(BUILD_DIR)/$(1).def EXTRACT_SPEF=$(BUILD_DIR)/$(1)_rcx.spef openroad -no_init -no_splash \
	-threads $(THREADS) -exit flow/extract.tcl > $(LOG_DIR)/$(1)_extract.log 2>&1 || { tail -20 $(LOG_DIR)/$(1)_extract.log; exit 1; }; \
	grep -qx '\*C_UNIT 1 PF' $(BUILD_DIR)/$(1)_rcx.spef || { echo "$(1)_rcx.spef: capacitance unit is not 1 PF"; exit 1; }; \
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(SLOW_CAP_UNIT) PF/' $(BUILD_DIR)/$(1)_rcx.spef > $(BUILD_DIR)/$(1)_slow.spef; \
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(FAST_CAP_UNIT) PF/' $(BUILD_DIR)/$(1)_rcx.spef > $(BUILD_DIR)/$(1)_fast.spef

$(BUILD_DIR)/7_route.odb: $(STAMP)/7_route
	$(call run_pnr,flow/route.tcl,7_detail)
	$(call extract,7_detail)
	$(call run_pnr,flow/eco.tcl,7_eco_shift,ECO_MODE=shift ECO_IN=7_detail ECO_OUT=7_eco_shift)
	$(call extract,7_eco_shift)
	$(call run_pnr,flow/eco.tcl,7_eco_capture,ECO_MODE=capture ECO_IN=7_eco_shift ECO_OUT=7_eco_capture)
	$(call extract,7_eco_capture)
	$(call run_pnr,flow/eco.tcl,7_eco_func,ECO_MODE=func ECO_IN=7_eco_capture ECO_OUT=7_eco_func)
	$(call extract,7_eco_func)
	$(call run_pnr,flow/eco.tcl,7_route,ECO_MODE=rules ECO_IN=7_eco_func ECO_OUT=7_route)
	$(call extract,7_route)
	$(call run_pnr,flow/route_report.tcl,7_route_report)
