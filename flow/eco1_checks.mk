.PHONY: eco1-checks check-eco1 check-eco1-cases handoff-eco1

# The own checks on the ECO's layout are the release's targets run with the
# ECO's build folder, its synthesized netlist, its stitched order and its
# patched sources. Its routed database, DEF and GDS are the ECO stage's, which
# the release's stage rules must never build again there, and the SRAM views
# stay the release's.
RELEASE_DIR = build/$(DESIGN)
ECO1_OWN = BUILD_DIR=$(ECO1_BUILD) REPORT_DIR=$(ECO1_BUILD)/reports LOG_DIR=$(ECO1_BUILD)/logs \
    VIEWS=$(RELEASE_DIR)/views RESET_SYNTH=$(ECO1_DIR)/1_synth.v EQUIV_DESIGN=$(ECO1_SRC).json \
    -o $(ECO1_BUILD)/7_route.odb -o $(ECO1_BUILD)/7_route.def -o $(ECO1_BUILD)/$(DESIGN).gds

# the ECO's layout holds the release's hold buffers and those of its own rounds
BUDGET_HOLD_LOGS_eco1 = $(addprefix $(RELEASE_DIR)/logs/,6_cts.log 7_detail.log 7_eco_shift.log 7_route.log) \
    $(addprefix $(ECO1_BUILD)/logs/,7_eco_shift.log 7_eco_capture.log 7_eco_func.log 7_route.log)

ECO1_CHECKS = "budgets BUDGET_STAGE=7_route BUDGET_HOLD_SET=eco1" "scan-sim" "reset-sim" "equiv EQUIV_STAGE=7_route" \
    "check-route"

# every own check runs, and the target fails if any failed
eco1-checks:
	@failed=0; \
	for target in $(ECO1_CHECKS); do \
	    echo "own check on ECO 1: make $$target"; \
	    $(MAKE) --no-print-directory $$target $(ECO1_OWN) || { echo "own check failed on ECO 1: $$target"; failed=$$((failed + 1)); }; \
	done; \
	echo "own check on ECO 1: make check-eco1"; \
	$(MAKE) --no-print-directory check-eco1 || { echo "own check failed on ECO 1: check-eco1"; failed=$$((failed + 1)); }; \
	echo "own checks failed on ECO 1: $$failed"; \
	test $$failed -eq 0

# The floorplan and scan rules on the ECO's routed layout. Its utilization is
# held to that of the routed release layout, since the patch adds cells to a
# layout that already holds the clock trees and the repair.
check-eco1:
	scripts/check_floorplan --reference $(RELEASE_DIR)/7_route.def $(ECO1_BUILD)/7_route.def $(ECO1_BUILD)/chains.txt

# The routed release layout against its own placement must fail utilization,
# since the tree and repair added cells after it.
check-eco1-cases:
	@mkdir -p $(RELEASE_DIR)/cases
	@if scripts/check_floorplan --reference $(RELEASE_DIR)/5_place.def $(RELEASE_DIR)/7_route.def \
	    $(RELEASE_DIR)/chains.txt > $(RELEASE_DIR)/cases/eco_reference.txt; then \
	    echo "check_floorplan passed the routed layout against its placement"; exit 1; fi
	@grep "FAIL  utilization" $(RELEASE_DIR)/cases/eco_reference.txt || { echo "eco_reference: no failing utilization line"; exit 1; }

# the hand-off views of the ECO's layout, with its register map
handoff-eco1:
	$(MAKE) --no-print-directory handoff $(ECO1_OWN) HANDOFF_REGISTERS=$(ECO1_SRC)/doc/registers.csv
