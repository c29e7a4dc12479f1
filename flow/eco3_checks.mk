.PHONY: eco3-checks check-eco3 handoff-eco3

# The own checks on the ECO 3 layout are the release's targets run with its
# build folder, its synthesized netlist, its stitched order and its patched
# sources.
ECO3_OWN = BUILD_DIR=$(ECO3_BUILD) REPORT_DIR=$(ECO3_BUILD)/reports LOG_DIR=$(ECO3_BUILD)/logs \
    VIEWS=$(RELEASE_DIR)/views RESET_SYNTH=$(ECO3_DIR)/1_synth.v EQUIV_DESIGN=$(ECO3_SRC).json \
    -o $(ECO3_BUILD)/7_route.odb -o $(ECO3_BUILD)/7_route.def -o $(ECO3_BUILD)/$(DESIGN).gds

# the layout holds the hold buffers of release 1.0, of ECO 1 and of ECO 3's rounds
BUDGET_HOLD_LOGS_eco3 = $(BUDGET_HOLD_LOGS_eco1) \
    $(addprefix $(ECO3_BUILD)/logs/,7_eco_shift.log 7_eco_capture.log 7_eco_func.log 7_route.log)

ECO3_CHECKS = "budgets BUDGET_STAGE=7_route BUDGET_HOLD_SET=eco3" "scan-sim" "reset-sim" "equiv EQUIV_STAGE=7_route" \
    "check-route"

eco3-checks:
	@failed=0; \
	for target in $(ECO3_CHECKS); do \
	    echo "own check on ECO 3: make $$target"; \
	    $(MAKE) --no-print-directory $$target $(ECO3_OWN) || { echo "own check failed on ECO 3: $$target"; failed=$$((failed + 1)); }; \
	done; \
	echo "own check on ECO 3: make check-eco3"; \
	$(MAKE) --no-print-directory check-eco3 || { echo "own check failed on ECO 3: check-eco3"; failed=$$((failed + 1)); }; \
	echo "own checks failed on ECO 3: $$failed"; \
	test $$failed -eq 0

# the floorplan and scan rules, with the utilization held to release 1.2's
check-eco3:
	scripts/check_floorplan --reference $(ECO2_BUILD)/7_route.def $(ECO3_BUILD)/7_route.def $(ECO3_BUILD)/chains.txt

# the hand-off views of the ECO 3 layout, with its register map and the
# spare-cell map
handoff-eco3:
	$(MAKE) --no-print-directory handoff $(ECO3_OWN) HANDOFF_REGISTERS=$(ECO3_SRC)/doc/registers.csv HANDOFF_EXTRA_VIEWS=spare-map
