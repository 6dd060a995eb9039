PYTHON ?= python3
CASES_CHECK_DIR := $(BUILD)/model/cases

.PHONY: cases cases-check model-test

cases:
	rm -rf tests/cases/tile tests/cases/trunk
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py tests/cases

# the model's cases must match their generator; tests/cases also holds
# hand-written inputs of other checks, which are left out here
cases-check:
	rm -rf $(CASES_CHECK_DIR)
	mkdir -p $(CASES_CHECK_DIR)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --quiet $(CASES_CHECK_DIR)
	@test -d tests/cases/tile && test -d tests/cases/trunk || { echo "cases-check: tests/cases is missing"; exit 1; }
	@diff -r -q tests/cases/tile $(CASES_CHECK_DIR)/tile || { echo "cases-check: tests/cases/tile differs from model/gen_cases.py, run make cases"; exit 1; }
	@diff -r -q tests/cases/trunk $(CASES_CHECK_DIR)/trunk || { echo "cases-check: tests/cases/trunk differs from model/gen_cases.py, run make cases"; exit 1; }
	@echo "cases-check: tests/cases matches model/gen_cases.py"

model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest -v test_model
