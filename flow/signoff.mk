.PHONY: signoff

SIGNOFF_OUT ?= build/signoff/hsb_chip
# --record writes the run's figures to runs/signoff.csv, which later runs are
# held to
SIGNOFF_FLAGS ?=

# the whole sign-off of the routed chip, then the project's own checks of what
# it does not measure; every step runs, and the target fails if any failed.
# A run is one commit's: the target also fails if the checkout moves while
# it runs.
signoff: route gds $(BUILD_DIR)/pad_table.rst
	@mkdir -p $(BUILD_DIR)
	@failed=0; \
	scripts/checkout_guard start $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	signoff run signoff/hsb_chip.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed=$$((failed + 1)); \
	for target in "budgets BUDGET_STAGE=7_route" "scan-sim" "reset-sim" "equiv EQUIV_STAGE=7_route" "check" "check-route"; do \
	    echo "own check: make $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; failed=$$((failed + 1)); }; \
	done; \
	scripts/checkout_guard check $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	echo "signoff steps failed: $$failed"; \
	test $$failed -eq 0
