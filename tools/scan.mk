SIM_DIR = $(BUILD_DIR)/sim
SIM_CASES = $(SIM_DIR)/cases
CHAIN_MAP = $(BUILD_DIR)/chains.txt
SIM_LIMIT = 600
NETLIST_WRITER = laypnr -no_init -no_splash -threads 1 -exit
RUN_CHECK = tests/scan/run_check

# Cell models run without their timing and the SRAMs in their functional form.
# poppy keeps every bit across zero-delay clock paths (a flip-flop with 40
# cells in its clock path still took the old value of the flip-flop before it),
# so the cells' Q needs no added delay, unlike in Icarus.
GATE_SIM = timeout $(SIM_LIMIT) poppy sim -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --seed 1 -f tests/scan/models.f
SCAN_SIM = $(GATE_SIM) -Itests/scan -I$(SIM_DIR) rtl/hsb_pkg.sv tests/scan/scan_chain_pkg.sv
SHIFT_SIM = tests/scan/scan_shift_tb.sv --top scan_shift_tb +chain_map=$(CHAIN_MAP)
CAPTURE_SIM = tests/scan/scan_capture_tb.sv --top scan_capture_tb +chain_map=$(CHAIN_MAP)
RESET_SIM = tests/reset/reset_x_tb.sv --top reset_x_tb

# The netlists are written afresh on every run and never built through the
# flow's stages, which may be in use. A missing database leaves no netlist, and
# the simulations on it then fail.
# write_netlist: database, netlist
define write_netlist
rm -f $(2); SIM_DB=$(1) SIM_NETLIST=$(2) $(NETLIST_WRITER) scripts/write_sim_netlist.tcl > $(2).log 2>&1 \
  || { echo "no netlist from $(1) (log $(2).log)"; tail -3 $(2).log; }
endef

# make_case: case, netlist
define make_case
rm -f $(2); SIM_DB=$(BUILD_DIR)/5_place.odb CHAIN_MAP=$(CHAIN_MAP) CASE_NETLIST=$(2) \
  $(NETLIST_WRITER) tests/cases/$(1)/make_case.tcl > $(2).log 2>&1 \
  || { echo "case $(1) not built (log $(2).log)"; tail -3 $(2).log; }
endef

.PHONY: scan-sim reset-sim sim-cases

scan-sim:
	@mkdir -p $(SIM_DIR)
	@rm -f $(SIM_DIR)/scan-sim.tally $(SIM_DIR)/chain_probes.svh
	@$(call write_netlist,$(BUILD_DIR)/5_place.odb,$(SIM_DIR)/5_place.v)
	@python3 tests/scan/chain_probes.py $(CHAIN_MAP) $(SIM_DIR)/chain_probes.svh || echo "no chain probes"
	@$(RUN_CHECK) $(SIM_DIR)/scan-sim.tally "scan shift, placed netlist" $(SIM_DIR)/scan_shift.log \
	    $(SCAN_SIM) $(SIM_DIR)/5_place.v $(SHIFT_SIM)
	@$(RUN_CHECK) $(SIM_DIR)/scan-sim.tally "load, capture and unload, placed netlist" $(SIM_DIR)/scan_capture.log \
	    $(SCAN_SIM) $(SIM_DIR)/5_place.v $(CAPTURE_SIM)
	@$(RUN_CHECK) --summary $(SIM_DIR)/scan-sim.tally scan-sim

reset-sim:
	@mkdir -p $(SIM_DIR)
	@rm -f $(SIM_DIR)/reset-sim.tally
	@$(call write_netlist,$(BUILD_DIR)/5_place.odb,$(SIM_DIR)/5_place.v)
	@$(RUN_CHECK) $(SIM_DIR)/reset-sim.tally "reset from X, synthesized netlist" $(SIM_DIR)/reset_synth.log \
	    $(GATE_SIM) $(BUILD_DIR)/1_synth.v $(RESET_SIM)
	@$(RUN_CHECK) $(SIM_DIR)/reset-sim.tally "reset from X, placed netlist" $(SIM_DIR)/reset_place.log \
	    $(GATE_SIM) $(SIM_DIR)/5_place.v $(RESET_SIM)
	@$(RUN_CHECK) --summary $(SIM_DIR)/reset-sim.tally reset-sim

# each case is a bad netlist made from the placed layout that its check must refuse
sim-cases:
	@mkdir -p $(SIM_CASES)
	@rm -f $(SIM_CASES)/sim-cases.tally $(SIM_DIR)/chain_probes.svh
	@python3 tests/scan/chain_probes.py $(CHAIN_MAP) $(SIM_DIR)/chain_probes.svh || echo "no chain probes"
	@$(call make_case,scan_broken_link,$(SIM_CASES)/scan_broken_link.v)
	@$(RUN_CHECK) --refuse '^chain 3: returned after [0-9]+ shift cycles, map [0-9]+, .*: FAIL$$' \
	    $(SIM_CASES)/sim-cases.tally "scan shift, broken link in chain 3" $(SIM_CASES)/scan_broken_link.log \
	    $(SCAN_SIM) $(SIM_CASES)/scan_broken_link.v $(SHIFT_SIM)
	@$(call make_case,scan_stagger_runs_on,$(SIM_CASES)/scan_stagger_runs_on.v)
	@$(RUN_CHECK) --refuse '^chain [0-7]: [0-9]+ of [0-9]+ unloaded bits differ, .*: FAIL$$' \
	    $(SIM_CASES)/sim-cases.tally "load, capture and unload, stagger counter runs on" \
	    $(SIM_CASES)/scan_stagger_runs_on.log $(SCAN_SIM) $(SIM_CASES)/scan_stagger_runs_on.v $(CAPTURE_SIM)
	@$(call make_case,reset_tx_enable_unreset,$(SIM_CASES)/reset_tx_enable_unreset.v)
	@$(RUN_CHECK) --refuse '^tx_enable: unknown .*: FAIL$$' \
	    $(SIM_CASES)/sim-cases.tally "reset from X, tx_enable register without reset" \
	    $(SIM_CASES)/reset_tx_enable_unreset.log $(GATE_SIM) $(SIM_CASES)/reset_tx_enable_unreset.v $(RESET_SIM)
	@$(RUN_CHECK) --summary $(SIM_CASES)/sim-cases.tally sim-cases
