.PHONY: decap decap-cases

DECAP_DIR = $(BUILD_DIR)/decap
STDCELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef

decap: $(BUILD_DIR)/decap_capacitance.rst

$(BUILD_DIR)/decap_capacitance.rst: scripts/decap_capacitance $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(STDCELL_LEF)
	scripts/decap_capacitance --lef $(STDCELL_LEF) --work $(DECAP_DIR) $@

# a cell that the CDL netlist lacks must stop the script with its name
DECAP_CASE = $(BUILD_DIR)/cases/decap_capacitance_missing_cell

decap-cases:
	@rm -rf $(DECAP_CASE); mkdir -p $(DECAP_CASE)
	@if scripts/decap_capacitance --cells sg13g2_decap_4 sg13g2_decap_6 --lef $(STDCELL_LEF) --work $(DECAP_CASE) \
	        $(DECAP_CASE)/decap_capacitance.rst > $(DECAP_CASE)/check.txt 2>&1; then \
	    echo "decap_capacitance_missing_cell: the script passed a missing cell"; exit 1; fi
	@grep "no subcircuit for sg13g2_decap_6$$" $(DECAP_CASE)/check.txt || \
	    { echo "decap_capacitance_missing_cell: no line naming sg13g2_decap_6"; cat $(DECAP_CASE)/check.txt; exit 1; }
	@if [ -e $(DECAP_CASE)/decap_capacitance.rst ]; then \
	    echo "decap_capacitance_missing_cell: a table was written"; exit 1; fi
	@echo "decap_capacitance failed the missing cell as expected"
