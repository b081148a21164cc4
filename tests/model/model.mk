# Reference model tests

MODEL_BUILD := build/model
MODEL_TESTS := hash roundtrip refusal malformed fill worst preset
MODEL_SOURCES := model/fle_model_pkg.sv tests/model/model_test_pkg.sv \
	$(wildcard tests/model/test_*.sv) tests/model/model_tests.sv
MODEL_CASES := tests/cases/duplicate_pair.svh tests/cases/worst_insert.svh

.PHONY: model-tests model-cases

$(MODEL_BUILD)/obj/Vmodel_tests: $(MODEL_SOURCES) $(MODEL_CASES)
	@mkdir -p $(MODEL_BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module model_tests -Itests/cases -Mdir $(MODEL_BUILD)/obj $(MODEL_SOURCES)

# Run every test, keeping each log
model-tests: $(MODEL_BUILD)/obj/Vmodel_tests
	@failed=0; \
	for test in $(MODEL_TESTS); do \
		echo "model-tests: running $$test"; \
		if $(MODEL_BUILD)/obj/Vmodel_tests +test=$$test > $(MODEL_BUILD)/$$test.log 2>&1 \
			&& grep -q "^test_$$test: PASS" $(MODEL_BUILD)/$$test.log; then \
			grep -E "^(FIGURE|test_)" $(MODEL_BUILD)/$$test.log; \
		else \
			grep -E "^(FAIL|test_)" $(MODEL_BUILD)/$$test.log; \
			echo "model-tests: $$test FAIL, see $(MODEL_BUILD)/$$test.log"; \
			failed=1; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "model-tests: PASS"; else echo "model-tests: FAIL"; exit 1; fi

model-cases:
	python3 tests/cases/gen_cases.py
