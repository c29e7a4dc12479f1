# own budget checks on one stage's layout; they never start a flow stage, so a
# missing layout fails them
BUDGET_STAGE ?= 6_cts
BUDGET_DIR = $(BUILD_DIR)/budgets/$(BUDGET_STAGE)
BUDGET_LAYOUT = $(BUILD_DIR)/$(BUDGET_STAGE).def
# the TopMetal2 check also reads a GDS, such as build/hsb_chip/final.gds
BUDGET_TM2_LAYOUT ?= $(BUDGET_LAYOUT)
BUDGET_OPENROAD = openroad -no_init -no_splash -exit
BUDGET_SDC_MODES = func mbist capture shift
BUDGET_HOLD_LOGS_6_cts = $(LOG_DIR)/6_cts.log
BUDGET_HOLD_LOGS_7_route = $(LOG_DIR)/6_cts.log $(LOG_DIR)/7_detail.log $(LOG_DIR)/7_eco_shift.log \
    $(LOG_DIR)/7_route.log
# the logs whose hold insertions the layout holds, by stage or by name
BUDGET_HOLD_SET = $(BUDGET_STAGE)
BUDGET_HOLD_LOGS = $(BUDGET_HOLD_LOGS_$(BUDGET_HOLD_SET))

# Each check writes its whole output to BUDGET_DIR and shows its verdict
# lines. A check fails on a non-zero exit, a FAIL line or no verdict at all.
budget_run = verdict() { name=$$1; shift; out=$(BUDGET_DIR)/$$name.txt; status=0; "$$@" > $$out 2>&1 || status=1; \
    grep -E '^(PASS|FAIL)  |^      ' $$out; grep -qE '^(PASS|FAIL)  ' $$out || { echo "FAIL  $$name: no verdict"; status=1; }; \
    if grep -qE '^FAIL  ' $$out; then status=1; fi; [ $$status -eq 0 ] || failed="$$failed $$name"; }

# The layout, chain map and logs are copied first and the checks read the
# copies, because a flow run that rewrites them meanwhile would otherwise mix
# two runs. A file that is missing stays missing, and its checks fail. Each
# copy is named by its whole path, since two folders can hold logs of one name.
BUDGET_INPUTS = $(BUDGET_DIR)/inputs
budget_copy = $(BUDGET_INPUTS)/$(subst /,_,$(1))

.PHONY: budgets budget-cases
budgets:
	@rm -rf $(BUDGET_INPUTS); mkdir -p $(BUDGET_INPUTS)
	@for file in $(BUDGET_LAYOUT) $(BUILD_DIR)/chains.txt $(BUDGET_HOLD_LOGS); do \
	    if [ -f $$file ]; then cp -p $$file $(BUDGET_INPUTS)/$$(echo $$file | tr / _); fi; \
	done
	@failed=""; $(budget_run); \
	for mode in func shift; do \
	    verdict clock_tree_$$mode env BUDGET_STAGE=$(BUDGET_STAGE) BUDGET_DEF=$(call budget_copy,$(BUDGET_LAYOUT)) \
	        BUDGET_MODE=$$mode $(BUDGET_OPENROAD) scripts/budget_clock_tree.tcl; \
	done; \
	verdict scan_groups scripts/budget_scan_groups $(call budget_copy,$(BUDGET_LAYOUT)) $(call budget_copy,$(BUILD_DIR)/chains.txt); \
	verdict hold_buffers scripts/budget_hold_buffers $(call budget_copy,$(BUDGET_LAYOUT)) \
	    $(foreach log,$(BUDGET_HOLD_LOGS),$(call budget_copy,$(log))); \
	for mode in $(BUDGET_SDC_MODES); do \
	    verdict clock_slew_$$mode env BUDGET_STAGE=$(BUDGET_STAGE) BUDGET_DEF=$(call budget_copy,$(BUDGET_LAYOUT)) \
	        BUDGET_MODE=$$mode $(BUDGET_OPENROAD) scripts/budget_clock_slew.tcl; \
	done; \
	verdict tm2_spacing $(PYTHON_EXE) scripts/budget_tm2_spacing.py \
	    $(if $(filter $(BUDGET_LAYOUT),$(BUDGET_TM2_LAYOUT)),$(call budget_copy,$(BUDGET_LAYOUT)),$(BUDGET_TM2_LAYOUT)); \
	verdict shift_ir env BUDGET_STAGE=$(BUDGET_STAGE) BUDGET_DEF=$(call budget_copy,$(BUDGET_LAYOUT)) \
	    BUDGET_WORK=$(BUDGET_DIR) $(BUDGET_OPENROAD) scripts/budget_shift_ir.tcl; \
	if [ -n "$$failed" ]; then echo "budgets on $(BUDGET_STAGE) failed:$$failed"; exit 1; fi; \
	echo "budgets on $(BUDGET_STAGE) passed"

# Each case is a bad input made from the clock-tree layout or the constraints;
# the check must exit non-zero with the failing line given last.
BUDGET_CASE_DIR = $(BUILD_DIR)/cases/budgets
BUDGET_CASE_BASE = $(BUILD_DIR)/6_cts.def

define budget_case
	@if $(2) > $(BUDGET_CASE_DIR)/$(1).txt 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '^FAIL  $(3)' $(BUDGET_CASE_DIR)/$(1).txt || { echo "$(1): no line 'FAIL  $(3)'"; tail -5 $(BUDGET_CASE_DIR)/$(1).txt; exit 1; }
endef

budget-cases:
	@mkdir -p $(BUDGET_CASE_DIR)
	python3 tests/cases/budget_slow_clock_subtree/make_case.py $(BUDGET_CASE_BASE) $(BUDGET_CASE_DIR)/slow_clock_subtree.def
	$(call budget_case,slow_clock_subtree,env BUDGET_DEF=$(BUDGET_CASE_DIR)/slow_clock_subtree.def BUDGET_MODE=func $(BUDGET_OPENROAD) scripts/budget_clock_tree.tcl,skew clk_core)
	python3 tests/cases/budget_subtree_in_wrong_group/make_case.py $(BUDGET_CASE_BASE) $(BUDGET_CASE_DIR)/subtree_in_wrong_group.def
	$(call budget_case,subtree_in_wrong_group,scripts/budget_scan_groups $(BUDGET_CASE_DIR)/subtree_in_wrong_group.def $(BUILD_DIR)/chains.txt,groups \(layout\))
	python3 tests/cases/budget_extra_hold_buffers/make_case.py $(BUDGET_CASE_BASE) $(BUDGET_CASE_DIR)/extra_hold_buffers.def
	$(call budget_case,extra_hold_buffers,scripts/budget_hold_buffers $(BUDGET_CASE_DIR)/extra_hold_buffers.def,hold buffers)
	python3 tests/cases/budget_clock_path_limit/make_case.py constraints $(BUDGET_CASE_DIR)/clock_path_limit
	$(call budget_case,clock_path_limit,env BUDGET_SDC_DIR=$(BUDGET_CASE_DIR)/clock_path_limit BUDGET_MODE=func $(BUDGET_OPENROAD) scripts/budget_clock_slew.tcl,clock slew func slow)
	python3 tests/cases/budget_tm2_wide_line_close/make_case.py $(BUDGET_CASE_BASE) $(BUDGET_CASE_DIR)/tm2_wide_line_close.def
	$(call budget_case,tm2_wide_line_close,$(PYTHON_EXE) scripts/budget_tm2_spacing.py $(BUDGET_CASE_DIR)/tm2_wide_line_close.def,tm2 spacing)
	python3 tests/cases/budget_ir_pad_without_pin/make_case.py $(BUDGET_CASE_BASE) $(BUDGET_CASE_DIR)/ir_pad_without_pin.def
	$(call budget_case,ir_pad_without_pin,env BUDGET_DEF=$(BUDGET_CASE_DIR)/ir_pad_without_pin.def BUDGET_WORK=$(BUDGET_CASE_DIR)/ir_pad_without_pin $(BUDGET_OPENROAD) scripts/budget_shift_ir.tcl,ir sources VDD)
	@echo "every budget case failed as expected"
