# RELEASE 1.2 BENCH
# Every released run, the link enable runs and the STATUS and ID runs, on the 1.2 copy. The runs start from
# the project root, as the sign-off's do, and read their cases from the copy.

ECO2_BENCH_DIR := $(ECO2_DIR)/bench
ECO2_BENCH_SOURCES := $(addprefix $(ECO2_SRC)/,$(BENCH_RTL) $(BENCH_MODELS) tb/spu_tb.sv)
ECO2_BENCH_CASES := +cases=$(ECO2_SRC)/tests/cases/bench/
ECO2_BENCH_RUNS := $(ECO_BENCH_RUNS) \
  +test=status_power \
  +test=status_reset \
  +test=status_header \
  +test=status_shared \
  +test=status_register \
  +test=id_value

.PHONY: eco2-bench eco2-bench-build eco2-bench-sim

eco2-bench-build: eco2-sources
	$(call stage,bench_build,$(ECO2_BENCH_DIR),$(ECO2_PATCHES) $(ECO_BASE),$(ECO2_DIR)/sources.key,verilator --binary --timing --assert \
	  -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module spu_tb -Mdir $(ECO2_BENCH_DIR)/obj -o spu_tb \
	  $(ECO2_BENCH_SOURCES))

eco2-bench: eco2-bench-build
	@status=0; \
	for run in $(ECO2_BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
	  start=$$(date +%s.%N); \
	  $(ECO2_BENCH_DIR)/obj/spu_tb $$args $(ECO2_BENCH_CASES) $(BENCH_PERIOD) > $(ECO2_BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $(ECO2_BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(ECO2_BENCH_DIR)/$$name.log; then \
	    printf "pass  %-28s %6.1f s\n" "$$args" "$$seconds"; \
	  else \
	    printf "FAIL  %-28s %6.1f s  (%s)\n" "$$args" "$$seconds" "$(ECO2_BENCH_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	grep -h "^FIGURE" $(ECO2_BENCH_DIR)/test-sustained.log; \
	exit $$status

eco2-bench-sim: eco2-sources
	@test -n "$(SIM)" || (echo "SIM is not set; tools/tools.mk names the event simulator"; false)
	@mkdir -p $(ECO2_BENCH_DIR)/sim
	@status=0; \
	for run in $(ECO2_BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
	  $(SIM) --timescale 1ns/1ps --top spu_tb --threads 1 $(ECO2_BENCH_SOURCES) $$args $(ECO2_BENCH_CASES) $(BENCH_PERIOD) \
	    > $(ECO2_BENCH_DIR)/sim/$$name.log 2>&1; \
	  if [ "$$(grep -v "$(SIM_LOG_NOTES)" $(ECO2_BENCH_DIR)/sim/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|$(SIM_LOG_ERRORS)" $(ECO2_BENCH_DIR)/sim/$$name.log; then \
	    echo "pass  $$args"; \
	  else \
	    echo "FAIL  $$args  ($(ECO2_BENCH_DIR)/sim/$$name.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
