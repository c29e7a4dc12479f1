SIM_DIR = $(BUILD_DIR)/sim
SIM_CASES = $(SIM_DIR)/cases
ROUTED_DB = $(BUILD_DIR)/7_route.odb
PLACED_DB = $(BUILD_DIR)/5_place.odb
ROUTED_NETLIST = $(SIM_DIR)/7_route.v
STITCH_MAP = $(BUILD_DIR)/chains.txt
# the synthesized netlist of the layout's sources (an ECO's lies beside its build)
RESET_SYNTH = $(BUILD_DIR)/1_synth.v
CHAIN_MAP = $(BUILD_DIR)/chain_map.csv
SIM_LIMIT = 600
ROUTER = laypnr -no_init -no_splash -threads 1 -exit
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

.PHONY: chain-map chain-map-cases scan-sim reset-sim sim-cases

# The map is traced afresh from the routed database on every call, and the
# database is never rebuilt from here. The file keeps its date while its
# content stays the same, and a failed trace removes it, so that nothing reads
# a map of another layout.
chain-map: $(CHAIN_MAP)

$(CHAIN_MAP): FORCE
	@mkdir -p $(LOG_DIR)
	@rm -f $@.new
	@CHAIN_DB=$(ROUTED_DB) CHAIN_MAP=$@.new STITCH_MAP=$(STITCH_MAP) $(ROUTER) scripts/write_chain_map \
	    > $(LOG_DIR)/chain_map.log 2>&1 \
	  || { rm -f $@ $@.new; echo "no chain map from $(ROUTED_DB) (log $(LOG_DIR)/chain_map.log)"; \
	       grep -v -e '^generated-by' -e '^read ' $(LOG_DIR)/chain_map.log | tail -25; exit 1; }
	@grep -e '^chain [0-7]:' -e '^chain map' $(LOG_DIR)/chain_map.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlists are written afresh on every run and never built through the
# flow's stages, which may be in use. A missing database leaves no netlist, and
# the simulations on it then fail.
# write_netlist: database, netlist
define write_netlist
rm -f $(2); SIM_DB=$(1) SIM_NETLIST=$(2) $(ROUTER) scripts/write_sim_netlist.tcl > $(2).log 2>&1 \
  || { echo "no netlist from $(1) (log $(2).log)"; tail -3 $(2).log; }
endef

# make_case: case, database, netlist
define make_case
rm -f $(3); SIM_DB=$(2) CHAIN_MAP=$(CHAIN_MAP) CASE_NETLIST=$(3) \
  $(ROUTER) tests/cases/$(1)/make_case.tcl > $(3).log 2>&1 \
  || { echo "case $(1) not built (log $(3).log)"; tail -3 $(3).log; }
endef

scan-sim: $(CHAIN_MAP)
	@mkdir -p $(SIM_DIR)
	@rm -f $(SIM_DIR)/scan-sim.tally $(SIM_DIR)/chain_probes.svh
	@$(call write_netlist,$(ROUTED_DB),$(ROUTED_NETLIST))
	@python3 tests/scan/chain_probes.py $(CHAIN_MAP) $(SIM_DIR)/chain_probes.svh || echo "no chain probes"
	@$(RUN_CHECK) $(SIM_DIR)/scan-sim.tally "scan shift, routed netlist" $(SIM_DIR)/scan_shift.log \
	    $(SCAN_SIM) $(ROUTED_NETLIST) $(SHIFT_SIM)
	@$(RUN_CHECK) $(SIM_DIR)/scan-sim.tally "load, capture and unload, routed netlist" $(SIM_DIR)/scan_capture.log \
	    $(SCAN_SIM) $(ROUTED_NETLIST) $(CAPTURE_SIM)
	@$(RUN_CHECK) --summary $(SIM_DIR)/scan-sim.tally scan-sim

reset-sim:
	@mkdir -p $(SIM_DIR)
	@rm -f $(SIM_DIR)/reset-sim.tally
	@$(call write_netlist,$(ROUTED_DB),$(ROUTED_NETLIST))
	@$(RUN_CHECK) $(SIM_DIR)/reset-sim.tally "reset from X, synthesized netlist" $(SIM_DIR)/reset_synth.log \
	    $(GATE_SIM) $(RESET_SYNTH) $(RESET_SIM)
	@$(RUN_CHECK) $(SIM_DIR)/reset-sim.tally "reset from X, routed netlist" $(SIM_DIR)/reset_route.log \
	    $(GATE_SIM) $(ROUTED_NETLIST) $(RESET_SIM)
	@$(RUN_CHECK) --summary $(SIM_DIR)/reset-sim.tally reset-sim

# Each case is a bad netlist that its check must refuse. The scan cases are
# made from the routed layout, which the chain map describes. The reset case
# stays on the placed layout, since the register it unresets is the same there.
sim-cases: $(CHAIN_MAP)
	@mkdir -p $(SIM_CASES)
	@rm -f $(SIM_CASES)/sim-cases.tally $(SIM_DIR)/chain_probes.svh
	@python3 tests/scan/chain_probes.py $(CHAIN_MAP) $(SIM_DIR)/chain_probes.svh || echo "no chain probes"
	@$(call make_case,scan_broken_link,$(ROUTED_DB),$(SIM_CASES)/scan_broken_link.v)
	@$(RUN_CHECK) --refuse '^chain 3: returned after [0-9]+ shift cycles, map [0-9]+, .*: FAIL$$' \
	    $(SIM_CASES)/sim-cases.tally "scan shift, broken link in chain 3" $(SIM_CASES)/scan_broken_link.log \
	    $(SCAN_SIM) $(SIM_CASES)/scan_broken_link.v $(SHIFT_SIM)
	@$(call make_case,scan_stagger_runs_on,$(ROUTED_DB),$(SIM_CASES)/scan_stagger_runs_on.v)
	@$(RUN_CHECK) --refuse '^chain [0-7]: [0-9]+ of [0-9]+ unloaded bits differ, .*: FAIL$$' \
	    $(SIM_CASES)/sim-cases.tally "load, capture and unload, stagger counter runs on" \
	    $(SIM_CASES)/scan_stagger_runs_on.log $(SCAN_SIM) $(SIM_CASES)/scan_stagger_runs_on.v $(CAPTURE_SIM)
	@$(call make_case,reset_tx_enable_unreset,$(PLACED_DB),$(SIM_CASES)/reset_tx_enable_unreset.v)
	@$(RUN_CHECK) --refuse '^tx_enable: unknown .*: FAIL$$' \
	    $(SIM_CASES)/sim-cases.tally "reset from X, tx_enable register without reset" \
	    $(SIM_CASES)/reset_tx_enable_unreset.log $(GATE_SIM) $(SIM_CASES)/reset_tx_enable_unreset.v $(RESET_SIM)
	@$(RUN_CHECK) --summary $(SIM_CASES)/sim-cases.tally sim-cases

# Each case alters a copy of the routed database, or of the stitched order,
# and the chain map must be refused with the line given. The altered database
# is removed after its run.
MAP_CASES = scan_map_open_link:'chain 3: .* reaches no scan flip-flop, latch or scan-out gate' \
    scan_map_shared_link:'chain 2: .* drives 2 scan inputs' \
    scan_map_two_chains:'chain 5: .* is already on chain 2' \
    scan_map_inverted_link:'chain 4: the link from .* inverts' \
    scan_map_clock_bypass:': CLK reaches sg13g2_IOPadIn u_pad_test_clk, not a subtree mux' \
    scan_map_stray_flop:'1 scan flip-flops are on no chain' \
    scan_map_stitch_order:'chain 1, element [0-9]+: routed'

chain-map-cases:
	@mkdir -p $(SIM_CASES)
	@passed=0; failed=0; \
	for entry in $(MAP_CASES); do \
	    case=$${entry%%:*}; pattern=$${entry#*:}; log=$(SIM_CASES)/$$case.log; \
	    rm -f $(SIM_CASES)/$$case.odb $(SIM_CASES)/$$case.txt; \
	    if ! SIM_DB=$(ROUTED_DB) STITCH_MAP=$(STITCH_MAP) CASE_DB=$(SIM_CASES)/$$case.odb CASE_STITCH=$(SIM_CASES)/$$case.txt \
	        $(ROUTER) tests/cases/$$case/make_case.tcl > $$log 2>&1; then \
	        echo "$$case: case not built (log $$log)"; tail -3 $$log; failed=$$((failed + 1)); continue; fi; \
	    stitch=$(STITCH_MAP); [ -f $(SIM_CASES)/$$case.txt ] && stitch=$(SIM_CASES)/$$case.txt; \
	    CHAIN_DB=$(SIM_CASES)/$$case.odb CHAIN_MAP=$(SIM_CASES)/$$case.csv STITCH_MAP=$$stitch \
	        $(ROUTER) scripts/write_chain_map >> $$log 2>&1; status=$$?; \
	    rm -f $(SIM_CASES)/$$case.odb; \
	    if [ $$status -ne 0 ] && grep -qE "$$pattern" $$log; then \
	        echo "$$case: refused as it must be"; passed=$$((passed + 1)); \
	    else \
	        echo "$$case: FAIL, the map was not refused with a line matching $$pattern (status $$status, log $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    grep -E "$$pattern" $$log | head -1 | sed 's/^/    /'; \
	done; \
	echo "chain-map-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
