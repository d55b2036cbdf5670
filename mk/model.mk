# REFERENCE MODEL, TEST CASES AND CYCLE COUNT
PYTHON ?= python3

.PHONY: model-test model-mutants cases cycles

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_cycle_model.py

model-mutants:
	$(PYTHON) model/mutants.py

# the committed cases must be exactly what the generator writes
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/check_cases.py
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; echo "tests/cases differs from the generator"; exit 1; }

cycles:
	$(PYTHON) model/cycle_model.py
