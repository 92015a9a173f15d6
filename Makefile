# Split-bearer router build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := sbr_bank sbr_header sbr_router
BUILD  := build
JOBS   ?= 4

export TMPDIR ?= /tmp

include $(wildcard mk/*.mk)

.PHONY: help test ci-own ci-signoff ci-mutants ci-coverage ci-synth ci-early ci-place signoff

help:
	@echo "make test      checks that CI runs (own checks, sign-off lock/design/bench/mutants/coverage,"
	@echo "               synthesis and early sign-off of every level, sbr_bank to global placement)"
	@echo "make bench     testbench runs in Verilator"
	@echo "make model     Murphi models (outside CI)"
	@echo "make cases     regenerate tests/cases from the reference model"

# project checks that are not the sign-off's
ci-own:
	@echo "test: partition design files"
	python3 scripts/sync_designs.py --check
	@echo "test: reference model"
	python3 model/test_model.py
	@echo "test: generated cases"
	python3 model/gen_cases.py --check
	@echo "test: four-state reset check"
	scripts/fourstate.sh
	@echo "test: the Vt share check fails on a netlist three quarters SLVT"
	@mkdir -p $(BUILD); python3 scripts/vt_share.py over=tests/cases/vt_share_over.v | tee $(BUILD)/vt_share_over.log; \
	  test $${PIPESTATUS[0]} -eq 1 && grep -q "^VT SHARE FAIL" $(BUILD)/vt_share_over.log
	@echo "test: the scan select checks pass on a good netlist and fail on two bad ones"
	sta -no_splash -exit scripts/test_scan_select.tcl
	@echo "test: the budget check passes on its test tables and fails on a tightened budget table"
	@mkdir -p $(BUILD)/ci/budgets
	python3 tests/cases/budgets/gen_budget_cases.py && git diff --exit-code -- tests/cases/budgets
	python3 scripts/port_budgets.py --tables tests/cases/budgets --out $(BUILD)/ci/budgets | tail -n 1 | grep -q "^PORT BUDGETS PASS"
	python3 scripts/port_budgets.py --tables tests/cases/budgets --out $(BUILD)/ci/budgets \
	  --budgets tests/cases/budgets/tight.tsv > $(BUILD)/ci/budgets/tight.log; \
	  test $$? -eq 1 && grep -q "^PORT BUDGETS FAIL, 2 of 21" $(BUILD)/ci/budgets/tight.log

# sign-off checks on the sources of every level
CI_CHECKS ?= lock,design,bench
ci-signoff:
	@for level in $(LEVELS); do \
	  echo "test: signoff $$level $(CI_CHECKS)"; \
	  signoff run signoff/$$level.toml -j $(JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/$$level || exit 1; \
	done

# mutants draw over every module, so the top's run covers the partitions too
ci-mutants:
	@echo "test: signoff sbr_router mutants"
	signoff run signoff/sbr_router.toml -j $(JOBS) --only mutants --out $(BUILD)/ci/mutants

# line and branch coverage of the top's bench over the RTL of every level
ci-coverage:
	@echo "test: signoff sbr_router coverage"
	signoff run signoff/sbr_router.toml -j $(JOBS) --only coverage --out $(BUILD)/ci/coverage

# synthesis of every level, then early sign-off of its constraints on the netlist
ci-synth:
	$(MAKE) --no-print-directory -j 3 synth-sbr_bank synth-sbr_header synth-sbr_router

ci-early: ci-synth
	@for level in sbr_header sbr_router; do \
	  echo "test: signoff $$level --early on the synthesized netlist"; \
	  signoff run signoff/$$level.toml -j $(JOBS) --early $(call flow_results,$$level)/1_2_yosys.v \
	    --out $(BUILD)/ci/early_$$level || exit 1; \
	done

# the bank through global placement, then its floorplan and early sign-off
CI_BANK_GP := $(call flow_results,sbr_bank)/3_3_place_gp.odb
ci-place: ci-synth
	@echo "test: sbr_bank floorplan and global placement"
	$(call flow_orfs,sbr_bank) $(CURDIR)/$(CI_BANK_GP)
	@echo "test: sbr_bank floorplan check"
	openroad -python -no_splash scripts/check_floorplan.py sbr_bank $(CI_BANK_GP)
	@echo "test: signoff sbr_bank --early on the placed database"
	signoff run signoff/sbr_bank.toml -j $(JOBS) --early $(CI_BANK_GP) --out $(BUILD)/ci/early_sbr_bank

test: ci-own ci-signoff ci-mutants ci-coverage ci-early ci-place
	@echo "test: done"
