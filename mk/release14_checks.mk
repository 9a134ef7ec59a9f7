# RELEASE 1.4: OWN CHECKS
# The compact slice stands near 64% by design, so every utilization check reads its window from the configuration's
# settings: the released setup, then the derivative's file. The compact top gets the checks of the 1.3 top through
# the 1.0 targets, with the compact slice in all eight positions, and the channels are measured from its placed
# slices. 1.4 is not a drop-in for 1.3, so no port arrival is compared with 1.3's.

CP_SLICE_SIGNOFF ?= build/signoff/spu_slice_compact
CP_TOP_SIGNOFF ?= build/signoff/spu_top_compact
CP_CHECKS ?= $(CP_TOP_DIR)/checks
CP_SLICE_VIEWS ?= $(CP_SLICE_DIR)/views
CP_SETTINGS ?= flow/spu_slice/setup.tcl $(CP_SLICE_SETTINGS)
CP_SLICE_LIST ?= $(CP_SLICE_DIR)/spares.tsv
CP_TOP_LIST ?= $(CP_TOP_DIR)/spares.tsv
# The spare stage adds no flop to a chain, so both levels keep the chains stitched before it
CP_SLICE_CHAINS ?= $(CP_BASE_DIR)/scan_chains.txt
CP_TOP_CHAINS ?= $(CP_TOP_BASE_DIR)/scan_chains.txt
CP_XSIM_PLUSARGS ?= +link_enable +status_bits +id_14
# Targets that bring the layouts up to date first; set empty to check the layouts as they stand
CP_FLOORPLAN_LAYOUTS ?= cp-base-place
CP_FLOORPLAN_FAULT_LAYOUTS ?= cp-base-place slice-place
CP_CHECK_LAYOUTS ?= cp-top
CP_FAULT_LAYOUTS ?= cp-top lp-top
CP_FLOORPLAN_CASES ?= $(CP_BASE_DIR)/floorplan_cases

.PHONY: cp-check-floorplan cp-check-floorplan-fault cp-checks cp-checks-faults

# FLOORPLAN
# check_floorplan takes one settings file, so the derivative's follows as a further --settings
cp_floorplan = $(call check_floorplan,$(1),$(firstword $(2)) $(addprefix --settings ,$(wordlist 2,$(words $(2)),$(2))),$(3))

cp-check-floorplan: $(CP_FLOORPLAN_LAYOUTS)
	$(call cp_floorplan,$(CP_BASE_DIR)/$(CI_STAGE).def,$(CP_SETTINGS),$(CP_BASE_DIR)/scan_chains.txt)

# The placed compact slice held to the released window, and the placed 1.0 slice held to the compact window, must
# both fail on utilization
cp-check-floorplan-fault: $(CP_FLOORPLAN_FAULT_LAYOUTS)
	@cases=$(CP_FLOORPLAN_CASES); rm -rf $$cases; mkdir -p $$cases; \
	if $(call cp_floorplan,$(CP_BASE_DIR)/$(CI_STAGE).def,flow/spu_slice/setup.tcl,$(CP_BASE_DIR)/scan_chains.txt) \
	  > $$cases/compact_in_released_window.out 2>&1; then echo "floorplan/compact_in_released_window: fault not caught"; exit 1; fi; \
	$(call expect_fault,floorplan/compact_in_released_window,$$cases/compact_in_released_window.out); \
	if $(call cp_floorplan,$(SLICE_DIR)/$(CI_STAGE).def,$(CP_SETTINGS),$(SLICE_DIR)/scan_chains.txt) \
	  > $$cases/released_in_compact_window.out 2>&1; then echo "floorplan/released_in_compact_window: fault not caught"; exit 1; fi; \
	$(call expect_fault,floorplan/released_in_compact_window,$$cases/released_in_compact_window.out)

# BOTH LEVELS
# $(call cp_checks_make,TOP DIR,TOP SIGNOFF,CHECKS DIR): the 1.0 targets on the compact top with the compact slice
cp_checks_make = CLOCK_SLICE_SPARES=$(CP_SLICE_LIST) CLOCK_TOP_SPARES=$(CP_TOP_LIST) \
  $(MAKE) --no-print-directory CHECK_TOP_DIR=$(1) CHECK_LAYOUTS= TOP_SIGNOFF=$(2) CHECKS_DIR=$(3) \
  SLICE_SIGNOFF=$(CP_SLICE_SIGNOFF) FLAT_SLICE_NETLIST=$(CP_SLICE_DIR)/8_final.v \
  FLAT_SLICE_DEF=$(CP_SLICE_DIR)/8_final.def FLAT_SLICE_LEF=$(CP_SLICE_VIEWS)/spu_slice.lef \
  UTILIZATION_SETTINGS="$(CP_SETTINGS)" FLAT_CONSTRAINTS=constraints/spu_sram_checks.sdc

# The reset run takes the released target with the compact slice's netlist in place of the 1.0 slice's
# $(call cp_xsim,TOP DIR,WORK DIR,PLUSARGS)
cp_xsim = $(MAKE) --no-print-directory xsim-netlist CHECK_LAYOUTS= SLICE_DIR=$(CP_SLICE_DIR) CHECK_TOP_DIR=$(1) \
  XSIM_DIR=$(2) XSIM_NETLIST_PLUSARGS="$(3)"

# $(call cp_channels,TOP DEF,REPORT)
cp_channels = python3 scripts/channel_width.py --def $(1) --lef $(CP_SLICE_VIEWS)/spu_slice.lef --report $(2)

cp-checks: $(CP_CHECK_LAYOUTS)
	@mkdir -p $(CP_CHECKS); rm -f $(CP_CHECKS)/summary.txt; status=0; \
	( $(call layout_read,slice,$(CP_SLICE_DIR)/8_final.def,$(CP_SLICE_SIGNOFF)); \
	  $(call layout_read,top,$(CP_TOP_DIR)/8_final.def,$(CP_TOP_SIGNOFF)) ) | tee $(CP_CHECKS)/layout.txt; \
	for check in flat-timing clock-report drop-sum vt-share utilization; do \
	  $(call check_step,$$check,$(call cp_checks_make,$(CP_TOP_DIR),$(CP_TOP_SIGNOFF),$(CP_CHECKS)) $$check,$(CP_CHECKS)/summary.txt); \
	done; \
	$(call check_step,channel widths,$(call cp_channels,$(CP_TOP_DIR)/8_final.def,$(CP_CHECKS)/channels.rpt),$(CP_CHECKS)/summary.txt); \
	$(call check_step,slice scan shift,$(scan_sim) --netlist $(CP_SLICE_DIR)/8_final.v --chains $(CP_SLICE_CHAINS) \
	  --work $(CP_CHECKS)/scan/spu_slice,$(CP_CHECKS)/summary.txt); \
	$(call check_step,scan shift,$(scan_sim) --top-level --netlist $(CP_TOP_DIR)/8_final.v --netlist $(CP_SLICE_DIR)/8_final.v \
	  --chains $(CP_TOP_CHAINS) --slice-chains $(CP_SLICE_CHAINS) --slices 8 --port-stages 1 \
	  --work $(CP_CHECKS)/scan/spu_top,$(CP_CHECKS)/summary.txt); \
	$(call check_step,four-state reset,$(call cp_xsim,$(CP_TOP_DIR),$(CP_CHECKS)/xsim,$(CP_XSIM_PLUSARGS)),$(CP_CHECKS)/summary.txt); \
	$(call check_step,slice clock report,( export CLOCK_SLICE_SPARES=$(CP_SLICE_LIST); \
	  $(call clock_report,$(CP_SLICE_DIR)/8_final.def,$(CP_CHECKS)/slice_clock.rpt) ),$(CP_CHECKS)/summary.txt); \
	$(call check_step,slice vt report,python3 scripts/vt_report.py $(CP_SLICE_DIR)/8_final.v \
	  --report $(CP_CHECKS)/slice_vt.rpt,$(CP_CHECKS)/summary.txt); \
	cat $(CP_CHECKS)/summary.txt; \
	echo "cp-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), reports in $(CP_CHECKS)"; exit $$status

# PLANTED FAULTS
# The channel check must fail on a copy of the top's layout with slice 1 moved 8 um up its column; the utilization
# check must fail on the compact slice held to the released window and on the 1.3 slice held to the compact one;
# the reset run with 1.4's settings must fail on the 1.3 top's netlist, which reads ID 0x5350_0013.
cp-checks-faults: $(CP_FAULT_LAYOUTS)
	@cases=$(CP_CHECKS)/cases; rm -rf $$cases; mkdir -p $$cases; \
	python3 tests/cases/channel/slice_moved_up.py $(CP_TOP_DIR)/8_final.def $$cases/slice_moved_up.def || exit 1; \
	if $(call cp_channels,$$cases/slice_moved_up.def,$$cases/slice_moved_up.rpt) > $$cases/slice_moved_up.out 2>&1; then \
	  echo "channel/slice_moved_up: channel check passed"; exit 1; fi; \
	$(call expect_fault,channel/slice_moved_up,$$cases/slice_moved_up.out); \
	if $(call cp_checks_make,$(CP_TOP_DIR),$(CP_TOP_SIGNOFF),$$cases) UTILIZATION_SETTINGS=flow/spu_slice/setup.tcl \
	  utilization > $$cases/slice_in_released_window.out 2>&1; then echo "compact/slice_in_released_window: utilization passed"; exit 1; fi; \
	$(call expect_fault,compact/slice_in_released_window,$$cases/slice_in_released_window.out); \
	if $(call cp_checks_make,$(LP_TOP_DIR),$(LP_TOP_SIGNOFF),$$cases) SLICE_SIGNOFF=$(LP_SLICE_SIGNOFF) \
	  FLAT_SLICE_DEF=$(LP_SLICE_DIR)/8_final.def FLAT_SLICE_LEF=$(LP_SLICE_VIEWS)/spu_slice.lef \
	  utilization > $$cases/slice_13_in_compact_window.out 2>&1; then echo "compact/slice_13_in_compact_window: utilization passed"; exit 1; fi; \
	$(call expect_fault,compact/slice_13_in_compact_window,$$cases/slice_13_in_compact_window.out); \
	if $(call cp_xsim,$(LP_TOP_DIR),$$cases/xsim_release_13,$(CP_XSIM_PLUSARGS)) > $$cases/xsim_release_13.out 2>&1; then \
	  echo "compact/xsim_release_13: four-state reset passed"; exit 1; fi; \
	$(call expect_fault,compact/xsim_release_13,$$cases/xsim_release_13.out)
