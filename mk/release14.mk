# RELEASE 1.4: COMPACT DERIVATIVE
# Both levels are laid out afresh from the 1.4 RTL by the released scripts, with 1.4's settings read after the
# released ones (SLICE_SETTINGS, TOP_SETTINGS) from flow/spu_slice_compact and flow/spu_top_compact, then 1.2's
# spare stage. The 1.4 RTL, testbench and model changes are patches in eco/1.4/, applied after 1.3's to a copy
# under $(CP_SRC). No released stage reads a 1.4 file.

CP_DIR ?= build/spu_compact
CP_SRC := $(CP_DIR)/src
CP_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/1.4/*.patch))
CP_RTL_PATCHES := $(LP_RTL_PATCHES) eco/1.4/rtl.patch
CP_BASE_DIR ?= build/spu_slice_compact_base
CP_SLICE_DIR ?= build/spu_slice_compact
CP_TOP_BASE_DIR ?= build/spu_top_compact_base
CP_TOP_DIR ?= build/spu_top_compact
CP_THREADS ?= 8

.PHONY: cp-sources cp-slice-synth cp-top-synth

cp-sources:
	$(call stage,sources,$(CP_DIR),$(CP_PATCHES) $(ECO_BASE),,scripts/apply_patches.sh $(CP_SRC) $(CP_PATCHES))

cp-slice-synth: cp-sources
	$(call stage,synth,$(CP_BASE_DIR),$(CP_RTL_PATCHES) $(SLICE_RTL_FILES) $(SLICE_CONSTRAINTS) tools/synth.tcl,,$(call synthesize_from,spu_slice,$(CP_BASE_DIR)/synth,$(CP_SRC)/rtl))
	@grep -m1 "cells$$" $(CP_BASE_DIR)/synth/cells.rpt

cp-top-synth: cp-sources
	$(call stage,synth,$(CP_TOP_BASE_DIR),$(CP_RTL_PATCHES) $(RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl,,$(call synthesize_from,spu_top,$(CP_TOP_BASE_DIR)/synth,$(CP_SRC)/rtl))
	@grep -m1 "cells$$" $(CP_TOP_BASE_DIR)/synth/cells.rpt

# COMPACT SLICE
# The released slice scripts on the 1.4 netlist with the compact outline, pin order and placement density; the
# clock tree script is the compact slice's own, since each SRAM's clock comes from its gate in the RTL
CP_SLICE_SETTINGS := flow/spu_slice_compact/settings.tcl
CP_SLICE_PIN_ORDER := flow/spu_slice_compact/pin_order.csv
CP_BASE_SETUP := $(SLICE_SETUP) $(CP_SLICE_SETTINGS)
CP_BASE_ENV := env THREADS=$(CP_THREADS) SLICE_BUILD=$(CP_BASE_DIR) SLICE_SETTINGS=$(CP_SLICE_SETTINGS)

.PHONY: cp-pin-order cp-base-floorplan cp-base-global cp-base-place cp-base-cts cp-base-route cp-base-final

cp-pin-order:
	python3 scripts/pin_order.py flow/spu_slice_compact/pin_groups.csv --height 126.36 --keepout 4.32 --out $(CP_SLICE_PIN_ORDER)

cp-base-floorplan: cp-slice-synth
	$(call stage,2_floorplan,$(CP_BASE_DIR),$(CP_BASE_SETUP) $(CP_SLICE_PIN_ORDER) flow/spu_slice/floorplan.tcl,$(CP_BASE_DIR)/synth.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/floorplan.tcl))
	@grep -h "^core:" $(CP_BASE_DIR)/logs/2_floorplan.log
	$(call stage,3_pdn,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/pdn.tcl,$(CP_BASE_DIR)/2_floorplan.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/pdn.tcl))

cp-base-global: cp-base-floorplan
	$(call stage,4_1_global,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/place.tcl,$(CP_BASE_DIR)/3_pdn.key,$(CP_BASE_ENV) PLACE_STEP=global $(call layout,flow/spu_slice/place.tcl))

cp-base-place: cp-base-global
	$(call stage,4_2_place,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/place.tcl $(SLICE_CONSTRAINTS),$(CP_BASE_DIR)/4_1_global.key,$(CP_BASE_ENV) PLACE_STEP=timing $(call layout,flow/spu_slice/place.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt

cp-base-cts: cp-base-place
	$(call stage,5_cts,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice_compact/cts.tcl $(SLICE_CONSTRAINTS),$(CP_BASE_DIR)/4_2_place.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice_compact/cts.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt

cp-base-route: cp-base-cts
	$(call stage,6_route,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/route.tcl $(SLICE_CONSTRAINTS),$(CP_BASE_DIR)/5_cts.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/route.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt
	$(call stage,7_eco,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/eco.tcl $(SLICE_CONSTRAINTS),$(CP_BASE_DIR)/6_route.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/eco.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt

cp-base-final: cp-base-route
	$(call stage,8_final,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/final.tcl,$(CP_BASE_DIR)/7_eco.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/final.tcl))
