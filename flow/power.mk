.PHONY: power-groups power-groups-cases

POWER_RUN = build/signoff/$(DESIGN)

power-groups: scripts/power_groups
	scripts/power_groups $(POWER_RUN)

# an out folder without the timer's group list must stop the script, since every
# clock buffer and register would otherwise be counted as logic
POWER_CASE = $(BUILD_DIR)/cases/power_groups_missing

power-groups-cases:
	@rm -rf $(POWER_CASE); mkdir -p $(POWER_CASE)
	@if scripts/power_groups tests/cases/power_groups_missing/out > $(POWER_CASE)/table.rst 2> $(POWER_CASE)/check.txt; then \
	    echo "power_groups_missing: the script passed an out folder without clocks.log"; exit 1; fi
	@grep "power/clocks.log: missing$$" $(POWER_CASE)/check.txt || \
	    { echo "power_groups_missing: no line naming clocks.log"; cat $(POWER_CASE)/check.txt; exit 1; }
	@if [ -s $(POWER_CASE)/table.rst ]; then \
	    echo "power_groups_missing: a table was written"; exit 1; fi
	@echo "power_groups failed the missing group list as expected"
