.PHONY: check-route check-route-cases

# The routed layout, parasitics, reports and router log are copied first and
# the check reads the copies, so that a flow run meanwhile cannot mix two runs.
# A file that is missing stays missing, and its items fail.
CHECK_ROUTE_DIR = $(BUILD_DIR)/check_route
CHECK_ROUTE_INPUTS = $(CHECK_ROUTE_DIR)/inputs
CHECK_ROUTE_FILES = $(BUILD_DIR)/7_route.def $(BUILD_DIR)/7_route.spef $(LOG_DIR)/7_route.log \
    $(REPORT_DIR)/eco_rules_drc.rpt $(REPORT_DIR)/route_timing.txt

check_route_copy = rm -rf $(1); mkdir -p $(1); \
    for file in $(CHECK_ROUTE_FILES); do if [ -f $$file ]; then cp -p $$file $(1)/; fi; done

check-route:
	@$(call check_route_copy,$(CHECK_ROUTE_INPUTS))
	scripts/check_route --def $(CHECK_ROUTE_INPUTS)/7_route.def --spef $(CHECK_ROUTE_INPUTS)/7_route.spef \
	    --reports $(CHECK_ROUTE_INPUTS) --logs $(CHECK_ROUTE_INPUTS) --work $(CHECK_ROUTE_DIR)

# Each case is a bad copy of the routed layout or router log, made by the
# case's own script, with the lines that must fail. The cases read no pending
# list, so that no row can cover the fault that a case plants.
CHECK_ROUTE_CASES = $(BUILD_DIR)/cases/check_route

define check_route_case
	@$(call check_route_copy,$(CHECK_ROUTE_CASES)/$(1))
	python3 tests/cases/check_route_$(1)/make_case.py $(2)
	@if scripts/check_route --def $(CHECK_ROUTE_CASES)/$(1)/7_route.def --spef $(CHECK_ROUTE_CASES)/$(1)/7_route.spef \
	        --reports $(CHECK_ROUTE_CASES)/$(1) --logs $(CHECK_ROUTE_CASES)/$(1) --work $(CHECK_ROUTE_CASES)/$(1)/work \
	        --pending /dev/null > $(CHECK_ROUTE_CASES)/$(1)/check.txt 2>&1; then \
	    echo "$(1): check_route passed a bad input"; exit 1; fi
	@for line in $(3); do \
	    grep -E "^FAIL  $$line " $(CHECK_ROUTE_CASES)/$(1)/check.txt || { echo "$(1): no line 'FAIL  $$line'"; exit 1; }; \
	done
endef

# the copy's layout and log are overwritten in place by the case's script
check-route-cases:
	$(call check_route_case,open_net,$(CHECK_ROUTE_CASES)/open_net/7_route.def $(CHECK_ROUTE_CASES)/open_net/7_route.def,\
	    'routing unrouted' 'grid supply pins')
	$(call check_route_case,misplaced_macros,$(CHECK_ROUTE_CASES)/misplaced_macros/7_route.def \
	    $(CHECK_ROUTE_CASES)/misplaced_macros/7_route.def $(CHECK_ROUTE_CASES)/misplaced_macros/7_route.log \
	    $(CHECK_ROUTE_CASES)/misplaced_macros/7_route.log,'macros outside' 'macros grid' 'macros overlap' 'routing drc')
	@echo "check_route failed every case as expected"
