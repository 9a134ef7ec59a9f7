# SLICE LAYOUT FLOW
# Each stage keeps a key, the hash of its scripts, settings and the key of the stage before it,
# and runs again only when that key changes. File dates are never looked at.

SLICE_DIR ?= build/spu_slice
TOP_DIR ?= build/spu_top
export SLICE_BUILD := $(SLICE_DIR)
FLOW_COMMON := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl
SLICE_SETUP := flow/spu_slice/setup.tcl $(FLOW_COMMON)
SLICE_PIN_ORDER := flow/spu_slice/pin_order.csv
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
# The slice keys on its own sources only, so that a change of the top's RTL leaves its layout alone
SLICE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spu_slice.json"))["files"]))')
SLICE_CONSTRAINTS := constraints/spu_slice_func.sdc constraints/spu_slice_shift.sdc constraints/spu_environment.sdc
TOP_CONSTRAINTS := constraints/spu_top_func.sdc constraints/spu_top_shift.sdc constraints/spu_environment.sdc
TIMED := /usr/bin/time -f "%e s, %M kB"
CI_STAGE := 4_2_place

RUN_LOGS ?= build/logs

# $(call stage,NAME,DIR,INPUT FILES,EARLIER KEY,COMMAND)
# A stage holds a lock of its own while it decides and runs, so that two makes side by side never run it twice
# at once; the second finds the key that the first wrote. Every stage that runs adds a line to stages.tsv.
define stage
	@mkdir -p $(2)/logs $(RUN_LOGS)
	@exec {lock}> $(2)/$(1).lock; flock $$lock; \
	key=$$( { sha256sum $(3) | cut -c1-64; cat $(4) 2>/dev/null; } | sha256sum | cut -c1-32 ); \
	if [ -f $(2)/$(1).key ] && [ "$$(cat $(2)/$(1).key)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(2)/$(1).key; \
	  echo "$(1): running, log in $(2)/logs/$(1).log"; \
	  start=$$(date +%s); status=0; \
	  $(TIMED) -o $(2)/logs/$(1).time $(5) > $(2)/logs/$(1).log 2>&1 || status=$$?; \
	  printf "%s\t%s\t%s\t%s\t%d\t%s\t%d\n" $(2) $(1) $$(date -u -d @$$start +%H:%M:%S) $$(date -u +%H:%M:%S) \
	    $$(( $$(date +%s) - start )) "$$(grep -o '[0-9]* kB' $(2)/logs/$(1).time | tail -1)" $$status >> $(RUN_LOGS)/stages.tsv; \
	  [ $$status -eq 0 ] || { tail -20 $(2)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(cat $(2)/logs/$(1).time)"; \
	  echo $$key > $(2)/$(1).key; \
	fi
endef

.PHONY: pin-order slice-synth top-synth slice-floorplan slice-pdn slice-global slice-place slice-cts slice-route slice-eco \
        slice-final slice-clock-report slice-vt-report slice-report-faults slice-views slice-checks equivalence-slice equivalence-slice-route ci-flow early check-floorplan check-floorplan-fault slice-outline-fault slice-image slice-picture

# SYNTHESIS
slice-synth:
	$(call stage,synth,$(SLICE_DIR),$(SLICE_RTL_FILES) $(SLICE_CONSTRAINTS) tools/synth.tcl,,$(call synthesize,spu_slice,$(SLICE_DIR)/synth))
	@grep -m1 "cells$$" $(SLICE_DIR)/synth/cells.rpt

top-synth:
	$(call stage,synth,$(TOP_DIR),$(RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl,,$(call synthesize,spu_top,$(TOP_DIR)/synth))
	@grep -m1 "cells$$" $(TOP_DIR)/synth/cells.rpt

# PIN ORDER
# The committed pin order is generated from its groups; the slice height and corner keep-out are the frozen ones
pin-order:
	python3 scripts/pin_order.py flow/spu_slice/pin_groups.csv --height 138.24 --keepout 4.32 --out $(SLICE_PIN_ORDER)

# LAYOUT STAGES
slice-floorplan: slice-synth
	$(call stage,2_floorplan,$(SLICE_DIR),$(SLICE_SETUP) $(SLICE_PIN_ORDER) flow/spu_slice/floorplan.tcl,$(SLICE_DIR)/synth.key,$(call layout,flow/spu_slice/floorplan.tcl))

slice-pdn: slice-floorplan
	$(call stage,3_pdn,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/pdn.tcl,$(SLICE_DIR)/2_floorplan.key,$(call layout,flow/spu_slice/pdn.tcl))

slice-global: slice-pdn
	$(call stage,4_1_global,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/place.tcl,$(SLICE_DIR)/3_pdn.key,env PLACE_STEP=global $(call layout,flow/spu_slice/place.tcl))

slice-place: slice-global
	$(call stage,4_2_place,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/place.tcl $(SLICE_CONSTRAINTS),$(SLICE_DIR)/4_1_global.key,env PLACE_STEP=timing $(call layout,flow/spu_slice/place.tcl))
	@tail -1 $(SLICE_DIR)/reports/summary.txt

slice-cts: slice-place
	$(call stage,5_cts,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/cts.tcl $(SLICE_CONSTRAINTS),$(SLICE_DIR)/4_2_place.key,$(call layout,flow/spu_slice/cts.tcl))
	@tail -1 $(SLICE_DIR)/reports/summary.txt

slice-route: slice-cts
	$(call stage,6_route,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/route.tcl $(SLICE_CONSTRAINTS),$(SLICE_DIR)/5_cts.key,$(call layout,flow/spu_slice/route.tcl))
	@tail -1 $(SLICE_DIR)/reports/summary.txt

slice-eco: slice-route
	$(call stage,7_eco,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/eco.tcl $(SLICE_CONSTRAINTS),$(SLICE_DIR)/6_route.key,$(call layout,flow/spu_slice/eco.tcl))
	@tail -1 $(SLICE_DIR)/reports/summary.txt

# FINAL LAYOUT
slice-final: slice-eco
	$(call stage,8_final,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/final.tcl,$(SLICE_DIR)/7_eco.key,$(call layout,flow/spu_slice/final.tcl))
	$(call stage,8_gds,$(SLICE_DIR),scripts/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(SLICE_DIR)/8_final.key,$(call merge_gds,$(SLICE_DIR)/8_final.def,$(SLICE_DIR)/8_final.gds))
	@ls -l $(SLICE_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# CLOCK AND THRESHOLD REPORTS
# Insertion from clk to every flop and SRAM clock pin and its skew, at each corner, on the final layout
CLOCK_CORNERS := SS TT FF
# $(call clock_report,DEF,REPORT)
clock_report = rm -f $(2); status=0; \
  for corner in $(CLOCK_CORNERS); do \
    CLOCK_DEF=$(1) CLOCK_CORNER=$$corner CLOCK_REPORT=$(2) $(call layout,scripts/clock_report.tcl) > $(2).$$corner.log 2>&1 || status=1; \
    grep -q "^corner $$corner" $(2) || { echo "clock report: corner $$corner did not run"; tail -5 $(2).$$corner.log; status=1; }; \
  done; cat $(2); exit $$status

slice-clock-report: slice-final
	@mkdir -p $(SLICE_DIR)/reports
	@$(call clock_report,$(SLICE_DIR)/8_final.def,$(SLICE_DIR)/reports/clock.rpt)

slice-vt-report: slice-final
	@mkdir -p $(SLICE_DIR)/reports
	@python3 scripts/vt_report.py $(SLICE_DIR)/8_final.v --report $(SLICE_DIR)/reports/vt.rpt

# Each case plants one fault in a copy of the final layout or netlist, and the report must fail on it
slice-report-faults: slice-final
	@cases=$(SLICE_DIR)/report_cases; rm -rf $$cases; mkdir -p $$cases; \
	sed -E -f tests/cases/clock/weak_tree.sed $(SLICE_DIR)/8_final.def > $$cases/weak_tree.def; \
	if ( $(call clock_report,$$cases/weak_tree.def,$$cases/weak_tree.rpt) ) > $$cases/weak_tree.out 2>&1; then \
	  echo "weak_tree: fault not caught"; exit 1; fi; \
	grep -qF -f tests/cases/clock/weak_tree.expected $$cases/weak_tree.out || { echo "weak_tree: wrong finding"; cat $$cases/weak_tree.out; exit 1; }; \
	echo "weak_tree: caught, $$(grep -m1 -F -f tests/cases/clock/weak_tree.expected $$cases/weak_tree.out)"; \
	sed -E -f tests/cases/vt/all_slvt.sed $(SLICE_DIR)/8_final.v > $$cases/all_slvt.v; \
	if python3 scripts/vt_report.py $$cases/all_slvt.v > $$cases/all_slvt.out 2>&1; then \
	  echo "all_slvt: fault not caught"; exit 1; fi; \
	grep -qF -f tests/cases/vt/all_slvt.expected $$cases/all_slvt.out || { echo "all_slvt: wrong finding"; cat $$cases/all_slvt.out; exit 1; }; \
	echo "all_slvt: caught, $$(grep -m1 -F -f tests/cases/vt/all_slvt.expected $$cases/all_slvt.out)"

# VIEWS FOR THE TOP
slice-views: slice-final
	$(call stage,views_ss,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(SLICE_DIR)/8_final.key,env VIEW_CORNER=SS $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_tt,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(SLICE_DIR)/8_final.key,env VIEW_CORNER=TT $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_ff,$(SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(SLICE_DIR)/8_final.key,env VIEW_CORNER=FF $(call layout,flow/spu_slice/views.tcl))

# CI
# The flow checks fail on an unconstrained endpoint, a constraint that names nothing, a misplaced macro or a loose supply pin
slice-checks: slice-place
	@env CHECK_STAGE=$(CI_STAGE) $(call layout,flow/spu_slice/check.tcl) > $(SLICE_DIR)/logs/checks.log 2>&1 || { grep -E "^(constraints|macro|supply|Error)" $(SLICE_DIR)/logs/checks.log; exit 1; }
	@! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(SLICE_DIR)/logs/checks.log || { echo "constraints name objects that do not exist"; exit 1; }
	@tail -1 $(SLICE_DIR)/logs/checks.log

equivalence-slice: slice-place
	$(call stage,equivalence,$(SLICE_DIR),$(SLICE_RTL_FILES) tools/equivalence.sh tools/strip_ports.py,$(SLICE_DIR)/$(CI_STAGE).key,$(call prove,spu_slice,$(SLICE_DIR)/$(CI_STAGE).v,$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equivalence))

equivalence-slice-route: slice-route
	$(call stage,equivalence_route,$(SLICE_DIR),$(SLICE_RTL_FILES) tools/equivalence.sh tools/strip_ports.py,$(SLICE_DIR)/6_route.key,$(call prove,spu_slice,$(SLICE_DIR)/6_route.v,$(SLICE_DIR)/synth/stages,$(SLICE_DIR)/equivalence_route))

ci-flow: slice-checks check-floorplan equivalence-slice

# EARLY SIGN-OFF
early: slice-place top-synth eco-synth eco2-synth lp-slice-synth lp-top-synth
	signoff run signoff/spu_slice.toml --early $(SLICE_DIR)/$(CI_STAGE).def
	signoff run signoff/spu_top.toml --early $(TOP_DIR)/synth/synth.v
	signoff run signoff/spu_top_eco1.toml --early $(ECO_DIR)/synth/synth.v
	signoff run signoff/spu_top_eco2.toml --early $(ECO2_DIR)/synth/synth.v
	signoff run signoff/spu_slice_lp.toml --early $(LP_BASE_DIR)/synth/synth.v
	signoff run signoff/spu_top_lp.toml --early $(LP_TOP_DIR)/synth/synth.v

# GDS MERGE
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
# $(call merge_gds,DEF,GDS)
merge_gds = klayout -zz -r scripts/merge_gds.py -rd routed=$(1) -rd out=$(2) -rd tech=$(KLAYOUT_TECH) \
  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS)" -rd gds="$(CELL_GDS)" \
  -rd black_boxes="fakeram_*"

# FLOORPLAN TARGETS
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
check_floorplan = python3 scripts/check_floorplan.py --def $(1) --settings $(2) --chains $(3) $(addprefix --lef ,$(KIT_LEFS))

check-floorplan: slice-place
	$(call check_floorplan,$(SLICE_DIR)/$(CI_STAGE).def,flow/spu_slice/setup.tcl,$(SLICE_DIR)/scan_chains.txt)

# Each case plants one fault in a copy of the placed slice, its settings or its chain list, and the check must name it
check-floorplan-fault: slice-place
	@cases=$(SLICE_DIR)/floorplan_cases; rm -rf $$cases; mkdir -p $$cases; \
	for edit in tests/cases/floorplan/*.sed; do \
	  name=$$(basename $$edit .sed); \
	  cp $(SLICE_DIR)/$(CI_STAGE).def $$cases/$$name.def; \
	  cp flow/spu_slice/setup.tcl $$cases/$$name.tcl; \
	  cp $(SLICE_DIR)/scan_chains.txt $$cases/$$name.txt; \
	  case $$name in def_*) target=$$cases/$$name.def;; settings_*) target=$$cases/$$name.tcl;; *) target=$$cases/$$name.txt;; esac; \
	  sed -E -i -f $$edit $$target; \
	  if $(call check_floorplan,$$cases/$$name.def,$$cases/$$name.tcl,$$cases/$$name.txt) > $$cases/$$name.out 2>&1; then \
	    echo "$$name: fault not caught"; exit 1; \
	  fi; \
	  grep -qF -f tests/cases/floorplan/$$name.expected $$cases/$$name.out || { echo "$$name: wrong finding"; cat $$cases/$$name.out; exit 1; }; \
	  echo "$$name: caught, $$(grep -m1 -F -f tests/cases/floorplan/$$name.expected $$cases/$$name.out)"; \
	done

# The floorplan must stop on a netlist that has outgrown the frozen outline: here every INVx1 of the
# synthesized netlist is swapped for an INVx2
slice-outline-fault: slice-synth
	@cases=$(SLICE_DIR)/outline_case; rm -rf $$cases; mkdir -p $$cases/synth; \
	sed -E 's/\bINVx1_ASAP7_75t_R\b/INVx2_ASAP7_75t_R/' $(SLICE_DIR)/synth/synth.v > $$cases/synth/synth.v; \
	if SLICE_BUILD=$$cases $(call layout,flow/spu_slice/floorplan.tcl) > $$cases/floorplan.log 2>&1; then \
	  echo "grown netlist: fault not caught"; exit 1; fi; \
	grep -q "more than the frozen" $$cases/floorplan.log || { echo "grown netlist: wrong finding"; tail -5 $$cases/floorplan.log; exit 1; }; \
	echo "grown netlist: caught, $$(grep -m1 -o 'the netlist needs.*' $$cases/floorplan.log)"

# PICTURE
slice-image: slice-place
	@mkdir -p doc/images
	PICTURE_DEF=$(SLICE_DIR)/$(CI_STAGE).def PICTURE_PNG=doc/images/spu_slice_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/picture.log; exit 1; }

slice-picture: slice-final
	@mkdir -p doc/images
	PICTURE_DEF=$(SLICE_DIR)/8_final.def PICTURE_PNG=doc/images/spu_slice.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(SLICE_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/picture_final.log; exit 1; }
