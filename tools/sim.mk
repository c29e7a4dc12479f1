SIM = poppy sim

# unit testbenches: tests/unit/NAME.f lists the sources of NAME_tb
UNIT_TESTS = $(basename $(notdir $(wildcard tests/unit/*.f)))

unit-tests:
	@mkdir -p $(BUILD_DIR)/unit
	@passed=0; failed=0; \
	for test in $(UNIT_TESTS); do \
	  if $(SIM) -f tests/unit/$$test.f --top $${test}_tb --seed 1 > $(BUILD_DIR)/unit/$$test.log 2>&1; then \
	    echo "unit $$test: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "unit $$test: FAIL (log $(BUILD_DIR)/unit/$$test.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# chip testbench: design.json's sources and bench, the kit's cell and pad models,
# and each macro's model from the sign-off configuration, else the kit's. The
# PHYs' black boxes in rtl/ give way to their models.
BENCH_DIR = $(BUILD_DIR)/bench
BENCH_TEST = workload
BENCH_SOURCES = $(shell python3 -c "import json, tomllib; \
  design = json.load(open('design.json')); \
  models = {m['name']: m.get('model', []) for m in tomllib.load(open('signoff/hsb_chip.toml', 'rb')).get('macro', [])}; \
  rtl = [f for f in design['files'] if not models.get(f.split('/')[-1].removesuffix('.sv'))]; \
  macros = [f for name in design['macros'] for f in models.get(name) or ['$(KIT)/sg13g2_sram/verilog/' + name + '.v']]; \
  print(' '.join(dict.fromkeys(rtl + design['bench']['files'] + macros)))")
BENCH_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Registers start at 0, not unknown: from unknown values the audio buffer's
# take_within_due assertion fails at the first core edge, because rst_n is low
# from time 0 and has no edge that would reset the flip-flops before it.
BENCH_SIM = timeout 600 $(SIM) -DFUNCTIONAL -nospecify --x-initial 0 --threads 4 --build-threads 4 --seed 1 \
  $(BENCH_SOURCES) $(BENCH_MODELS) --top hsb_tb

.PHONY: bench-sim bench-cases

bench-sim:
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/$(BENCH_TEST).log; $(BENCH_SIM) +test=$(BENCH_TEST) > $$log 2>&1 \
	  && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log \
	  && echo "bench $(BENCH_TEST): pass" || { echo "bench $(BENCH_TEST): FAIL (log $$log)"; exit 1; }

# the register-map run on a map with one wrong reset value must fail on that
# field, and on nothing else
bench-cases:
	@mkdir -p $(BENCH_DIR)
	@python3 tests/cases/regmap_wrong_reset/make_case.py doc/registers.csv $(BENCH_DIR)/regmap_wrong_reset.csv \
	  > $(BENCH_DIR)/regmap_wrong_reset.txt || exit 1
	@field=$$(cut -d' ' -f1 $(BENCH_DIR)/regmap_wrong_reset.txt); log=$(BENCH_DIR)/regmap_wrong_reset.log; \
	$(BENCH_SIM) +test=registers +regmap=$(BENCH_DIR)/regmap_wrong_reset.csv > $$log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "regmap_wrong_reset: time limit reached (log $$log)"; exit 1; fi; \
	grep -q '^BENCH FAIL$$' $$log || { echo "regmap_wrong_reset: the run did not fail (status $$status, log $$log)"; exit 1; }; \
	if grep ' ERROR ' $$log | grep -v " ERROR $$field "; then echo "regmap_wrong_reset: errors beyond $$field (log $$log)"; exit 1; fi; \
	grep " ERROR $$field .* after reset:" $$log || { echo "regmap_wrong_reset: no reset error on $$field (log $$log)"; exit 1; }; \
	echo "regmap_wrong_reset: the run fails on $$field alone"
