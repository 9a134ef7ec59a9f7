# RELEASE 1.3: OWN CHECKS
# The checks across both levels, made on the 1.3 top by the 1.0 targets with the 1.3 slice in all eight positions,
# as on the 1.2 tops, and the mean clock arrival at the block's port registers against 1.2's.

LP_SLICE_SIGNOFF ?= build/signoff/spu_slice_lp
LP_TOP_SIGNOFF ?= build/signoff/spu_top_lp
LP_CHECKS := $(LP_TOP_DIR)/checks
LP_SLICE_LIST := $(LP_SLICE_DIR)/spares.tsv
# The 1.3 top is ECO 2's layout with one input moved, so the spare top's list holds for it as well
LP_TOP_LIST := $(SPARE_TOP_DIR)/spares.tsv
# No flop changes its chain: the slice's chains are 1.0's with the 1.3 names, written by its gate stage, and the
# top's are 1.1's, as for ECO 2
LP_SLICE_CHAINS := $(LP_SLICE_DIR)/scan_chains.txt
LP_TOP_CHAINS := $(ECO_DIR)/scan_chains.txt
LP_XSIM_PLUSARGS ?= +link_enable +status_bits +id_13
LP_CHECK_LAYOUTS ?= lp-top
# The 1.2 block whose port timing 1.3 keeps
ARRIVAL_BASE_SIGNOFF ?= $(ECO2_SIGNOFF)

# $(call lp_checks_make,TOP DIR,TOP SIGNOFF,CHECKS DIR): the 1.0 targets on the 1.3 top with the 1.3 slice
lp_checks_make = CLOCK_SLICE_SPARES=$(LP_SLICE_LIST) CLOCK_TOP_SPARES=$(LP_TOP_LIST) \
  $(MAKE) --no-print-directory CHECK_TOP_DIR=$(1) CHECK_LAYOUTS= TOP_SIGNOFF=$(2) CHECKS_DIR=$(3) \
  SLICE_SIGNOFF=$(LP_SLICE_SIGNOFF) FLAT_SLICE_NETLIST=$(LP_SLICE_DIR)/8_final.v \
  FLAT_SLICE_DEF=$(LP_SLICE_DIR)/8_final.def FLAT_SLICE_LEF=$(LP_SLICE_VIEWS)/spu_slice.lef

lp_slice_clock = export CLOCK_SLICE_SPARES=$(LP_SLICE_LIST); mkdir -p $(LP_SLICE_DIR)/reports; \
  $(call clock_report,$(LP_SLICE_DIR)/8_final.def,$(LP_SLICE_DIR)/reports/clock.rpt)
lp_slice_vt = mkdir -p $(LP_SLICE_DIR)/reports; \
  python3 scripts/vt_report.py $(LP_SLICE_DIR)/8_final.v --report $(LP_SLICE_DIR)/reports/vt.rpt

# $(call lp_xsim,TOP NETLIST,WORK DIR,PLUSARGS): four-state reset on the top's netlist and the 1.3 slice's
lp_xsim = ( sources=$$(python3 scripts/netlist_sources.py --work $(2) --netlist $(1) \
  --netlist $(LP_SLICE_DIR)/8_final.v) || exit 1; \
  $(call run_xsim,$$sources $(BENCH_MODELS) tests/xsim_tb.sv $(3),$(2)/xsim.log) )

# $(call port_arrival,BASE SIGNOFF,SIGNOFF,REPORT)
port_arrival = python3 scripts/port_arrival.py --base $(1)/report.json --new $(2)/report.json --limit-ps 5 --report $(3)

.PHONY: lp-checks lp-port-arrival lp-checks-faults

lp-port-arrival:
	@mkdir -p $(LP_CHECKS)
	@$(call port_arrival,$(ARRIVAL_BASE_SIGNOFF),$(LP_TOP_SIGNOFF),$(LP_CHECKS)/port_arrival.rpt)

lp-checks: $(LP_CHECK_LAYOUTS)
	@mkdir -p $(LP_CHECKS); rm -f $(LP_CHECKS)/summary.txt; status=0; \
	( $(call layout_read,slice,$(LP_SLICE_DIR)/8_final.def,$(LP_SLICE_SIGNOFF)); \
	  $(call layout_read,top,$(LP_TOP_DIR)/8_final.def,$(LP_TOP_SIGNOFF)) ) | tee $(LP_CHECKS)/layout.txt; \
	for check in flat-timing clock-report drop-sum vt-share utilization; do \
	  $(call check_step,$$check,$(call lp_checks_make,$(LP_TOP_DIR),$(LP_TOP_SIGNOFF),$(LP_CHECKS)) $$check,$(LP_CHECKS)/summary.txt); \
	done; \
	$(call check_step,port register arrival,$(call port_arrival,$(ARRIVAL_BASE_SIGNOFF),$(LP_TOP_SIGNOFF),$(LP_CHECKS)/port_arrival.rpt),$(LP_CHECKS)/summary.txt); \
	$(call check_step,utilization change,python3 scripts/utilization.py --name spu_slice \
	  --def $(LP_SLICE_DIR)/8_final.def $(addprefix --lef ,$(KIT_LEFS)) --base-def $(SPARE_SLICE_DIR)/8_final.def,$(LP_CHECKS)/summary.txt); \
	$(call check_step,scan shift,$(scan_sim) --top-level --netlist $(LP_TOP_DIR)/8_final.v --netlist $(LP_SLICE_DIR)/8_final.v \
	  --chains $(LP_TOP_CHAINS) --slice-chains $(LP_SLICE_CHAINS) --slices 8 --port-stages 1 \
	  --work $(LP_CHECKS)/scan/spu_top,$(LP_CHECKS)/summary.txt); \
	$(call check_step,four-state reset,$(call lp_xsim,$(LP_TOP_DIR)/8_final.v,$(LP_CHECKS)/xsim/netlist,$(LP_XSIM_PLUSARGS)),$(LP_CHECKS)/summary.txt); \
	$(call check_step,slice clock report,( $(lp_slice_clock) ),$(LP_CHECKS)/summary.txt); \
	$(call check_step,slice vt report,( $(lp_slice_vt) ),$(LP_CHECKS)/summary.txt); \
	$(call check_step,gate enables,$(MAKE) --no-print-directory lp-gate-enables,$(LP_CHECKS)/summary.txt); \
	cat $(LP_CHECKS)/summary.txt; \
	echo "lp-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), reports in $(LP_CHECKS)"; exit $$status

# PLANTED FAULTS
# The arrival check must fail on a copy of the 1.3 report with one mean moved by 11 ps, so that any passing mean goes over, and on one without the
# figure; the four-state reset run with 1.3's settings must fail on the 1.2 top's netlist, which reads ID 0x5350_0012;
# the gate report must fail when the gates it is to judge are not in the layout; and the clock report must fail on a
# copy of the top's spare list that puts its first spare flop on a clock net that is not in the layout.
lp-checks-faults: $(LP_CHECK_LAYOUTS)
	@cases=$(LP_CHECKS)/cases; rm -rf $$cases; mkdir -p $$cases; \
	for name in arrival_moved arrival_missing; do \
	  python3 tests/cases/arrival/$$name.py $(LP_TOP_SIGNOFF)/report.json $$cases/$$name.json || exit 1; \
	  if python3 scripts/port_arrival.py --base $(ARRIVAL_BASE_SIGNOFF)/report.json --new $$cases/$$name.json \
	    --limit-ps 5 > $$cases/$$name.out 2>&1; then echo "arrival/$$name: arrival check passed"; exit 1; fi; \
	  $(call expect_fault,arrival/$$name,$$cases/$$name.out); \
	done; \
	if $(call lp_xsim,$(ECO2_DIR)/8_final.v,$$cases/xsim_release_12,$(LP_XSIM_PLUSARGS)) > $$cases/xsim_release_12.out 2>&1; then \
	  echo "lp/xsim_release_12: four-state reset passed"; exit 1; fi; \
	$(call expect_fault,lp/xsim_release_12,$$cases/xsim_release_12.out); \
	if $(MAKE) --no-print-directory lp-gate-enables LP_NEW_GATES=u_deskew.g_missing*.u_icg > $$cases/gates_missing.out 2>&1; then \
	  echo "lp/gates_missing: gate report passed"; exit 1; fi; \
	$(call expect_fault,lp/gates_missing,$$cases/gates_missing.out); \
	sed -E -f tests/cases/lp/spare_flop_net.sed $(LP_TOP_LIST) > $$cases/spare_flop_net.tsv; \
	if cmp -s $(LP_TOP_LIST) $$cases/spare_flop_net.tsv; then echo "lp/spare_flop_net: the edit changes nothing"; exit 1; fi; \
	if CLOCK_TOP_SPARES=$$cases/spare_flop_net.tsv $(call lp_checks_make,$(LP_TOP_DIR),$(LP_TOP_SIGNOFF),$$cases) \
	  CLOCK_TOP_SPARES=$$cases/spare_flop_net.tsv clock-report > $$cases/spare_flop_net.out 2>&1; then \
	  echo "lp/spare_flop_net: clock report passed"; exit 1; fi; \
	$(call expect_fault,lp/spare_flop_net,$$cases/spare_flop_net.out)
