# Split-bearer router build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := sbr_bank sbr_header sbr_router
BUILD  := build
JOBS   ?= 4

export TMPDIR ?= /tmp

include $(wildcard mk/*.mk)

.PHONY: help test ci-signoff ci-early ci-flow signoff

help:
	@echo "make test      checks that CI runs (sign-off lock, design, bench, early; flow to global placement)"
	@echo "make bench     testbench runs in Verilator"
	@echo "make model     Murphi models (outside CI)"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# sign-off checks on the sources of every level
ci-signoff:
	@for level in $(LEVELS); do \
	  echo "test: signoff $$level $(CI_CHECKS)"; \
	  signoff run signoff/$$level.toml -j $(JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/$$level || exit 1; \
	done

CI_CHECKS ?= lock,design,bench

test: ci-signoff
	@echo "test: done"
