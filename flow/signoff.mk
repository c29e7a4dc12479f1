.PHONY: signoff own-checks

SIGNOFF_DIR = build/signoff
# --record writes the run's figures to runs/signoff.csv, which later runs are
# held to
SIGNOFF_FLAGS ?=

# Configurations in a wave run side by side, and the waves one after another.
# The grouping follows the peak memory of each sign-off check on this
# machine's 48 GB (runs/signoff.rst, Run time).
SIGNOFF_WAVES ?= hsb_chip hsb_chip_eco1 hsb_chip_eco2

OWN_CHECKS = "budgets BUDGET_STAGE=7_route" "scan-sim" "reset-sim" "equiv EQUIV_STAGE=7_route" "check" "check-route" \
    "eco1-checks" "eco2-checks"

# the project's own checks of what the sign-off does not measure, on the three
# layouts; every one runs, and the target fails if any failed
own-checks:
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	    echo "own check: make $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks failed: $$failed"; \
	test $$failed -eq 0

# The whole sign-off of release 1.0, ECO 1 and ECO 2, with the own checks
# beside it. Each sign-off runs under scripts/memory_watch, which records the
# peak memory of every check. Every step runs, and the target fails if any
# failed. A run is one commit's: the target also fails if the checkout moves
# while it runs.
signoff: route gds $(BUILD_DIR)/pad_table.rst eco1 eco2
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	scripts/checkout_guard start $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	( $(MAKE) --no-print-directory own-checks > $(SIGNOFF_DIR)/own_checks.log 2>&1; echo $$? > $(SIGNOFF_DIR)/own_checks.status ) & \
	own=$$!; \
	for wave in $(SIGNOFF_WAVES); do \
	    jobs=""; \
	    for name in $$(echo $$wave | tr , ' '); do \
	        echo "sign-off of $$name started $$(date -u +%H:%M)"; \
	        scripts/memory_watch --out $(SIGNOFF_DIR)/$$name.memory.txt -- \
	            signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$name > $(SIGNOFF_DIR)/$$name.log 2>&1 & \
	        jobs="$$jobs $$!:$$name"; \
	    done; \
	    for job in $$jobs; do \
	        wait $${job%%:*} || failed=$$((failed + 1)); \
	        name=$${job#*:}; \
	        cat $(SIGNOFF_DIR)/$$name.log; \
	        echo "sign-off of $$name ended $$(date -u +%H:%M)"; \
	        cat $(SIGNOFF_DIR)/$$name.memory.txt; \
	    done; \
	done; \
	wait $$own; \
	cat $(SIGNOFF_DIR)/own_checks.log; \
	test "$$(cat $(SIGNOFF_DIR)/own_checks.status 2>/dev/null)" = 0 || failed=$$((failed + 1)); \
	scripts/checkout_guard check $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	echo "signoff steps failed: $$failed"; \
	test $$failed -eq 0
