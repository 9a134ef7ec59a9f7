# RELEASE 1.4: COMPACT DERIVATIVE
# Both levels are laid out afresh from the 1.4 RTL by the released scripts, with 1.4's settings read after the
# released ones (SLICE_SETTINGS, TOP_SETTINGS) from flow/spu_slice_compact and flow/spu_top_compact, then 1.2's
# spare stage. The 1.4 RTL, testbench and model changes are patches in eco/1.4/, applied after 1.3's to a copy
# under $(CP_SRC). No released stage reads a 1.4 file.

CP_DIR ?= build/spu_compact
CP_SRC := $(CP_DIR)/src
CP_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/1.4/*.patch))
# The repairs of 1.4 stand in a patch of their own, which the proof against 1.3 also applies to its reference
CP_REPAIRS := eco/1.4/repairs.patch
CP_RTL_PATCHES := $(LP_RTL_PATCHES) $(CP_REPAIRS) eco/1.4/rtl.patch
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
CP_SLICE_CONSTRAINTS := $(SLICE_CONSTRAINTS) constraints/spu_slice_compact_func.sdc constraints/spu_slice_compact_shift.sdc \
  constraints/spu_sram_checks.sdc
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
	$(call stage,4_2_place,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/place.tcl $(CP_SLICE_CONSTRAINTS),$(CP_BASE_DIR)/4_1_global.key,$(CP_BASE_ENV) PLACE_STEP=timing $(call layout,flow/spu_slice/place.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt

cp-base-cts: cp-base-place
	$(call stage,5_cts,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice_compact/cts.tcl $(CP_SLICE_CONSTRAINTS),$(CP_BASE_DIR)/4_2_place.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice_compact/cts.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt

cp-base-route: cp-base-cts
	$(call stage,6_route,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/route.tcl $(CP_SLICE_CONSTRAINTS),$(CP_BASE_DIR)/5_cts.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/route.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt
	$(call stage,7_eco,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/eco.tcl $(CP_SLICE_CONSTRAINTS),$(CP_BASE_DIR)/6_route.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/eco.tcl))
	@tail -1 $(CP_BASE_DIR)/reports/summary.txt

cp-base-final: cp-base-route
	$(call stage,8_final,$(CP_BASE_DIR),$(CP_BASE_SETUP) flow/spu_slice/final.tcl,$(CP_BASE_DIR)/7_eco.key,$(CP_BASE_ENV) $(call layout,flow/spu_slice/final.tcl))

# The spare stage of 1.2 on the compact slice, its grid centred on the compact core; views as 1.0's are written
CP_SLICE_SPARE_SETUP := flow/spu_slice_compact/spares.tcl $(SPARE_SLICE_SETUP) $(CP_SLICE_SETTINGS)
CP_SLICE_ENV := env THREADS=$(CP_THREADS) SLICE_BUILD=$(CP_SLICE_DIR) SLICE_SETTINGS=$(CP_SLICE_SETTINGS) \
  SPARE_SETUP=flow/spu_slice_compact/spares.tcl SPARE_BASE=$(CP_BASE_DIR)/8_final.odb

.PHONY: cp-slice cp-slice-views cp-ci-flow

cp-slice: cp-base-final
	$(call stage,1_spares,$(CP_SLICE_DIR),$(CP_SLICE_SPARE_SETUP),$(CP_BASE_DIR)/8_final.key,$(CP_SLICE_ENV) $(call layout,flow/spares/insert.tcl))
	@grep -h "^spares:" $(CP_SLICE_DIR)/logs/1_spares.log
	$(call stage,8_final,$(CP_SLICE_DIR),$(CP_SLICE_SPARE_SETUP),$(CP_SLICE_DIR)/1_spares.key,$(CP_SLICE_ENV) $(call layout,flow/spares/final.tcl))
	@grep -h "^fill:" $(CP_SLICE_DIR)/logs/8_final.log
	$(call stage,8_gds,$(CP_SLICE_DIR),scripts/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(CP_SLICE_DIR)/8_final.key,$(call merge_gds,$(CP_SLICE_DIR)/8_final.def,$(CP_SLICE_DIR)/8_final.gds))

cp-slice-views: cp-slice
	$(call stage,views_ss,$(CP_SLICE_DIR),$(CP_SLICE_SPARE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(CP_SLICE_CONSTRAINTS),$(CP_SLICE_DIR)/8_final.key,$(CP_SLICE_ENV) VIEW_CORNER=SS $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_tt,$(CP_SLICE_DIR),$(CP_SLICE_SPARE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(CP_SLICE_CONSTRAINTS),$(CP_SLICE_DIR)/8_final.key,$(CP_SLICE_ENV) VIEW_CORNER=TT $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_ff,$(CP_SLICE_DIR),$(CP_SLICE_SPARE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(CP_SLICE_CONSTRAINTS),$(CP_SLICE_DIR)/8_final.key,$(CP_SLICE_ENV) VIEW_CORNER=FF $(call layout,flow/spu_slice/views.tcl))

# CI: the compact slice through global placement, with its floorplan check in its own window
cp-ci-flow: cp-base-place cp-check-floorplan

# COMPACT TOP
# The released top scripts on the 1.4 netlist with the compact slice's views and 5.4 um channels, then the spare
# stage of 1.2 with its grid scaled to the compact rows
CP_TOP_SETTINGS := flow/spu_top_compact/settings.tcl
CP_SLICE_VIEWS := $(CP_SLICE_DIR)/views
CP_SLICE_GDS := $(CP_SLICE_DIR)/8_final.gds
CP_TOP_VIEWS := $(CP_SLICE_VIEWS)/spu_slice.lef $(CP_SLICE_VIEWS)/spu_slice_ss.lib $(CP_SLICE_VIEWS)/spu_slice_ff.lib
CP_TOP_SETUP := flow/spu_top/setup.tcl $(FLOW_COMMON) flow/common/checks.tcl $(CP_SLICE_PIN_ORDER) $(CP_TOP_SETTINGS)
CP_TOP_BASE_ENV := env THREADS=$(CP_THREADS) TOP_BUILD=$(CP_TOP_BASE_DIR) SLICE_VIEWS=$(CP_SLICE_VIEWS) TOP_SETTINGS=$(CP_TOP_SETTINGS)

.PHONY: cp-top-floorplan cp-top-place cp-top-cts cp-top-route cp-top-base cp-top cp-top-gds cp-top-power-sources cp-pictures

cp-top-floorplan: cp-top-synth cp-slice-views
	$(call stage,2_floorplan,$(CP_TOP_BASE_DIR),$(CP_TOP_SETUP) $(CP_TOP_VIEWS) flow/spu_top/floorplan.tcl,$(CP_TOP_BASE_DIR)/synth.key $(CP_SLICE_DIR)/views_ss.key $(CP_SLICE_DIR)/views_ff.key,$(CP_TOP_BASE_ENV) $(call layout,flow/spu_top/floorplan.tcl))
	@grep -h "^die:" $(CP_TOP_BASE_DIR)/logs/2_floorplan.log
	$(call stage,3_pdn,$(CP_TOP_BASE_DIR),$(CP_TOP_SETUP) flow/spu_top/pdn.tcl,$(CP_TOP_BASE_DIR)/2_floorplan.key,$(CP_TOP_BASE_ENV) $(call layout,flow/spu_top/pdn.tcl))
	@grep -h "^bumps:" $(CP_TOP_BASE_DIR)/logs/3_pdn.log || true

cp-top-place: cp-top-floorplan
	$(call stage,4_2_place,$(CP_TOP_BASE_DIR),$(CP_TOP_SETUP) flow/spu_top/place.tcl $(TOP_CONSTRAINTS),$(CP_TOP_BASE_DIR)/3_pdn.key,$(CP_TOP_BASE_ENV) $(call layout,flow/spu_top/place.tcl))
	@grep "^4_2_place" $(CP_TOP_BASE_DIR)/reports/summary.txt | tail -1

cp-top-cts: cp-top-place
	$(call stage,5_cts,$(CP_TOP_BASE_DIR),$(CP_TOP_SETUP) flow/spu_top/cts.tcl $(TOP_CONSTRAINTS),$(CP_TOP_BASE_DIR)/4_2_place.key,$(CP_TOP_BASE_ENV) $(call layout,flow/spu_top/cts.tcl))
	@grep "^5_cts" $(CP_TOP_BASE_DIR)/reports/summary.txt | tail -1

cp-top-route: cp-top-cts
	$(call stage,6_route,$(CP_TOP_BASE_DIR),$(CP_TOP_SETUP) flow/spu_top/route.tcl $(TOP_CONSTRAINTS),$(CP_TOP_BASE_DIR)/5_cts.key,$(CP_TOP_BASE_ENV) $(call layout,flow/spu_top/route.tcl))
	@grep "^6_route" $(CP_TOP_BASE_DIR)/reports/summary.txt | tail -1
	$(call stage,7_eco,$(CP_TOP_BASE_DIR),$(CP_TOP_SETUP) flow/spu_top/eco.tcl $(TOP_CONSTRAINTS),$(CP_TOP_BASE_DIR)/6_route.key,$(CP_TOP_BASE_ENV) $(call layout,flow/spu_top/eco.tcl))
	@grep "^7_eco" $(CP_TOP_BASE_DIR)/reports/summary.txt | tail -1

cp-top-base: cp-top-route
	$(call stage,8_final,$(CP_TOP_BASE_DIR),$(CP_TOP_SETUP) flow/spu_top/final.tcl,$(CP_TOP_BASE_DIR)/7_eco.key,$(CP_TOP_BASE_ENV) $(call layout,flow/spu_top/final.tcl))

CP_TOP_SPARE_SETUP := flow/spu_top_compact/spares.tcl $(SPARE_TOP_SETUP) $(CP_TOP_SETTINGS)
CP_TOP_ENV := env THREADS=$(CP_THREADS) TOP_BUILD=$(CP_TOP_DIR) SLICE_VIEWS=$(CP_SLICE_VIEWS) TOP_SETTINGS=$(CP_TOP_SETTINGS) \
  SPARE_SETUP=flow/spu_top_compact/spares.tcl SPARE_BASE=$(CP_TOP_BASE_DIR)/8_final.odb

cp-top: cp-top-base
	$(call stage,1_spares,$(CP_TOP_DIR),$(CP_TOP_SPARE_SETUP) $(CP_TOP_VIEWS),$(CP_TOP_BASE_DIR)/8_final.key,$(CP_TOP_ENV) $(call layout,flow/spares/insert.tcl))
	@grep -h "^spares:" $(CP_TOP_DIR)/logs/1_spares.log
	$(call stage,8_final,$(CP_TOP_DIR),$(CP_TOP_SPARE_SETUP),$(CP_TOP_DIR)/1_spares.key,$(CP_TOP_ENV) $(call layout,flow/spares/final.tcl))
	@grep -h "^fill:" $(CP_TOP_DIR)/logs/8_final.log

cp-top-gds: cp-top cp-slice
	$(call stage,8_gds,$(CP_TOP_DIR),scripts/merge_top_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(CP_SLICE_GDS) $(CP_SLICE_VIEWS)/spu_slice.lef,$(CP_TOP_DIR)/8_final.key $(CP_SLICE_DIR)/8_gds.key,$(call merge_top_gds_with,$(CP_TOP_DIR)/8_final.def,$(CP_TOP_DIR)/8_final.gds,$(CP_SLICE_VIEWS),$(CP_SLICE_GDS)))
	@ls -l $(CP_TOP_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# SIGN-OFF FEED POINTS
# The compact grid's bump footprints, written from its power-grid stage
cp-top-power-sources: cp-top-floorplan
	python3 scripts/top_power_sources.py $(CP_TOP_BASE_DIR)/power_sources.toml signoff/spu_top_compact.layout.toml --target cp-top-power-sources

# PICTURES
cp-pictures: cp-slice cp-top
	@mkdir -p doc/images
	PICTURE_DEF=$(CP_SLICE_DIR)/8_final.def PICTURE_PNG=doc/images/spu_slice_compact.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(CP_SLICE_DIR)/logs/picture.log 2>&1 || { tail -20 $(CP_SLICE_DIR)/logs/picture.log; exit 1; }
	TOP_BUILD=$(CP_TOP_DIR) SLICE_VIEWS=$(CP_SLICE_VIEWS) IMAGE_STAGE=8_final IMAGE=doc/images/spu_top_compact.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spu_top/image.tcl > $(CP_TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(CP_TOP_DIR)/logs/picture.log; exit 1; }

# SIGN-OFF OF 1.4
# The compact chain needs only RTL, so it runs beside the released chains in make signoff; its slice takes a slot
# with the other slices and its top after 1.3's top. Its layouts keep
# CP_THREADS (8 for the slice, which the top's setup caps at 4)
.PHONY: signoff-cp-slice signoff-cp-top release-checks-14 release-views-14

signoff-cp-slice: cp-slice-views cp-equivalence-rtl cp-slice-equivalence
	$(call signoff_run,spu_slice_compact,0)

signoff-cp-top: cp-top-gds cp-top-equivalence signoff-cp-slice
	$(call signoff_run,spu_top_compact,6)

release-checks-14: signoff-cp-slice signoff-cp-top
	@$(MAKE) --no-print-directory cp-checks

release-views-14: release-views-13 signoff-cp-slice signoff-cp-top
	@$(MAKE) --no-print-directory handoff-14

release-graph: release-checks-14 release-views-14
handoff: handoff-14

# QUEUE GATES AND HOLD BUFFERS
# The deskew queue flops behind a clock gate and the hold buffers of the compact slice against the 1.3 slice's
CP_COMPARE_SLICE ?= $(LP_SLICE_DIR)/8_final.def
gated_flops = GATED_DEF=$(1) $(call layout,scripts/gated_flops.tcl) > $(2) 2>&1 || { tail -3 $(2); exit 1; }; \
  grep -h "^queue flops\|^hold buffers" $(2)

.PHONY: cp-gated-flops cp-gated-flops-fault
cp-gated-flops: cp-slice
	@mkdir -p $(CP_SLICE_DIR)/reports
	@echo "compact slice:"; $(call gated_flops,$(CP_SLICE_DIR)/8_final.def,$(CP_SLICE_DIR)/reports/gated_flops.log)
	@echo "1.3 slice ($(CP_COMPARE_SLICE)):"; $(call gated_flops,$(CP_COMPARE_SLICE),$(CP_SLICE_DIR)/reports/gated_flops_13.log)

# A copy of the compact slice whose queue flops carry other names must stop the count
cp-gated-flops-fault: cp-slice
	@mkdir -p $(CP_SLICE_DIR)/reports; sed 's/u_deskew\.g_queue/u_deskew.renamed_queue/g' $(CP_SLICE_DIR)/8_final.def \
	  > $(CP_SLICE_DIR)/reports/renamed_queue.def
	@if GATED_DEF=$(CP_SLICE_DIR)/reports/renamed_queue.def $(call layout,scripts/gated_flops.tcl) \
	  > $(CP_SLICE_DIR)/reports/renamed_queue.log 2>&1; then echo "renamed queue: fault not caught"; exit 1; fi
	@grep -q "no deskew queue flop found" $(CP_SLICE_DIR)/reports/renamed_queue.log || \
	  { echo "renamed queue: wrong finding"; tail -3 $(CP_SLICE_DIR)/reports/renamed_queue.log; exit 1; }
	@echo "renamed queue: caught, no deskew queue flop found"

# EQUIVALENCE OF THE COMPACT NETLISTS
# The project's own step on each compact level's final netlist against the 1.4 RTL, in functional mode
.PHONY: cp-slice-equivalence cp-top-equivalence
cp-slice-equivalence: cp-slice cp-slice-synth
	$(call stage,equivalence,$(CP_SLICE_DIR),tools/equivalence.sh tools/strip_ports.py,$(CP_SLICE_DIR)/8_final.key $(CP_BASE_DIR)/synth.key,$(call prove_from,spu_slice,$(CP_SLICE_DIR)/8_final.v,$(CP_BASE_DIR)/synth/stages,$(CP_SLICE_DIR)/equivalence,$(CP_SRC)/rtl))
	@grep -ho "Verdict: [A-Z]* ([^)]*)" $(CP_SLICE_DIR)/logs/equivalence.log

cp-top-equivalence: cp-top cp-top-synth
	$(call stage,equivalence,$(CP_TOP_DIR),tools/equivalence.sh tools/strip_ports.py,$(CP_TOP_DIR)/8_final.key $(CP_TOP_BASE_DIR)/synth.key,$(call prove_from,spu_top,$(CP_TOP_DIR)/8_final.v,$(CP_TOP_BASE_DIR)/synth/stages,$(CP_TOP_DIR)/equivalence,$(CP_SRC)/rtl))
	@grep -ho "Verdict: [A-Z]* ([^)]*)" $(CP_TOP_DIR)/logs/equivalence.log

# POWER BY CLASS
# The compact levels' sign-off runs broken down by class and unit against 1.3's, whose breakdown comes first
.PHONY: power-breakdown-14
power-breakdown-14: power-breakdown-13
	$(call power_breakdown,build/signoff/spu_slice_compact,build/signoff/spu_slice_compact/layout/final.v,$(POWER_DIR)/spu_slice_compact.txt,$(POWER_DIR)/spu_slice_lp.json)
	$(call power_breakdown,build/signoff/spu_top_compact,build/signoff/spu_top_compact/layout/final.v,$(POWER_DIR)/spu_top_compact.txt,$(POWER_DIR)/spu_top_lp.json)

# COMPACT LAYOUTS
# The digests of the compact layouts of the development build that the 1.4 sign-off runs read, for the release
# run to compare with (make cp-layouts-record writes runs/compact_layouts.sha256; make cp-layouts-check compares)
CP_LAYOUTS := $(foreach dir,$(CP_SLICE_DIR) $(CP_TOP_DIR),$(addprefix $(dir)/8_final.,def gds v))
CP_DIGESTS := runs/compact_layouts.sha256

.PHONY: cp-layouts-record cp-layouts-check
cp-layouts-record:
	@{ echo "# generated by make cp-layouts-record: sha256 of the compact layouts read by cp_slice_signoff_4 and cp_top_signoff_3"; \
	  sha256sum $(CP_LAYOUTS); } > $(CP_DIGESTS)
	@cat $(CP_DIGESTS)

cp-layouts-check:
	@grep -v '^#' $(CP_DIGESTS) | sha256sum --check --strict
	@echo "compact layouts: $$(grep -vc '^#' $(CP_DIGESTS)) files equal to those of the development sign-off runs"
