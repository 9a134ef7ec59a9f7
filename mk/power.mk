# POWER BREAKDOWN
# Power by class and by unit from a sign-off folder and the level's final netlist, with each clock gate's open
# ratio and each register group's load ratio. The flop and SRAM clock-pin share comes from a run of the sign-off's
# own power steps in the timer (one thread, about two minutes a level), kept in a folder named after the run.

POWER_DIR ?= build/power
POWER_RUN ?= build/signoff/spu_slice_spare
POWER_NETLIST ?= build/spu_slice_spare/8_final.v
POWER_OUT ?= $(POWER_DIR)/$(notdir $(POWER_RUN)).txt
# Figures (.json) of an earlier breakdown, to print beside this one
POWER_BASELINE ?=
# What the sign-off must add to each SRAM: the requirements' 3 mW at full rate
POWER_MACRO_MW ?= fakeram_256x64=3.0

power_breakdown = python3 scripts/power_breakdown.py --run $(1) --netlist $(2) --out $(3) \
  $(addprefix --macro-mw ,$(POWER_MACRO_MW)) $(if $(4),--baseline $(4))

.PHONY: power-breakdown power-breakdown-12 power-breakdown-13 power-breakdown-fault

power-breakdown:
	$(call power_breakdown,$(POWER_RUN),$(POWER_NETLIST),$(POWER_OUT),$(POWER_BASELINE))

# Release 1.2 at both levels, and release 1.3 beside it. The 1.3 layouts are still being worked on, so 1.3 reads
# the netlist that each sign-off run wrote from the layout it read.
power-breakdown-12:
	$(call power_breakdown,build/signoff/spu_slice_spare,build/spu_slice_spare/8_final.v,$(POWER_DIR)/spu_slice_spare.txt)
	$(call power_breakdown,build/signoff/spu_top_eco2,build/spu_top_eco2/8_final.v,$(POWER_DIR)/spu_top_eco2.txt)

power-breakdown-13: power-breakdown-12
	$(call power_breakdown,build/signoff/spu_slice_lp,build/signoff/spu_slice_lp/layout/final.v,$(POWER_DIR)/spu_slice_lp.txt,$(POWER_DIR)/spu_slice_spare.json)
	$(call power_breakdown,build/signoff/spu_top_lp,build/signoff/spu_top_lp/layout/final.v,$(POWER_DIR)/spu_top_lp.txt,$(POWER_DIR)/spu_top_eco2.json)

# PLANTED FAULTS
# Each case is a copy of the 1.2 slice's power files in the build folder with one fault planted; the large layout
# and parasitics are linked. The breakdown must stop with exit status 1 and name the fault.
POWER_FAULT_DIR := $(POWER_DIR)/fault
POWER_FAULT_RUN ?= build/signoff/spu_slice_spare
POWER_FAULT_NETLIST ?= build/spu_slice_spare/8_final.v

# $(call power_fault_copy,CASE): the sign-off folder's power files under the case's name
power_fault_copy = copy=$(POWER_FAULT_DIR)/$(1)/$(notdir $(POWER_FAULT_RUN)); mkdir -p $$copy/activity; \
  cp $(POWER_FAULT_RUN)/report.json $$copy/; cp -r $(POWER_FAULT_RUN)/power $$copy/; \
  cp $(POWER_FAULT_RUN)/activity/activity.tcl $$copy/activity/; \
  ln -s $(abspath $(POWER_FAULT_RUN))/layout $$copy/layout; ln -s $(abspath $(POWER_FAULT_RUN))/parasitics $$copy/parasitics

# $(call power_fault_expect,CASE,MESSAGE): the breakdown on the case fails with status 1 and the message
power_fault_expect = copy=$(POWER_FAULT_DIR)/$(1)/$(notdir $(POWER_FAULT_RUN)); \
  python3 scripts/power_breakdown.py --run $$copy --netlist $(POWER_FAULT_NETLIST) \
    --out $(POWER_FAULT_DIR)/$(1)/breakdown.txt > $(POWER_FAULT_DIR)/$(1)/breakdown.log 2>&1; status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(1): exit status $$status, 1 expected"; exit 1; fi; \
  grep -qF -- "$(2)" $(POWER_FAULT_DIR)/$(1)/breakdown.log || { echo "$(1): fault not caught, no line with '$(2)'"; exit 1; }; \
  echo "$(1): caught, $$(grep -m1 FAIL $(POWER_FAULT_DIR)/$(1)/breakdown.log)"

power-breakdown-fault:
	@rm -rf $(POWER_FAULT_DIR); \
	$(call power_fault_copy,cut_line); \
	table=$(POWER_FAULT_DIR)/cut_line/$(notdir $(POWER_FAULT_RUN))/power/instances.tsv; \
	{ head -n 1000 $(POWER_FAULT_RUN)/power/instances.tsv; sed -n 1001p $(POWER_FAULT_RUN)/power/instances.tsv | cut -c1-20 | tr -d '\n'; } > $$table; \
	$(call power_fault_expect,cut_line,instances.tsv: the last line is cut short); \
	$(call power_fault_copy,lines_missing); \
	table=$(POWER_FAULT_DIR)/lines_missing/$(notdir $(POWER_FAULT_RUN))/power/instances.tsv; \
	head -n 1000 $(POWER_FAULT_RUN)/power/instances.tsv > $$table; \
	$(call power_fault_expect,lines_missing,of the netlist is not in the power table); \
	$(call power_fault_copy,figure_missing); \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["macro_power_mw"]; json.dump(report, open(sys.argv[1], "w"))' \
	  $(POWER_FAULT_DIR)/figure_missing/$(notdir $(POWER_FAULT_RUN))/report.json; \
	$(call power_fault_expect,figure_missing,has no figure macro_power_mw)
