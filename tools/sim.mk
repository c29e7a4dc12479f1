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
