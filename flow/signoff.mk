.PHONY: signoff own-checks

SIGNOFF_DIR ?= build/signoff
# --record writes the run's figures to runs/signoff.csv, which later runs are
# held to
SIGNOFF_FLAGS ?=

# Configurations in a wave run side by side, and the waves one after another.
# A whole sign-off of this chip holds 31 GB at its peak, so two do not
# fit the machine's 48 GB (runs/signoff.rst, Run time). The release offered
# is release 1.3 (ECO 3); the earlier ones are signed off on request, as
# SIGNOFF_WAVES="hsb_chip hsb_chip_eco1 hsb_chip_eco2".
SIGNOFF_WAVES ?= hsb_chip_eco3
SIGNOFF_BUILD_hsb_chip = route gds $(BUILD_DIR)/pad_table.rst
SIGNOFF_BUILD_hsb_chip_eco1 = eco1
SIGNOFF_BUILD_hsb_chip_eco2 = eco2
SIGNOFF_BUILD_hsb_chip_eco3 = eco3
SIGNOFF_CONFIGS = $(subst $(comma), ,$(SIGNOFF_WAVES))
comma = ,

OWN_CHECKS_hsb_chip = "budgets BUDGET_STAGE=7_route" "scan-sim" "reset-sim" "equiv EQUIV_STAGE=7_route" "check" "check-route"
OWN_CHECKS_hsb_chip_eco1 = "eco1-checks"
OWN_CHECKS_hsb_chip_eco2 = "eco2-checks"
OWN_CHECKS_hsb_chip_eco3 = "eco3-checks"
OWN_CHECKS = $(foreach name,$(SIGNOFF_CONFIGS),$(OWN_CHECKS_$(name)))

# the project's own checks of what the sign-off does not measure, on the
# layouts signed off; every one runs, and the target fails if any failed
own-checks:
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	    echo "own check: make $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks failed: $$failed"; \
	test $$failed -eq 0

# The whole sign-off of the configurations in SIGNOFF_WAVES. Each layout is
# built before its wave, and the own checks run beside the sign-off.
# Each sign-off is watched by scripts/memory_watch, which records the peak
# memory of every check from outside the run. Every step runs, and the target
# fails if any failed. A run is one commit's: the target also fails if the
# checkout moves while it runs.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	scripts/checkout_guard start $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	launch() { \
	    for name in $$(echo $$1 | tr , ' '); do \
	        echo "sign-off of $$name started $$(date -u +%H:%M)"; \
	        signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$name > $(SIGNOFF_DIR)/$$name.log 2>&1 & \
	        pid=$$!; \
	        scripts/memory_watch --pid $$pid --out $(SIGNOFF_DIR)/$$name.memory.txt & \
	        jobs="$$jobs $$pid:$$name"; \
	    done; \
	}; \
	finish() { \
	    for job in $$jobs; do \
	        wait $${job%%:*} || failed=$$((failed + 1)); \
	        name=$${job#*:}; \
	        cat $(SIGNOFF_DIR)/$$name.log; \
	        echo "sign-off of $$name ended $$(date -u +%H:%M)"; \
	    done; \
	    jobs=""; \
	}; \
	build() { \
	    for name in $$*; do \
	        case $$name in \
	        hsb_chip) $(MAKE) --no-print-directory $(SIGNOFF_BUILD_hsb_chip) || failed=$$((failed + 1));; \
	        hsb_chip_eco1) $(MAKE) --no-print-directory $(SIGNOFF_BUILD_hsb_chip_eco1) || failed=$$((failed + 1));; \
	        hsb_chip_eco2) $(MAKE) --no-print-directory $(SIGNOFF_BUILD_hsb_chip_eco2) || failed=$$((failed + 1));; \
	        hsb_chip_eco3) $(MAKE) --no-print-directory $(SIGNOFF_BUILD_hsb_chip_eco3) || failed=$$((failed + 1));; \
	        esac; \
	    done; \
	}; \
	jobs=""; own=""; \
	for wave in $(SIGNOFF_WAVES); do \
	    build $$(echo $$wave | tr , ' '); \
	    launch $$wave; \
	    if [ -z "$$own" ]; then \
	        build $(SIGNOFF_CONFIGS); \
	        ( $(MAKE) --no-print-directory own-checks > $(SIGNOFF_DIR)/own_checks.log 2>&1; \
	          echo $$? > $(SIGNOFF_DIR)/own_checks.status ) & \
	        own=$$!; \
	    fi; \
	    finish; \
	done; \
	wait; \
	for name in $(SIGNOFF_CONFIGS); do cat $(SIGNOFF_DIR)/$$name.memory.txt || failed=$$((failed + 1)); done; \
	cat $(SIGNOFF_DIR)/own_checks.log; \
	test "$$(cat $(SIGNOFF_DIR)/own_checks.status 2>/dev/null)" = 0 || failed=$$((failed + 1)); \
	scripts/checkout_guard check $(BUILD_DIR)/signoff_checkout.txt || failed=$$((failed + 1)); \
	echo "signoff steps failed: $$failed"; \
	test $$failed -eq 0
