# ECO 2: spare groups, their tie cells and decap cells on the routed database
# of release 1.1, with every cell of it locked; the tie nets and the wires
# that the new cells disturb are routed again, then fill and the GDS
.PHONY: eco2 eco2-route

ECO2_ENV = BUILD_DIR=$(ECO2_BUILD) REPORT_DIR=$(ECO2_BUILD)/reports LOG_DIR=$(ECO2_BUILD)/logs

eco2: eco2-route $(ECO2_BUILD)/hsb_chip.gds
eco2-route: $(ECO2_BUILD)/7_route.odb

ECO2_STAMP = $(ECO2_DIR)/stamps
$(ECO2_STAMP)/7_route: $(ECO2_START) $(ECO2_DIR)/metal1_blockage.txt flow/eco2_spares.tcl tools/eco2_router.tcl flow/common.tcl flow/route_settings.tcl \
    flow/extract.tcl flow/route_report.tcl $(SDC) FORCE
	@mkdir -p $(ECO2_STAMP)
	$(call stamp,SPARE_PITCH SPARE_ORIGIN SPARE_SNAP_SITES SPARE_REACH SPARE_MARGIN SPARE_MIX SPARE_TIE SPARE_TIE_LOADS DECAP_CELLS FILL_CELLS ROUTE_LAYERS ROUTE_TIME_LIMIT RCX_RULES SLOW_CAP_UNIT FAST_CAP_UNIT FAST_LIB_FILES)

# the stretches of each row that routed Metal1 of release 1.1 crosses
$(ECO2_DIR)/metal1_blockage.txt: $(ECO1_BUILD)/7_route.def scripts/metal1_blockage
	@mkdir -p $(@D)
	scripts/metal1_blockage $< $@

eco2_extract = $(subst $(ECO1_BUILD),$(ECO2_BUILD),$(call eco1_extract,$(1)))

$(ECO2_BUILD)/7_route.odb: $(ECO2_STAMP)/7_route
	@mkdir -p $(ECO2_BUILD)/reports $(ECO2_BUILD)/logs
	cp $(ECO1_BUILD)/chains.txt $(ECO2_BUILD)/chains.txt
	$(ECO2_ENV) ECO_START=$(ECO2_START) ECO_HOOK=tools/eco2_router.tcl ECO_OUT=7_route ECO2_METAL1_BLOCKAGE=$(ECO2_DIR)/metal1_blockage.txt \
	    $(PNR) flow/eco2_spares.tcl > $(ECO2_BUILD)/logs/7_route.log 2>&1 \
	    || { tail -30 $(ECO2_BUILD)/logs/7_route.log; exit 1; }
	grep '^eco2:' $(ECO2_BUILD)/logs/7_route.log
	$(call eco2_extract,7_route)
	$(ECO2_ENV) $(PNR) flow/route_report.tcl > $(ECO2_BUILD)/logs/7_route_report.log 2>&1 \
	    || { tail -30 $(ECO2_BUILD)/logs/7_route_report.log; exit 1; }

# fill cells are in; seal ring, bond pads and the GDS as for the release
$(ECO2_BUILD)/hsb_chip.gds: $(ECO2_BUILD)/7_route.odb
	rm -f $@ $(ECO2_BUILD)/sealring.gds
	$(MAKE) --no-print-directory gds BUILD_DIR=$(ECO2_BUILD) -o $(ECO2_BUILD)/7_route.odb -o $(ECO2_BUILD)/7_route.def
