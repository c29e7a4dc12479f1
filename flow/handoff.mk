.PHONY: handoff handoff-views handoff-release handoff-cases handoff-chain-map handoff-registers

HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func mbist capture shift
HANDOFF_REGISTERS = $(wildcard doc/registers.csv doc/registers.json)

TYP_LIB_FILES = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    phy/hsb_rx_phy_typ_1p20V_25C.lib \
    phy/hsb_ser_phy_typ_1p20V_25C.lib
HANDOFF_SRAM_VIEWS = $(SRAM_VIEWS) $(filter $(VIEWS)/%,$(TYP_LIB_FILES))
HANDOFF_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ_1p20V_25C = $(TYP_LIB_FILES)
HANDOFF_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# The sign-off extracts once and scales every capacitance of the slow and fast
# corners by the SPEF's capacitance unit; the views are scaled the same way.
HANDOFF_CAP_UNIT_slow_1p08V_125C = 1.12
HANDOFF_CAP_UNIT_typ_1p20V_25C = 1
HANDOFF_CAP_UNIT_fast_1p32V_m40C = 0.88

HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
    $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode).sdc) \
    handoff-chain-map handoff-registers

# layout inputs
# Neither the routed layout nor the GDS is remade here: a missing or older
# file stops the target and names the step to run.
$(HANDOFF_WORK)/inputs: FORCE
	@for file in $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.def $(FINISH_GDS); do \
	    test -s $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	@test ! $(BUILD_DIR)/7_route.def -nt $(FINISH_GDS) || { echo "handoff: $(FINISH_GDS) is older than the routed DEF (make gds)"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOG_DIR) $(REPORT_DIR)
	touch $@

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_WORK)/inputs
	cp $(FINISH_GDS) $@

# parasitics, extracted from the DEF as the sign-off extracts them
$(HANDOFF_WORK)/$(DESIGN).spef: $(HANDOFF_WORK)/inputs flow/handoff_spef.tcl
	THREADS=$(HANDOFF_THREADS) HANDOFF_SPEF=$@ openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	    flow/handoff_spef.tcl > $(LOG_DIR)/handoff_spef.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_spef.log; exit 1; }

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/$(DESIGN).spef
	@test -n "$(HANDOFF_CAP_UNIT_$*)" || { echo "handoff: no capacitance unit for the corner $*"; exit 1; }
	@grep -m1 '^\*C_UNIT' $< | grep -qx '\*C_UNIT 1 PF' || { echo "$<: the extraction's capacitance unit is not 1 PF"; exit 1; }
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_UNIT_$*) PF/' $< > $@.new
	mv $@.new $@

# constraints of each mode, with the files they source written in
$(HANDOFF)/%.sdc: constraints/%.sdc $(SDC) scripts/inline_sdc $(HANDOFF_WORK)/inputs
	python3 scripts/inline_sdc $< $@

# The chain map is traced afresh from the routed database. A missing chain or
# register map leaves no file, and the read-back then fails on that view.
handoff-chain-map: $(HANDOFF_WORK)/inputs $(BUILD_DIR)/chain_map.csv
	@if test -s $(BUILD_DIR)/chain_map.csv; then cp $(BUILD_DIR)/chain_map.csv $(HANDOFF)/; \
	else echo "handoff: no scan-chain map $(BUILD_DIR)/chain_map.csv"; fi

handoff-registers: $(HANDOFF_WORK)/inputs
	@if test -n "$(HANDOFF_REGISTERS)"; then cp $(HANDOFF_REGISTERS) $(HANDOFF)/; \
	else echo "handoff: no register map doc/registers.csv or doc/registers.json"; fi

# The old manifest is removed first, since a case's copy shares it by hard link.
# write_manifest: folder
define write_manifest
cd $(1) && rm -f manifest.txt && for file in $$(ls | grep -vx manifest.txt); do \
    printf '%s  %12d  %s\n' "$$(sha256sum $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$file"; \
done > manifest.txt
endef

# check_handoff: folder, work folder, report
check_handoff = scripts/check_handoff --dir $(1) --work $(2) --def $(BUILD_DIR)/7_route.def \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) "$(HANDOFF_LIBS_$(corner))") \
    --modes $(HANDOFF_MODES) > $(3)

# make handoff gives the views of the release offered (ECO 3's); make
# handoff-release, handoff-eco1 and handoff-eco2 give the earlier ones
ifeq ($(BUILD_DIR),build/$(DESIGN))
handoff: handoff-eco3
handoff-release: handoff-views
else
handoff: handoff-views
endif

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_EXTRA_VIEWS)
	@$(call write_manifest,$(HANDOFF))
	@$(call check_handoff,$(HANDOFF),$(HANDOFF_WORK),$(REPORT_DIR)/handoff_check.txt); status=$$?; \
	cat $(REPORT_DIR)/handoff_check.txt; exit $$status

# each case is a damaged copy of the views that the read-back must refuse,
# with the line that must fail; the copy shares the views' files by hard link,
# and each case writes the files it changes anew
HANDOFF_CASES = missing_chain_map:chain.map fast_model_from_slow:timing.model.corners \
    spef_half_annotated:SPEF.fast_1p32V_m40C sdc_unknown_pin:SDC.func wrong_top_cell:GDS stale_manifest:manifest \
    abstract_missing_pin:LEF.abstract supply_netlist_short:netlist.with.supplies
HANDOFF_CASE_DIR = $(BUILD_DIR)/cases/handoff

handoff-cases:
	@test -s $(HANDOFF)/manifest.txt || { echo "handoff-cases: no views in $(HANDOFF) (make handoff)"; exit 1; }
	@mkdir -p $(HANDOFF_CASE_DIR)
	@for entry in $(HANDOFF_CASES); do \
	    case=$${entry%%:*}; check=$$(echo $${entry#*:} | tr . ' '); folder=$(HANDOFF_CASE_DIR)/$$case; \
	    rm -rf $$folder $$folder.work; cp -al $(HANDOFF) $$folder || exit 1; \
	    python3 tests/cases/check_handoff_$$case/make_case.py $$folder || exit 1; \
	    if [ $$case != stale_manifest ]; then ( $(call write_manifest,$$folder) ); fi; \
	    if $(call check_handoff,$$folder,$$folder.work,$$folder.txt); then \
	        echo "check_handoff passed the case $$case"; exit 1; fi; \
	    grep "^FAIL  $$check:" $$folder.txt || { echo "$$case: no failing $$check line"; exit 1; }; \
	done
