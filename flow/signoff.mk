.PHONY: signoff

SIGNOFF_OUT ?= build/signoff/hsb_chip
ECO1_SIGNOFF_OUT ?= build/signoff/hsb_chip_eco1
# --record writes the run's figures to runs/signoff.csv, which later runs are
# held to
SIGNOFF_FLAGS ?=

# the whole sign-off of release 1.0 and of ECO 1 on it, one after the other,
# then the project's own checks of what it does not measure on both layouts;
# every step runs, and the target fails if any failed. A run is one commit's:
# the target also fails if the checkout moves while it runs. The sign-offs run
# in turn, since two side by side have run out of memory here.
signoff: route gds $(BUILD_DIR)/pad_table.rst eco1
	@mkdir -p $(BUILD_DIR)
	@failed=0; \
	scripts/checkout_guard start $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	signoff run signoff/hsb_chip.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed=$$((failed + 1)); \
	signoff run signoff/hsb_chip_eco1.toml $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || failed=$$((failed + 1)); \
	for target in "budgets BUDGET_STAGE=7_route" "scan-sim" "reset-sim" "equiv EQUIV_STAGE=7_route" "check" "check-route" \
	    "eco1-checks"; do \
	    echo "own check: make $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; failed=$$((failed + 1)); }; \
	done; \
	scripts/checkout_guard check $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	echo "signoff steps failed: $$failed"; \
	test $$failed -eq 0
