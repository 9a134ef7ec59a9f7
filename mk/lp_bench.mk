# RELEASE 1.3 BENCH
# The runs of the 1.3 sign-off, chains included, on the 1.3 copy. They start from the project root, as the
# sign-off's do, and read their cases from the copy.

LP_BENCH_DIR := $(LP_DIR)/bench
LP_BENCH_SOURCES := $(addprefix $(LP_SRC)/,$(BENCH_RTL) $(BENCH_MODELS) tb/spu_tb.sv)
LP_BENCH_CASES := +cases=$(LP_SRC)/tests/cases/bench/
LP_DESIGN := designs/spu_top_lp.json

# one entry a run, its plusargs joined by commas
LP_BENCH_RUNS := $(shell python3 -c 'import json, sys; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LP_DESIGN))

# An empty list would pass without running anything
lp_bench_list = test -n "$(LP_BENCH_RUNS)" || { echo "no bench runs read from $(LP_DESIGN)"; exit 1; }

.PHONY: lp-bench lp-bench-build lp-bench-sim

lp-bench-build: lp-sources
	$(call stage,bench_build,$(LP_BENCH_DIR),$(LP_PATCHES) $(ECO_BASE),$(LP_DIR)/sources.key,verilator --binary --timing --assert \
	  -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module spu_tb -Mdir $(LP_BENCH_DIR)/obj -o spu_tb \
	  $(LP_BENCH_SOURCES))

lp-bench: lp-bench-build
	@$(lp_bench_list)
	@$(call patched_bench,$(LP_BENCH_DIR),$(LP_BENCH_RUNS),$(LP_BENCH_CASES))

lp-bench-sim: lp-sources
	@$(lp_bench_list)
	@$(call patched_bench_sim,$(LP_BENCH_SOURCES),$(LP_BENCH_RUNS),$(LP_BENCH_CASES),$(LP_BENCH_DIR)/sim)
