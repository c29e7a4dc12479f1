EQCHECK = eqcheck
EQUIV_PNR = laypnr -no_init -no_splash -threads 2 -exit

# the netlist to prove, by the stage that wrote it (1_synth or a database)
EQUIV_STAGE ?= 5_place
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_THREADS = 8
# The proof of the routed netlist took 330 to 490 s on a quiet machine and ran
# past 900 s beside a second sign-off, so the wall budget leaves room for load.
EQUIV_BUDGET = 2400
EQUIV_CLOCKS = clk_core spi_sclk test_clk
# the RTL to prove against, by its design description (an ECO's names its
# patched copy)
EQUIV_DESIGN = design.json
EQUIV_SOURCES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(EQUIV_DESIGN))

.PHONY: equiv equiv-synth equiv-cases

# reference from the RTL, without the scan outputs
$(EQUIV_DIR)/in/ref.v: $(EQUIV_DESIGN) $(EQUIV_SOURCES) $(PHY_VIEWS) $(SRAM_VIEWS) tools/equiv.mk
	@mkdir -p $(@D) $(LOG_DIR)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(EQUIV_SOURCES) \
	    > $(LOG_DIR)/equiv_ref.log 2>&1 || { tail -30 $(LOG_DIR)/equiv_ref.log; exit 1; }

# netlist of a stage, and the copy that the check reads
$(EQUIV_DIR)/in/%.v: $(BUILD_DIR)/%.odb scripts/write_equiv_netlist.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	EQUIV_STAGE=$* EQUIV_DIR=$(EQUIV_DIR) $(EQUIV_PNR) scripts/write_equiv_netlist.tcl \
	    > $(LOG_DIR)/equiv_$*_netlist.log 2>&1 || { tail -30 $(LOG_DIR)/equiv_$*_netlist.log; exit 1; }

$(EQUIV_DIR)/in/1_synth.v: $(BUILD_DIR)/1_synth.v $(SRAM_VIEWS) scripts/write_equiv_netlist.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	EQUIV_STAGE=1_synth EQUIV_DIR=$(EQUIV_DIR) $(EQUIV_PNR) scripts/write_equiv_netlist.tcl \
	    > $(LOG_DIR)/equiv_1_synth_netlist.log 2>&1 || { tail -30 $(LOG_DIR)/equiv_1_synth_netlist.log; exit 1; }

# job file NAME.yaml for the copy in/NAME.v
comma = ,
quoted = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))
define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: $(DESIGN)"; \
	   echo "verilog_design2_top: $(DESIGN)"; \
	   echo "liberty_files: [$(call quoted,$(abspath $(SLOW_LIB_FILES)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call quoted,$(EQUIV_CLOCKS))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	   echo "report_json: $(1).json"; \
	   echo "log_file: $(1).log"; \
	} > $(EQUIV_DIR)/$(1).yaml
endef

# The checker refuses inputs in its working folder, so it runs in EQUIV_DIR
# with every input one folder down in in/. Only exit 0 is a proof, and exit 2
# means that no answer was found.
define run_equiv
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	$(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	echo "equiv $(1): exit $$status after $$(($$(date +%s) - start)) s"; \
	grep -h 'Verdict:' $(1).out | sed 's/^.*Verdict: /    /' || tail -5 $(1).out; \
	echo $$status > $(1).status
endef

equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/$(EQUIV_STAGE).v
	$(call equiv_job,$(EQUIV_STAGE))
	$(call run_equiv,$(EQUIV_STAGE))
	@test "$$(cat $(EQUIV_DIR)/$(EQUIV_STAGE).status)" = 0

equiv-synth: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/1_synth.v
	$(call equiv_job,1_synth)
	$(call run_equiv,1_synth)
	@test "$$(cat $(EQUIV_DIR)/1_synth.status)" = 0

# the case must end in a difference (exit 1), so a pass, no answer or a refusal fails it
equiv-cases: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/$(EQUIV_STAGE).v
	python3 tests/cases/equiv_swapped_gate/make_case.py $(EQUIV_DIR)/in/$(EQUIV_STAGE).v \
	    $(EQUIV_DIR)/in/swapped_gate.v > $(EQUIV_DIR)/swapped_gate.txt
	@cat $(EQUIV_DIR)/swapped_gate.txt
	$(call equiv_job,swapped_gate)
	$(call run_equiv,swapped_gate)
	@gate=$$(cut -d: -f1 $(EQUIV_DIR)/swapped_gate.txt); \
	wrapper=$$(sed -n 's/.* before \(.*\)\.[^.]*$$/\1/p' $(EQUIV_DIR)/swapped_gate.txt); \
	case "$$(cat $(EQUIV_DIR)/swapped_gate.status)" in \
	  0) echo "equiv-cases: the check passed a swapped gate"; exit 1;; \
	  1) grep -F -e "suspect: $$gate (" -e "Found difference for PO: $$wrapper.u_macro." $(EQUIV_DIR)/swapped_gate.out \
	       | sed 's/^.*diagnosis: /    /' | grep . \
	       || { echo "equiv-cases: the difference names neither $$gate nor a pin of $$wrapper"; exit 1; };; \
	  *) echo "equiv-cases: the check gave no verdict on the swapped gate"; exit 1;; \
	esac
