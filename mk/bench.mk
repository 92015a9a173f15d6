# Testbench targets

BENCH_OUT    ?= build/bench/make
BENCH_TOP    := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := $(wildcard tb/macros/*.sv)
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench fourstate

# build the bench with Verilator
$(BENCH_OUT)/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	mkdir -p $(BENCH_OUT)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_OUT)/obj -o ../$(BENCH_TOP) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
	  > $(BENCH_OUT)/build.log 2>&1 || (tail -n 20 $(BENCH_OUT)/build.log; exit 1)

# run every plusargs entry of design.json, as sign-off does
bench: $(BENCH_OUT)/$(BENCH_TOP)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_OUT)/runs.txt
	@failed=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); \
	  log=$(BENCH_OUT)/run$$number.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_OUT)/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  grep "^FIGURE" $$log | sed 's/^/    /'; \
	  printf "bench: %-4s %6.2f s  %s\n" $$verdict $$seconds "$$args"; \
	done < $(BENCH_OUT)/runs.txt; \
	echo "bench: $$failed of $$number runs failed, logs in $(BENCH_OUT)"; \
	test $$failed -eq 0

# four-state reset check in Icarus
fourstate:
	scripts/fourstate.sh
