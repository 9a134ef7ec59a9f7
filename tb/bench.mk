# TESTBENCH
# Run from the project root. The event simulator's command comes from tools/tools.mk as SIM.

BENCH_DIR := build/bench
BENCH_RTL := rtl/spu_pkg.sv $(filter-out rtl/spu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/spu_tb.sv
BENCH_PERIOD := +period_ns=0.8928
BENCH_THREADS ?= 2
comma := ,

# one entry a run, fields joined by commas
BENCH_RUNS := \
  +test=sustained \
  +test=findings \
  +test=timebase \
  +test=config \
  +test=silent \
  +test=registers \
  +test=core_reset,+seed=11 \
  +test=apb_reset,+seed=12 \
  +test=reset_min,+seed=13 \
  +test=mixed

.PHONY: bench bench-build bench-sim bench-cases

bench-cases:
	python3 model/gen_cases.py

$(BENCH_DIR)/obj/spu_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module spu_tb -Mdir $(BENCH_DIR)/obj -o spu_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_DIR)/obj/spu_tb

bench: $(BENCH_DIR)/obj/spu_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/spu_tb $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(BENCH_DIR)/$$name.log; then \
	    printf "pass  %-28s %6.1f s\n" "$$args" "$$seconds"; \
	  else \
	    printf "FAIL  %-28s %6.1f s  (%s)\n" "$$args" "$$seconds" "$(BENCH_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	cat $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/$(subst =,-,$(subst $(comma),_,$(subst +,,$(run)))).log) | grep "^FIGURE"; \
	exit $$status

bench-sim: $(BENCH_SOURCES)
	@test -n "$(SIM)" || (echo "SIM is not set; tools/tools.mk names the event simulator"; false)
	@mkdir -p $(BENCH_DIR)/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
	  $(SIM) --timescale 1ns/1ps --top spu_tb --threads 1 $(BENCH_SOURCES) $$args $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/sim/$$name.log 2>&1; \
	  if [ "$$(grep -v "$(SIM_LOG_NOTES)" $(BENCH_DIR)/sim/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|$(SIM_LOG_ERRORS)" $(BENCH_DIR)/sim/$$name.log; then \
	    echo "pass  $$args"; \
	  else \
	    echo "FAIL  $$args  ($(BENCH_DIR)/sim/$$name.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
