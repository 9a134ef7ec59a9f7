# CHECKS ACROSS BOTH LEVELS
# The sign-off command judges each level alone. These read both levels' final layouts and sign-off runs together.

# The top's layout folder and sign-off run are settings, so that an ECO's top is checked the same way
CHECKS_DIR ?= build/checks
CHECK_TOP_DIR ?= $(TOP_DIR)
SLICE_SIGNOFF ?= build/signoff/spu_slice
TOP_SIGNOFF ?= build/signoff/spu_top
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/8_final.v
FLAT_TOP_NETLIST ?= $(CHECK_TOP_DIR)/8_final.v
FLAT_SLICE_DEF ?= $(SLICE_DIR)/8_final.def
FLAT_TOP_DEF ?= $(CHECK_TOP_DIR)/8_final.def
FLAT_SLICE_LEF ?= $(SLICE_VIEWS)/spu_slice.lef
FLAT_SLICE_SPEF ?=
FLAT_TOP_SPEF ?=
FLAT_CORNERS := SS FF
FLAT_MODES := func shift

.PHONY: flat-timing clock-report drop-sum vt-share utilization checks checks-faults

# PARASITICS
# parasitics LEVEL RUN CORNER LAYOUT GIVEN LEFS prints the parasitics to read for one level: GIVEN if set, else the
# extraction of the sign-off RUN when that run read this layout, else a fresh extraction of the layout in our own session
parasitics_function = parasitics() { \
  local level=$$1 run=$$2 corner=$$3 layout=$$4 given=$$5 lefs=$$6; \
  if [ -n "$$given" ]; then echo $$given; return; fi; \
  [ -f $$layout ] || { echo "parasitics: no layout $$layout" >&2; return 1; }; \
  local key=$$(sha256sum < $$layout | cut -c1-64); \
  if [ -f $$run/parasitics/$$corner.spef ] && [ -f $$run/report.json ] && \
     python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["inputs"].values())' \
       $$run/report.json $$key; then \
    echo $$run/parasitics/$$corner.spef; return; \
  fi; \
  local spef=$(CHECKS_DIR)/$$level.$$key.spef; \
  if [ ! -f $$spef ]; then \
    mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/$$level.*.spef; \
    EXTRACT_DEF=$$layout EXTRACT_LEFS="$$lefs" EXTRACT_SPEF=$$spef.partial $(call layout,scripts/extract_spef.tcl) \
      > $(CHECKS_DIR)/$$level.extract.log 2>&1 || { echo "parasitics: extraction of $$layout failed" >&2; \
      tail -5 $(CHECKS_DIR)/$$level.extract.log >&2; return 1; }; \
    mv $$spef.partial $$spef; \
  fi; \
  echo $$spef; \
}

# $(call flat_parasitics,CORNER): sets slice_spef and top_spef in the shell
flat_parasitics = slice_spef=$$(parasitics spu_slice $(SLICE_SIGNOFF) $(1) $(FLAT_SLICE_DEF) "$(FLAT_SLICE_SPEF)" "") && \
  top_spef=$$(parasitics spu_top $(TOP_SIGNOFF) $(1) $(FLAT_TOP_DEF) "$(FLAT_TOP_SPEF)" "$(FLAT_SLICE_LEF)")

# Further constraints that a release reads over the top's in flat timing
FLAT_CONSTRAINTS ?=

# $(call flat_session,SCRIPT,CORNER,SLICE NETLIST,LOG,MORE SETTINGS)
flat_session = env FLAT_CORNER=$(2) FLAT_SLICE_NETLIST=$(3) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CONSTRAINTS="$(FLAT_CONSTRAINTS)" \
  FLAT_SLICE_SPEF=$$slice_spef FLAT_TOP_SPEF=$$top_spef $(5) $(TIMED) -o $(4).time $(call layout,$(1)) > $(4) 2>&1

# FLAT TIMING
# Both netlists linked, each level's extracted parasitics, each mode's SDC, one corner a session
# $(call flat_timing,SLICE NETLIST,OUT DIR,MODES,CORNERS)
flat_timing = mkdir -p $(2); rm -f $(2)/flat_timing.rpt $(2)/flat_paths.rpt; status=0; \
  $(parasitics_function); \
  for corner in $(4); do \
    $(call flat_parasitics,$$corner) || exit 1; \
    for mode in $(3); do \
      log=$(2)/flat_$${mode}_$$corner.log; \
      $(call flat_session,scripts/flat_timing.tcl,$$corner,$(1),$$log,FLAT_MODE=$$mode \
        FLAT_REPORT=$(2)/flat_timing.rpt FLAT_PATHS=$(2)/flat_paths.rpt) || status=1; \
      grep -q "^flat $$mode $$corner" $(2)/flat_timing.rpt || { echo "flat timing: $$mode $$corner did not run"; \
        tail -5 $$log; status=1; }; \
      echo "  session: $$(tail -1 $$log.time), slice parasitics $$slice_spef, top parasitics $$top_spef" \
        >> $(2)/flat_timing.rpt; \
    done; \
  done; \
  cat $(2)/flat_timing.rpt; exit $$status

flat-timing:
	@$(call flat_timing,$(FLAT_SLICE_NETLIST),$(CHECKS_DIR),$(FLAT_MODES),$(FLAT_CORNERS))
	@echo "paths across the boundary: $(CHECKS_DIR)/flat_paths.rpt"

# CLOCK ACROSS THE HIERARCHY
# Insertion from the top's clk pin to every flop and SRAM clock pin in each slice position, and the skew over all
# $(call flat_clock,SLICE NETLIST,OUT DIR)
flat_clock = mkdir -p $(2); rm -f $(2)/clock_flat.rpt; status=0; \
  $(parasitics_function); \
  for corner in $(FLAT_CORNERS); do \
    $(call flat_parasitics,$$corner) || exit 1; \
    log=$(2)/clock_flat_$$corner.log; \
    $(call flat_session,scripts/clock_report.tcl,$$corner,$(1),$$log,CLOCK_CORNER=$$corner \
      CLOCK_REPORT=$(2)/clock_flat.rpt) || status=1; \
    grep -q "^corner $$corner" $(2)/clock_flat.rpt || { echo "clock report: corner $$corner did not run"; \
      tail -5 $$log; status=1; }; \
  done; \
  cat $(2)/clock_flat.rpt; exit $$status

clock-report:
	@$(call flat_clock,$(FLAT_SLICE_NETLIST),$(CHECKS_DIR))

# IR DROP OF BOTH LEVELS
drop-sum:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/drop_sum.py --slice $(SLICE_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json \
	  --slice-def $(FLAT_SLICE_DEF) --top-def $(FLAT_TOP_DEF) --report $(CHECKS_DIR)/drop_sum.rpt

# THRESHOLD VOLTAGE MIX AND UTILIZATION
vt-share:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/vt_share.py $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) --report $(CHECKS_DIR)/vt_share.rpt

# The slice is held to the floorplan check's window around its target; the top's figure is only reported. A
# derivative names its slice settings in UTILIZATION_SETTINGS; without them the released setup gives the window.
UTILIZATION_SETTINGS ?=

utilization:
	@python3 scripts/utilization.py --name spu_slice --report $(SLICE_SIGNOFF)/report.json \
	  --def $(FLAT_SLICE_DEF) $(addprefix --lef ,$(KIT_LEFS)) --floorplan $(addprefix --settings ,$(UTILIZATION_SETTINGS))
	@python3 scripts/utilization.py --name spu_top --report $(TOP_SIGNOFF)/report.json \
	  --def $(FLAT_TOP_DEF) $(addprefix --lef ,$(KIT_LEFS) $(FLAT_SLICE_LEF)) --block spu_slice

checks:
	@status=0; for check in flat-timing clock-report drop-sum vt-share utilization; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# PLANTED FAULTS
# Each case plants one fault in a copy of a final netlist, layout or sign-off report, and the check must fail on it
# with every finding listed in the case's .expected file
# $(call expect_fault,NAME,OUTPUT)
expect_fault = while read -r finding; do \
    grep -qF -- "$$finding" $(2) || { echo "$(1): fault not caught, no line with '$$finding'"; exit 1; }; \
  done < tests/cases/$(1).expected; \
  echo "$(1): caught, $$(grep -m1 -F -- "$$(head -1 tests/cases/$(1).expected)" $(2) | sed 's/^ *//')"

checks-faults:
	@cases=$(CHECKS_DIR)/cases; rm -rf $$cases; mkdir -p $$cases; \
	sed -E -f tests/cases/flat/early_read_register.sed $(FLAT_SLICE_NETLIST) > $$cases/early_read_register.v; \
	if ( $(call flat_timing,$$cases/early_read_register.v,$$cases/timing,func,FF) ) > $$cases/timing.out 2>&1; then \
	  echo "flat/early_read_register: timing passed"; exit 1; fi; \
	$(call expect_fault,flat/early_read_register,$$cases/timing.out); \
	if ( $(call flat_clock,$$cases/early_read_register.v,$$cases/clock) ) > $$cases/clock.out 2>&1; then \
	  echo "flat/early_read_register_clock: clock report passed"; exit 1; fi; \
	$(call expect_fault,flat/early_read_register_clock,$$cases/clock.out); \
	sed -E -f tests/cases/vt/all_slvt.sed $(FLAT_SLICE_NETLIST) > $$cases/all_slvt.v; \
	if python3 scripts/vt_share.py $(FLAT_TOP_NETLIST) $$cases/all_slvt.v > $$cases/vt.out 2>&1; then \
	  echo "flat/all_slvt: vt share passed"; exit 1; fi; \
	$(call expect_fault,flat/all_slvt,$$cases/vt.out); \
	sed -E -f tests/cases/flat/wide_rows.sed $(FLAT_SLICE_DEF) > $$cases/wide_rows.def; \
	if python3 scripts/utilization.py --name spu_slice --def $$cases/wide_rows.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --floorplan > $$cases/utilization.out 2>&1; then echo "flat/wide_rows: utilization passed"; exit 1; fi; \
	$(call expect_fault,flat/wide_rows,$$cases/utilization.out); \
	for pair in over_limit missing_figure; do \
	  if python3 scripts/drop_sum.py --slice tests/cases/drop/slice.json --top tests/cases/drop/top_$$pair.json \
	    > $$cases/drop_$$pair.out 2>&1; then echo "drop/$$pair: drop sum passed"; exit 1; fi; \
	  $(call expect_fault,drop/$$pair,$$cases/drop_$$pair.out); \
	done
