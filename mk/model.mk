# Reference model cases

PYTHON ?= python3

.PHONY: cases check-cases

# Regenerate the testbench cases
cases:
	$(PYTHON) model/gen_cases.py

# Compare the committed cases with a fresh generation
check-cases:
	$(PYTHON) model/gen_cases.py --check
