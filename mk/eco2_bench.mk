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
	@$(call patched_bench,$(ECO2_BENCH_DIR),$(ECO2_BENCH_RUNS),$(ECO2_BENCH_CASES))

eco2-bench-sim: eco2-sources
	@$(call patched_bench_sim,$(ECO2_BENCH_SOURCES),$(ECO2_BENCH_RUNS),$(ECO2_BENCH_CASES),$(ECO2_BENCH_DIR)/sim)
