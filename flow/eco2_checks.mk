.PHONY: eco2-checks check-eco2 check-eco2-cases handoff-eco2

# The own checks on the ECO 2 layout are the release's targets run with its
# build folder and ECO 1's synthesized netlist, stitched order and patched
# sources, since ECO 2 changes no logic.
ECO2_OWN = BUILD_DIR=$(ECO2_BUILD) REPORT_DIR=$(ECO2_BUILD)/reports LOG_DIR=$(ECO2_BUILD)/logs \
    VIEWS=$(RELEASE_DIR)/views RESET_SYNTH=$(ECO1_DIR)/1_synth.v EQUIV_DESIGN=$(ECO1_SRC).json \
    -o $(ECO2_BUILD)/7_route.odb -o $(ECO2_BUILD)/7_route.def -o $(ECO2_BUILD)/$(DESIGN).gds

# ECO 2 adds no hold buffers to those of release 1.0 and ECO 1
BUDGET_HOLD_LOGS_eco2 = $(BUDGET_HOLD_LOGS_eco1)

ECO2_CHECKS = "budgets BUDGET_STAGE=7_route BUDGET_HOLD_SET=eco2" "scan-sim" "reset-sim" "equiv EQUIV_STAGE=7_route" \
    "check-route"

eco2-checks:
	@failed=0; \
	for target in $(ECO2_CHECKS); do \
	    echo "own check on ECO 2: make $$target"; \
	    $(MAKE) --no-print-directory $$target $(ECO2_OWN) || { echo "own check failed on ECO 2: $$target"; failed=$$((failed + 1)); }; \
	done; \
	echo "own check on ECO 2: make check-eco2"; \
	$(MAKE) --no-print-directory check-eco2 || { echo "own check failed on ECO 2: check-eco2"; failed=$$((failed + 1)); }; \
	echo "own checks failed on ECO 2: $$failed"; \
	test $$failed -eq 0

# the floorplan and scan rules, with the utilization held to release 1.1's
check-eco2:
	scripts/check_floorplan --reference $(ECO1_BUILD)/7_route.def $(ECO2_BUILD)/7_route.def $(ECO2_BUILD)/chains.txt

# twice the spare groups must fail that utilization, and the spare-cell map
# must refuse its bad cases
check-eco2-cases:
	@mkdir -p $(ECO2_BUILD)/cases
	python3 tests/cases/check_floorplan_spare_excess/make_case.py $(ECO2_BUILD)/7_route.def $(ECO2_BUILD)/cases/spare_excess.def
	@if scripts/check_floorplan --reference $(ECO1_BUILD)/7_route.def $(ECO2_BUILD)/cases/spare_excess.def \
	    $(ECO2_BUILD)/chains.txt > $(ECO2_BUILD)/cases/spare_excess.txt; then \
	    echo "check_floorplan passed twice the spare groups"; exit 1; fi
	@grep "FAIL  utilization" $(ECO2_BUILD)/cases/spare_excess.txt || { echo "spare_excess: no failing utilization line"; exit 1; }
	$(MAKE) --no-print-directory spare-map-cases BUILD_DIR=$(ECO2_BUILD)

# the hand-off views of the ECO 2 layout, with ECO 1's register map and the
# spare-cell map
handoff-eco2:
	$(MAKE) --no-print-directory handoff $(ECO2_OWN) HANDOFF_REGISTERS=$(ECO1_SRC)/doc/registers.csv HANDOFF_EXTRA_VIEWS=spare-map
