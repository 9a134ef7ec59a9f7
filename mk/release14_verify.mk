# RELEASE 1.4 BENCH
# The runs of the 1.4 sign-off, chains included, on the 1.4 copy, in Verilator and in the four-state simulator.
# They start from the project root, as the sign-off's do, and read their cases from the copy.

CP_BENCH_DIR := $(CP_DIR)/bench
CP_BENCH_SOURCES := $(addprefix $(CP_SRC)/,$(BENCH_RTL) $(BENCH_MODELS) tb/spu_tb.sv)
CP_BENCH_CASES := +cases=$(CP_SRC)/tests/cases/bench/
CP_DESIGN := designs/spu_top_compact.json

# one entry a run, its plusargs joined by commas
CP_BENCH_RUNS := $(shell python3 -c 'import json, sys; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(CP_DESIGN))

# An empty list would pass without running anything
cp_bench_list = test -n "$(CP_BENCH_RUNS)" || { echo "no bench runs read from $(CP_DESIGN)"; exit 1; }

.PHONY: cp-bench cp-bench-build cp-bench-two-state cp-bench-sim cp-bench-cases cp-bench-cases-fault

cp-bench-build: cp-sources
	$(call stage,bench_build,$(CP_BENCH_DIR),$(CP_PATCHES) $(ECO_BASE),$(CP_DIR)/sources.key,verilator --binary --timing --assert \
	  -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module spu_tb -Mdir $(CP_BENCH_DIR)/obj -o spu_tb \
	  $(CP_BENCH_SOURCES))

cp-bench-two-state: cp-bench-build
	@$(cp_bench_list)
	@$(call patched_bench,$(CP_BENCH_DIR),$(CP_BENCH_RUNS),$(CP_BENCH_CASES))

cp-bench-sim: cp-sources
	@$(cp_bench_list)
	@$(call patched_bench_sim,$(CP_BENCH_SOURCES),$(CP_BENCH_RUNS),$(CP_BENCH_CASES),$(CP_BENCH_DIR)/sim)

# Both sets run even when the first fails, so that one call gives every verdict
cp-bench: cp-bench-build
	@$(cp_bench_list)
	@result=0; \
	echo "two-state"; ( $(call patched_bench,$(CP_BENCH_DIR),$(CP_BENCH_RUNS),$(CP_BENCH_CASES)) ) || result=1; \
	echo "four-state"; ( $(call patched_bench_sim,$(CP_BENCH_SOURCES),$(CP_BENCH_RUNS),$(CP_BENCH_CASES),$(CP_BENCH_DIR)/sim) ) \
	  || result=1; \
	exit $$result

# CASE FILES
# The 1.4 generator, run in a copy whose case folder starts empty, must write the patched case files byte for byte.
CP_CASES_DIR := $(CP_DIR)/cases

# $(call generate_cases,WORK DIR,MODEL EDIT)
generate_cases = rm -rf $(1) && mkdir -p $(1) && cp -r $(CP_SRC)/model $(1)/ && $(2) \
  python3 $(1)/model/gen_cases.py > $(1)/gen_cases.log 2>&1 || { tail -5 $(1)/gen_cases.log; exit 1; }

cp-bench-cases: cp-sources
	@$(call generate_cases,$(CP_CASES_DIR),)
	@test "$$(ls $(CP_CASES_DIR)/tests/cases/bench | wc -l)" = "$$(ls $(CP_SRC)/tests/cases/bench | wc -l)" \
	  || { echo "cases: the generator wrote $$(ls $(CP_CASES_DIR)/tests/cases/bench | wc -l) files"; exit 1; }
	@diff -rq $(CP_SRC)/tests/cases/bench $(CP_CASES_DIR)/tests/cases/bench
	@echo "cases: $$(ls $(CP_SRC)/tests/cases/bench | wc -l) files written by the 1.4 generator, each equal to the patched copy's"

# The model's ID set back to 1.3's must change link_access.hex alone
cp-bench-cases-fault: cp-sources
	@$(call generate_cases,$(CP_CASES_DIR)_fault,sed -i 's/^ID_VALUE = 0x53500014/ID_VALUE = 0x53500013/' $(CP_CASES_DIR)_fault/model/spu_model.py &&)
	@differ=$$(diff -rq $(CP_SRC)/tests/cases/bench $(CP_CASES_DIR)_fault/tests/cases/bench | awk '{print $$2}' | xargs -rn1 basename); \
	echo "cases with the 1.3 ID: differ in $${differ:-nothing}"; \
	test "$$differ" = link_access.hex

# RELEASE 1.4 AGAINST 1.3, REGISTER BY REGISTER
# The 1.4 sources are synthesized and proved against the 1.3 sources at each level, with every register paired by
# name, in functional mode. The ID read value and the 1.4 repairs are the exceptions, both made in the reference and
# listed in each summary.txt.
CP_EQUIVALENCE_DIR ?= build/cp_equivalence
CP_EQUIVALENCE_THREADS ?= 4
CP_EQUIVALENCE_INPUTS = tools/equivalence_rtl.sh tools/equivalence.sh tools/strip_ports.py tools/synth.tcl \
  $(SLICE_CONSTRAINTS) $(TOP_CONSTRAINTS) $(CP_REPAIRS)
CP_EQUIVALENCE_SOURCES = $(CP_DIR)/sources.key $(LP_DIR)/sources.key

# The top's repairs change only the stream ready ports, so the top is also proved against 1.3 as released with those
# and the ID read value the only points that differ. The slice's repair adds registers, so its proof stands alone.
CP_REPAIRED_POINTS_spu_top := ^in[0-7]_tready$$

# $(call prove_compact,LEVEL,1.4 SOURCES,WORK DIR[,EXPECTED DIFFERENCE])
prove_compact = tools/equivalence_rtl.sh --reference-name 1.3 --reference-patch $(CP_REPAIRS) \
  $(if $(CP_REPAIRED_POINTS_$(1)),--repaired-points '$(CP_REPAIRED_POINTS_$(1))') $(if $(4),--expect-difference '$(4)') \
  $(1) $(LP_SRC)/rtl $(2) $(3) $(CP_EQUIVALENCE_THREADS)

.PHONY: cp-equivalence-rtl cp-equivalence-slice cp-equivalence-top cp-equivalence-rtl-fault

cp-equivalence-rtl: cp-equivalence-slice cp-equivalence-top

cp-equivalence-slice: cp-sources lp-sources
	$(call stage,spu_slice,$(CP_EQUIVALENCE_DIR),$(CP_EQUIVALENCE_INPUTS),$(CP_EQUIVALENCE_SOURCES),\
	  $(call prove_compact,spu_slice,$(CP_SRC)/rtl,$(CP_EQUIVALENCE_DIR)/spu_slice))
	@cat $(CP_EQUIVALENCE_DIR)/spu_slice/summary.txt

cp-equivalence-top: cp-sources lp-sources
	$(call stage,spu_top,$(CP_EQUIVALENCE_DIR),$(CP_EQUIVALENCE_INPUTS),$(CP_EQUIVALENCE_SOURCES),\
	  $(call prove_compact,spu_top,$(CP_SRC)/rtl,$(CP_EQUIVALENCE_DIR)/spu_top))
	@cat $(CP_EQUIVALENCE_DIR)/spu_top/summary.txt

# PLANTED FAULT
# Bit 0 of ROUTE's reset value is set in a copy of the 1.4 sources, so link 0 reads bank 1 after a reset; the proof
# must end with a difference at that register.
CP_FAULT_RTL := $(CP_EQUIVALENCE_DIR)/fault_rtl
CP_FAULT_POINTS := ^u_apb_regs\.route\[

cp-equivalence-rtl-fault: cp-sources lp-sources
	@rm -rf $(CP_FAULT_RTL)
	@mkdir -p $(CP_EQUIVALENCE_DIR)
	@cp -r $(CP_SRC)/rtl $(CP_FAULT_RTL)
	@sed -i "s/ROUTE_RESET = 24'hFAC688;/ROUTE_RESET = 24'hFAC689;/" $(CP_FAULT_RTL)/spu_apb_regs.sv
	@test "$$(diff -r $(CP_SRC)/rtl $(CP_FAULT_RTL) | grep -c '^>')" = 1 || { echo "fault: not planted"; exit 1; }
	$(call stage,fault,$(CP_EQUIVALENCE_DIR),$(CP_EQUIVALENCE_INPUTS) mk/release14_verify.mk,$(CP_EQUIVALENCE_SOURCES),\
	  $(call prove_compact,spu_top,$(CP_FAULT_RTL),$(CP_EQUIVALENCE_DIR)/fault,$(CP_FAULT_POINTS)))
	@cat $(CP_EQUIVALENCE_DIR)/fault/summary.txt

# EARLY SIGN-OFF
# The compact slice as placed, and the compact top as synthesized; the two runs are independent, so that CI can run
# them side by side with make -j 2
.PHONY: cp-early cp-early-slice cp-early-top

cp-early: cp-early-slice cp-early-top

cp-early-slice: cp-base-place
	signoff run signoff/spu_slice_compact.toml --early $(CP_BASE_DIR)/$(CI_STAGE).def

cp-early-top: cp-top-synth
	signoff run signoff/spu_top_compact.toml --early $(CP_TOP_BASE_DIR)/synth/synth.v
