# RELEASE 1.4: MEASUREMENTS OF THE 1.3 LAYOUTS
# The compact outline rests on what the routed 1.3 slice and top leave unused. MEASURE_BUILD is a build folder
# that holds the 1.3 layouts (spu_slice_lp, spu_top_lp); the reports go to build/measure.

MEASURE_BUILD ?= build
MEASURE_DIR ?= build/measure
MEASURE_SLICE_DEF = $(MEASURE_BUILD)/spu_slice_lp/8_final.def
MEASURE_TOP_DEF = $(MEASURE_BUILD)/spu_top_lp/8_final.def
MEASURE_SLICE_VIEW = $(MEASURE_BUILD)/spu_slice_lp/views/spu_slice.lef
MEASURE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# $(call measure_slice,DEF,REPORT)
measure_slice = python3 scripts/measure_slice_density.py --def $(1) $(addprefix --lef ,$(KIT_LEFS)) --report $(2)
# $(call measure_channels,DEF,REPORT)
measure_channels = python3 scripts/measure_top_channels.py --def $(1) \
  $(addprefix --lef ,$(MEASURE_TECH_LEF) $(KIT_LEFS) $(MEASURE_SLICE_VIEW)) --report $(2)
# $(call measure_routing,DEF,REPORT)
measure_routing = env MEASURE_DEF=$(1) MEASURE_SLICE_LEF=$(MEASURE_SLICE_VIEW) MEASURE_REPORT=$(2) \
  $(call layout,scripts/measure_top_routing.tcl)

.PHONY: compact-measure compact-measure-faults

compact-measure:
	@mkdir -p $(MEASURE_DIR)
	$(call measure_slice,$(MEASURE_SLICE_DEF),$(MEASURE_DIR)/slice_density.rpt) > $(MEASURE_DIR)/slice_density.log
	$(call measure_channels,$(MEASURE_TOP_DEF),$(MEASURE_DIR)/top_channels.rpt) > $(MEASURE_DIR)/top_channels.log
	$(call measure_routing,$(MEASURE_TOP_DEF),$(MEASURE_DIR)/top_routing.rpt) > $(MEASURE_DIR)/top_routing.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/top_routing.log; exit 1; }
	@grep -A10 "^region" $(MEASURE_DIR)/slice_density.rpt
	@grep "^spine  " $(MEASURE_DIR)/top_routing.rpt

# PLANTED INPUTS
# Each case gives one measurement a spoiled input and passes only if the measurement fails with the finding of
# tests/cases/measure/NAME.expected:
# - no_components: the 1.3 slice with its COMPONENTS section removed
# - no_slices: the 1.3 top with its eight slice instances removed, so that no channel can be drawn
# - missing_layout: the router's measurement given a layout that does not exist
MEASURE_CASES := $(MEASURE_DIR)/cases

# $(call measure_case,NAME,COMMAND)
measure_case = if $(2) > $$cases/$(1).out 2>&1; then echo "measure/$(1): the measurement passed"; exit 1; fi; \
  while read -r finding; do \
    grep -qF -- "$$finding" $$cases/$(1).out || { echo "measure/$(1): fault not caught, no line with '$$finding'"; exit 1; }; \
  done < tests/cases/measure/$(1).expected; \
  echo "measure/$(1): caught, $$(grep -m1 -F -- "$$(head -1 tests/cases/measure/$(1).expected)" $$cases/$(1).out)"

compact-measure-faults:
	@cases=$(MEASURE_CASES); rm -rf $$cases; mkdir -p $$cases; \
	sed -f tests/cases/measure/no_components.sed $(MEASURE_SLICE_DEF) > $$cases/no_components.def; \
	sed -f tests/cases/measure/no_slices.sed $(MEASURE_TOP_DEF) > $$cases/no_slices.def; \
	for name in no_components no_slices; do \
	  if cmp -s $$cases/$$name.def $(MEASURE_SLICE_DEF) || cmp -s $$cases/$$name.def $(MEASURE_TOP_DEF); then \
	    echo "measure/$$name: the edit changes nothing"; exit 1; fi; \
	done; \
	$(call measure_case,no_components,$(call measure_slice,$$cases/no_components.def,$$cases/no_components.rpt)); \
	$(call measure_case,no_slices,$(call measure_channels,$$cases/no_slices.def,$$cases/no_slices.rpt)); \
	$(call measure_case,missing_layout,$(call measure_routing,$$cases/missing_layout.def,$$cases/missing_layout.rpt))
