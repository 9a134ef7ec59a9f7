# ECO 1 (RELEASE 1.1): LINK ENABLE
# The RTL, testbench and model changes are patches in eco/, applied to a copy of the released sources under
# $(ECO_DIR)/src, so that rtl/, tb/ and model/ still build release 1.0. The ECO itself is a scripted stage on
# the routed 1.0 top database.

ECO_DIR ?= build/spu_top_eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(RTL_FILES) tb/spu_tb.sv $(wildcard tb/models/*.v) $(wildcard model/*.py) $(wildcard tests/cases/bench/*)

.PHONY: eco-sources eco-synth

# The copy is made again, from scratch, when a patch or a released source changes
eco-sources:
	$(call stage,sources,$(ECO_DIR),$(ECO_PATCHES) $(ECO_BASE),,scripts/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES))

# Synthesis and the layout key on the RTL patch and the released RTL alone, not on the testbench or model
eco-synth: eco-sources
	$(call stage,synth,$(ECO_DIR),eco/rtl.patch $(RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl,,$(call synthesize_from,spu_top,$(ECO_DIR)/synth,$(ECO_SRC)/rtl))
	@grep -m1 "cells$$" $(ECO_DIR)/synth/cells.rpt

ECO_SETUP := flow/spu_top_eco1/setup.tcl $(TOP_SETUP)
ECO_ENV := env TOP_BUILD=$(ECO_DIR) ECO_BASE=$(TOP_DIR)

.PHONY: eco-target eco-edit eco-repair eco-final eco-gds

# TARGET NETLIST
# The new synthesis with every 1.0 flop on its 1.0 master and chain, and the new flops stitched in
eco-target: eco-synth top-final
	$(call stage,base_flops,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/base_flops.tcl,$(TOP_DIR)/8_final.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/base_flops.tcl))
	$(call stage,target,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/target.tcl,$(ECO_DIR)/synth.key $(ECO_DIR)/base_flops.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/target.tcl))
	@grep -h "^target:" $(ECO_DIR)/logs/target.log

# ECO STAGES ON THE ROUTED 1.0 DATABASE
eco-edit: eco-target
	$(call stage,1_edit,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/edit.tcl $(LAYOUT_ECO_NETLIST),$(ECO_DIR)/target.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/edit.tcl))
	@grep -h "^netlist:\|^placement:" $(ECO_DIR)/logs/1_edit.log

eco-repair: eco-edit
	$(call stage,2_repair,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/repair.tcl $(TOP_CONSTRAINTS),$(ECO_DIR)/1_edit.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/repair.tcl))
	@grep "^2_repair" $(ECO_DIR)/reports/summary.txt | tail -2

eco-final: eco-repair
	$(call stage,8_final,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/final.tcl flow/common/fill.tcl,$(ECO_DIR)/2_repair.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/final.tcl))
	@grep -h "^fill:" $(ECO_DIR)/logs/8_final.log

eco-gds: eco-final
	$(call stage,8_gds,$(ECO_DIR),scripts/merge_top_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(SLICE_GDS) $(SLICE_VIEWS)/spu_slice.lef,$(ECO_DIR)/8_final.key,$(call merge_top_gds,$(ECO_DIR)/8_final.def,$(ECO_DIR)/8_final.gds))
	@ls -l $(ECO_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# FROZEN TABLE
# The exceptions of the sign-off's frozen check come from the edit stage's records; the file is committed
eco-frozen: eco-edit
	python3 scripts/frozen_exceptions.py --start $(TOP_DIR)/8_final.def --removed $(ECO_DIR)/removed_cells.txt \
	  --leaves $(ECO_DIR)/clock_leaves.txt --out signoff/spu_top_eco1.frozen.toml

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, in functional mode
.PHONY: eco-equivalence
eco-equivalence: eco-final
	$(call stage,equivalence,$(ECO_DIR),tools/equivalence.sh tools/strip_ports.py,$(ECO_DIR)/8_final.key,$(call prove_from,spu_top,$(ECO_DIR)/8_final.v,$(ECO_DIR)/synth/stages,$(ECO_DIR)/equivalence,$(ECO_SRC)/rtl))
	@grep -ho "Verdict: [A-Z]* ([^)]*)" $(ECO_DIR)/logs/equivalence.log

# OWN CHECKS
# The project's own checks of the top, made on the ECO's layout with the 1.0 slice, by the 1.0 targets with the
# ECO's folders. Until a sign-off run of the ECO has read this layout, flat timing and the clock report extract the
# top's parasitics themselves and the drop sum cannot be made, so it fails.
ECO_SIGNOFF ?= build/signoff/spu_top_eco1
ECO_CHECKS := $(ECO_DIR)/checks
ECO_NETLIST_FAULTS := link_enable_response_leaf link_enable_unknown_input link_enable_sampled_behind_data_gate

# The layouts are brought up to date once, here, and not again in each check
eco_own_checks = $(MAKE) --no-print-directory CHECK_TOP_DIR=$(ECO_DIR) CHECK_LAYOUTS= \
  TOP_SIGNOFF=$(ECO_SIGNOFF) CHECKS_DIR=$(ECO_CHECKS) SCAN_DIR=$(ECO_CHECKS)/scan XSIM_DIR=$(ECO_CHECKS)/xsim \
  XSIM_NETLIST_PLUSARGS=+link_enable XSIM_NETLIST_FAULTS="$(ECO_NETLIST_FAULTS)"

# Names the layout under check and whether the ECO's sign-off run read it
eco_layout = key=$$(sha256sum < $(ECO_DIR)/8_final.def | cut -c1-64); \
  if [ -f $(ECO_SIGNOFF)/report.json ] && grep -q $$key $(ECO_SIGNOFF)/report.json; then \
    echo "ECO layout $(ECO_DIR)/8_final.def $$key, read by the sign-off run in $(ECO_SIGNOFF)"; \
  else \
    echo "ECO layout $(ECO_DIR)/8_final.def $$key, read by no sign-off run in $(ECO_SIGNOFF): parasitics extracted here"; \
  fi

.PHONY: eco-checks eco-scan-sim eco-xsim eco-checks-faults

eco-checks: slice-final eco-final
	@mkdir -p $(ECO_CHECKS); ( $(eco_layout) ) | tee $(ECO_CHECKS)/layout.txt
	@status=0; for check in checks scan-sim-top xsim-netlist; do $(eco_own_checks) $$check || status=1; done; \
	echo "eco-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), reports in $(ECO_CHECKS)"; exit $$status

eco-scan-sim: slice-final eco-final
	@$(eco_own_checks) scan-sim-top

eco-xsim: slice-final eco-final
	@$(eco_own_checks) xsim-netlist

eco-checks-faults: slice-final eco-final
	@status=0; for check in checks-faults xsim-netlist-fault; do $(eco_own_checks) $$check || status=1; done; exit $$status

# BENCH
# Every released run and the link enable runs, on the patched copy. The runs start from the project root, as
# the sign-off's do, and read their cases from the copy.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_RTL) $(BENCH_MODELS) tb/spu_tb.sv)
ECO_BENCH_CASES := +cases=$(ECO_SRC)/tests/cases/bench/
ECO_BENCH_RUNS := $(BENCH_RUNS) \
  +test=enable_cycles \
  +test=enable_header \
  +test=enable_route \
  +test=enable_shared \
  +test=enable_missing \
  +test=enable_reset \
  +test=enable_register

.PHONY: eco-bench eco-bench-build eco-bench-sim

# $(call patched_bench,BENCH DIR,RUNS,CASES): every run of the Verilator build in BENCH DIR, timed
patched_bench = status=0; \
  for run in $(2); do \
    args="$$(echo $$run | tr ',' ' ')"; \
    name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
    start=$$(date +%s.%N); \
    $(1)/obj/spu_tb $$args $(3) $(BENCH_PERIOD) > $(1)/$$name.log 2>&1; \
    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
    if [ "$$(grep -v "^- " $(1)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(1)/$$name.log; then \
      printf "pass  %-28s %6.1f s\n" "$$args" "$$seconds"; \
    else \
      printf "FAIL  %-28s %6.1f s  (%s)\n" "$$args" "$$seconds" "$(1)/$$name.log"; status=1; \
    fi; \
  done; \
  grep -h "^FIGURE" $(1)/test-sustained.log; \
  exit $$status

# $(call patched_bench_sim,SOURCES,RUNS,CASES,LOG DIR): the same runs in the event simulator
patched_bench_sim = test -n "$(SIM)" || { echo "SIM is not set; tools/tools.mk names the event simulator"; exit 1; }; \
  mkdir -p $(4); status=0; \
  for run in $(2); do \
    args="$$(echo $$run | tr ',' ' ')"; \
    name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
    $(SIM) --timescale 1ns/1ps --top spu_tb --threads 1 $(1) $$args $(3) $(BENCH_PERIOD) > $(4)/$$name.log 2>&1; \
    if [ "$$(grep -v "$(SIM_LOG_NOTES)" $(4)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|$(SIM_LOG_ERRORS)" $(4)/$$name.log; then \
      echo "pass  $$args"; \
    else \
      echo "FAIL  $$args  ($(4)/$$name.log)"; status=1; \
    fi; \
  done; \
  exit $$status

eco-bench-build: eco-sources
	$(call stage,bench_build,$(ECO_BENCH_DIR),$(ECO_PATCHES) $(ECO_BASE),$(ECO_DIR)/sources.key,verilator --binary --timing --assert \
	  -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module spu_tb -Mdir $(ECO_BENCH_DIR)/obj -o spu_tb \
	  $(ECO_BENCH_SOURCES))

eco-bench: eco-bench-build
	@$(call patched_bench,$(ECO_BENCH_DIR),$(ECO_BENCH_RUNS),$(ECO_BENCH_CASES))

eco-bench-sim: eco-sources
	@$(call patched_bench_sim,$(ECO_BENCH_SOURCES),$(ECO_BENCH_RUNS),$(ECO_BENCH_CASES),$(ECO_BENCH_DIR)/sim)

# PICTURE
# The spine's south end after the ECO, with the new cells highlighted
.PHONY: eco-picture
eco-picture: eco-final
	@mkdir -p doc/images $(ECO_DIR)/logs
	TOP_BUILD=$(ECO_DIR) IMAGE=doc/images/spu_top_eco1_south.png IMAGE_AREA="54 0 134 160" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/spu_top_eco1/image.tcl > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }
	@grep -h "^image:" $(ECO_DIR)/logs/picture.log
