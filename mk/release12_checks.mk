# RELEASE 1.2: OWN CHECKS
# The checks across both levels, made on the spare top and on ECO 2 by the 1.0 targets, each top with the spare
# slice in all eight positions. The clock report also reads both levels' spare lists. Until a sign-off run has read
# a layout, flat timing and the clock report extract that level's parasitics themselves and the drop sum fails.

SPARE_SLICE_SIGNOFF ?= build/signoff/spu_slice_spare
SPARE_TOP_SIGNOFF ?= build/signoff/spu_top_spare
ECO2_SIGNOFF ?= build/signoff/spu_top_eco2
SPARE_CHECKS := $(SPARE_TOP_DIR)/checks
ECO2_CHECKS := $(ECO2_DIR)/checks
SPARE_SLICE_LIST := $(SPARE_SLICE_DIR)/spares.tsv
# ECO 2 takes no spare flop, so the spare top's list holds for it as well
SPARE_TOP_LIST := $(SPARE_TOP_DIR)/spares.tsv

# No spare is on a chain and ECO 2 adds no flop, so the chains are 1.0's in the slice and 1.1's in the top
SPARE_SLICE_CHAINS := $(SLICE_DIR)/scan_chains.txt
SPARE_TOP_CHAINS := $(ECO_DIR)/scan_chains.txt

# The spare top has 1.1's function; ECO 2's run also reads ID 0x5350_0012 and STATUS[15:8]
SPARE_XSIM_PLUSARGS := +link_enable
ECO2_XSIM_PLUSARGS ?= +link_enable +status_bits

# Targets that bring the layouts up to date first; set empty to check the layouts as they stand
SPARE_CHECK_LAYOUTS ?= spare-top
ECO2_CHECK_LAYOUTS ?= eco2-final

# $(call spare_checks_make,TOP DIR,TOP SIGNOFF,CHECKS DIR): the 1.0 targets on a 1.2 top with the spare slice
spare_checks_make = CLOCK_SLICE_SPARES=$(SPARE_SLICE_LIST) CLOCK_TOP_SPARES=$(SPARE_TOP_LIST) \
  $(MAKE) --no-print-directory CHECK_TOP_DIR=$(1) CHECK_LAYOUTS= TOP_SIGNOFF=$(2) CHECKS_DIR=$(3) \
  SLICE_SIGNOFF=$(SPARE_SLICE_SIGNOFF) FLAT_SLICE_NETLIST=$(SPARE_SLICE_DIR)/8_final.v \
  FLAT_SLICE_DEF=$(SPARE_SLICE_DIR)/8_final.def FLAT_SLICE_LEF=$(SPARE_SLICE_VIEWS)/spu_slice.lef

# $(call layout_read,LEVEL,DEF,SIGNOFF): names a layout and whether a sign-off run read it
layout_read = key=$$(sha256sum < $(2) | cut -c1-64); \
  if [ -f $(3)/report.json ] && grep -q $$key $(3)/report.json; then \
    echo "$(1) layout $(2) $$key, read by the sign-off run in $(3)"; \
  else \
    echo "$(1) layout $(2) $$key, read by no sign-off run in $(3): parasitics extracted here"; \
  fi

# $(call check_step,NAME,COMMAND,SUMMARY)
check_step = if $(2); then echo "pass  $(1)" >> $(3); else echo "FAIL  $(1)" >> $(3); status=1; fi

# SLICE LEVEL
# The spare slice's own clock and threshold reports, as the 1.0 slice's. Both tops' checks make them, each into its
# own folder, since the two can run side by side.
# $(call spare_slice_clock,REPORT DIR) and $(call spare_slice_vt,REPORT DIR)
spare_slice_clock = export CLOCK_SLICE_SPARES=$(SPARE_SLICE_LIST); mkdir -p $(1); \
  $(call clock_report,$(SPARE_SLICE_DIR)/8_final.def,$(1)/clock.rpt)
spare_slice_vt = mkdir -p $(1); \
  python3 scripts/vt_report.py $(SPARE_SLICE_DIR)/8_final.v --report $(1)/vt.rpt

.PHONY: spare-slice-clock-report spare-slice-vt-report

spare-slice-clock-report: $(if $(SPARE_CHECK_LAYOUTS),spare-slice)
	@$(call spare_slice_clock,$(SPARE_SLICE_DIR)/reports)

spare-slice-vt-report: $(if $(SPARE_CHECK_LAYOUTS),spare-slice)
	@$(call spare_slice_vt,$(SPARE_SLICE_DIR)/reports)

# BOTH LEVELS
# $(call spare_top_checks,NAME,TOP DIR,TOP SIGNOFF,CHECKS DIR,PLUSARGS)
spare_top_checks = mkdir -p $(4); rm -f $(4)/summary.txt; status=0; \
  ( $(call layout_read,slice,$(SPARE_SLICE_DIR)/8_final.def,$(SPARE_SLICE_SIGNOFF)); \
    $(call layout_read,top,$(2)/8_final.def,$(3)) ) | tee $(4)/layout.txt; \
  for check in flat-timing clock-report drop-sum vt-share utilization; do \
    $(call check_step,$$check,$(call spare_checks_make,$(2),$(3),$(4)) $$check,$(4)/summary.txt); \
  done; \
  $(call check_step,utilization change,python3 scripts/utilization.py --name spu_slice \
    --def $(SPARE_SLICE_DIR)/8_final.def $(addprefix --lef ,$(KIT_LEFS)) --base-def $(SLICE_DIR)/8_final.def,$(4)/summary.txt); \
  $(call check_step,scan shift,$(scan_sim) --top-level --netlist $(2)/8_final.v --netlist $(SPARE_SLICE_DIR)/8_final.v \
    --chains $(SPARE_TOP_CHAINS) --slice-chains $(SPARE_SLICE_CHAINS) --slices 8 --port-stages 1 \
    --work $(4)/scan/spu_top,$(4)/summary.txt); \
  $(call check_step,four-state reset,$(call spare_xsim,$(2)/8_final.v,$(4)/xsim/netlist,$(5)),$(4)/summary.txt); \
  $(call check_step,slice clock report,( $(call spare_slice_clock,$(4)/slice) ),$(4)/summary.txt); \
  $(call check_step,slice vt report,( $(call spare_slice_vt,$(4)/slice) ),$(4)/summary.txt); \
  cat $(4)/summary.txt; \
  echo "$(1): $$([ $$status -eq 0 ] && echo PASS || echo FAIL), reports in $(4)"; exit $$status

# $(call spare_xsim,TOP NETLIST,WORK DIR,PLUSARGS): four-state reset on the top's netlist and the spare slice's
spare_xsim = ( sources=$$(python3 scripts/netlist_sources.py --work $(2) --netlist $(1) \
  --netlist $(SPARE_SLICE_DIR)/8_final.v) || exit 1; \
  $(call run_xsim,$$sources $(BENCH_MODELS) tests/xsim_tb.sv $(3),$(2)/xsim.log) )

.PHONY: spare-checks eco2-checks spare-checks-faults

spare-checks: $(SPARE_CHECK_LAYOUTS)
	@$(call spare_top_checks,spare-checks,$(SPARE_TOP_DIR),$(SPARE_TOP_SIGNOFF),$(SPARE_CHECKS),$(SPARE_XSIM_PLUSARGS))

eco2-checks: $(ECO2_CHECK_LAYOUTS)
	@$(call spare_top_checks,eco2-checks,$(ECO2_DIR),$(ECO2_SIGNOFF),$(ECO2_CHECKS),$(ECO2_XSIM_PLUSARGS))

# PLANTED FAULTS
# Each case plants one fault in a copy of a spare layout, netlist or spare list, and the clock report must fail on
# it with every finding of the case's .expected file. The four-state reset run with ECO 2's settings must fail on
# the spare top's netlist, which still has 1.1's ID and STATUS. The flat cases share one folder, so the parasitics of the
# unchanged layouts are extracted once.
# $(call spare_fault,NAME,OUTPUT,MORE SETTINGS)
spare_fault = if $(call spare_checks_make,$(SPARE_TOP_DIR),$(SPARE_TOP_SIGNOFF),$$cases) $(3) clock-report > $(2) 2>&1; \
  then echo "spares/$(1): clock report passed"; exit 1; fi; \
  $(call expect_fault,spares/$(1),$(2))

spare-checks-faults: $(SPARE_CHECK_LAYOUTS)
	@cases=$(SPARE_CHECKS)/cases; rm -rf $$cases; mkdir -p $$cases; \
	sed -E -z -f tests/cases/spares/gated_leaf.sed $(SPARE_TOP_DIR)/8_final.v > $$cases/gated_leaf.v; \
	if cmp -s $(SPARE_TOP_DIR)/8_final.v $$cases/gated_leaf.v; then echo "spares/gated_leaf: the edit changes nothing"; exit 1; fi; \
	$(call spare_fault,gated_leaf,$$cases/gated_leaf.out,FLAT_TOP_NETLIST=$$cases/gated_leaf.v); \
	sed -E -f tests/cases/spares/open_clock.sed $(SPARE_SLICE_DIR)/8_final.v > $$cases/open_clock.v; \
	if cmp -s $(SPARE_SLICE_DIR)/8_final.v $$cases/open_clock.v; then echo "spares/open_clock: the edit changes nothing"; exit 1; fi; \
	$(call spare_fault,open_clock,$$cases/open_clock.out,FLAT_SLICE_NETLIST=$$cases/open_clock.v); \
	sed -E -f tests/cases/spares/list_unknown.sed $(SPARE_TOP_LIST) > $$cases/list_unknown.tsv; \
	if cmp -s $(SPARE_TOP_LIST) $$cases/list_unknown.tsv; then echo "spares/list_unknown: the edit changes nothing"; exit 1; fi; \
	$(call spare_fault,list_unknown,$$cases/list_unknown.out,CLOCK_TOP_SPARES=$$cases/list_unknown.tsv); \
	sed -E -f tests/cases/spares/def_open_clock.sed $(SPARE_SLICE_DIR)/8_final.def > $$cases/def_open_clock.def; \
	if cmp -s $(SPARE_SLICE_DIR)/8_final.def $$cases/def_open_clock.def; then echo "spares/def_open_clock: the edit changes nothing"; exit 1; fi; \
	export CLOCK_SLICE_SPARES=$(SPARE_SLICE_LIST); \
	if ( $(call clock_report,$$cases/def_open_clock.def,$$cases/def_open_clock.rpt) ) > $$cases/def_open_clock.out 2>&1; then \
	  echo "spares/def_open_clock: clock report passed"; exit 1; fi; \
	$(call expect_fault,spares/def_open_clock,$$cases/def_open_clock.out); \
	if $(call spare_xsim,$(SPARE_TOP_DIR)/8_final.v,$$cases/xsim_release_11,$(ECO2_XSIM_PLUSARGS)) > $$cases/xsim_release_11.out 2>&1; then \
	  echo "spares/xsim_release_11: four-state reset passed"; exit 1; fi; \
	$(call expect_fault,spares/xsim_release_11,$$cases/xsim_release_11.out)
