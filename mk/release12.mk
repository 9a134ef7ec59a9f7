# RELEASE 1.2: SPARE CELLS AND A METAL-ONLY ECO
# Spare cells go into the free sites of the released slice and of the 1.1 top; ECO 2 then changes the top in
# metal and vias alone. The 1.2 RTL, testbench and model changes are patches in eco/1.2/, applied after 1.1's
# to a copy under $(ECO2_DIR)/src.

SPARE_SLICE_DIR ?= build/spu_slice_spare
SPARE_TOP_DIR ?= build/spu_top_spare
ECO2_DIR ?= build/spu_top_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.2/*.patch))

.PHONY: eco2-sources eco2-synth

eco2-sources:
	$(call stage,sources,$(ECO2_DIR),$(ECO2_PATCHES) $(ECO_BASE),,scripts/apply_patches.sh $(ECO2_SRC) $(ECO2_PATCHES))

eco2-synth: eco2-sources
	$(call stage,synth,$(ECO2_DIR),eco/rtl.patch eco/1.2/rtl.patch $(RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl,,$(call synthesize_from,spu_top,$(ECO2_DIR)/synth,$(ECO2_SRC)/rtl))
	@grep -m1 "cells$$" $(ECO2_DIR)/synth/cells.rpt

# SPARE SLICE
# Spare clusters go into the routed 1.0 slice with every placed cell held; its views are written as 1.0's are
SPARE_COMMON := flow/spares/insert.tcl flow/spares/final.tcl flow/spares/mix.tcl flow/common/fill.tcl
SPARE_SLICE_SETUP := flow/spu_slice_spare/setup.tcl $(SLICE_SETUP) $(SPARE_COMMON)
SPARE_SLICE_ENV := env SLICE_BUILD=$(SPARE_SLICE_DIR) SPARE_SETUP=flow/spu_slice_spare/setup.tcl SPARE_BASE=$(SLICE_DIR)/8_final.odb

.PHONY: spare-slice spare-slice-views

spare-slice: slice-final
	$(call stage,1_spares,$(SPARE_SLICE_DIR),$(SPARE_SLICE_SETUP),$(SLICE_DIR)/8_final.key,$(SPARE_SLICE_ENV) $(call layout,flow/spares/insert.tcl))
	@grep -h "^spares:" $(SPARE_SLICE_DIR)/logs/1_spares.log
	$(call stage,8_final,$(SPARE_SLICE_DIR),$(SPARE_SLICE_SETUP),$(SPARE_SLICE_DIR)/1_spares.key,$(SPARE_SLICE_ENV) $(call layout,flow/spares/final.tcl))
	@grep -h "^fill:" $(SPARE_SLICE_DIR)/logs/8_final.log
	$(call stage,8_gds,$(SPARE_SLICE_DIR),scripts/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(SPARE_SLICE_DIR)/8_final.key,$(call merge_gds,$(SPARE_SLICE_DIR)/8_final.def,$(SPARE_SLICE_DIR)/8_final.gds))

spare-slice-views: spare-slice
	$(call stage,views_ss,$(SPARE_SLICE_DIR),$(SPARE_SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(SPARE_SLICE_DIR)/8_final.key,env SLICE_BUILD=$(SPARE_SLICE_DIR) VIEW_CORNER=SS $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_tt,$(SPARE_SLICE_DIR),$(SPARE_SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(SPARE_SLICE_DIR)/8_final.key,env SLICE_BUILD=$(SPARE_SLICE_DIR) VIEW_CORNER=TT $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_ff,$(SPARE_SLICE_DIR),$(SPARE_SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(SPARE_SLICE_DIR)/8_final.key,env SLICE_BUILD=$(SPARE_SLICE_DIR) VIEW_CORNER=FF $(call layout,flow/spu_slice/views.tcl))

# SPARE TOP
# Spare clusters go into the 1.1 top with every placed cell held; its slices are the spare slice, whose abstract
# is 1.0's pin for pin
SPARE_SLICE_VIEWS := $(SPARE_SLICE_DIR)/views
SPARE_SLICE_GDS := $(SPARE_SLICE_DIR)/8_final.gds
SPARE_TOP_SETUP := flow/spu_top_spare/setup.tcl $(TOP_SETUP) $(SPARE_COMMON)
SPARE_TOP_ENV := env TOP_BUILD=$(SPARE_TOP_DIR) SLICE_VIEWS=$(SPARE_SLICE_VIEWS) SPARE_SETUP=flow/spu_top_spare/setup.tcl \
  SPARE_BASE=$(ECO_DIR)/8_final.odb

# $(call merge_top_gds_with,DEF,GDS,SLICE VIEWS,SLICE GDS)
merge_top_gds_with = klayout -zz -r scripts/merge_top_gds.py -rd routed=$(1) -rd out=$(2) -rd tech=$(KLAYOUT_TECH) \
  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) $(abspath $(3)/spu_slice.lef)" \
  -rd gds="$(CELL_GDS) $(4)" -rd black_boxes="fakeram_*"

.PHONY: spare-top spare-top-gds

spare-top: eco-final spare-slice-views
	$(call stage,1_spares,$(SPARE_TOP_DIR),$(SPARE_TOP_SETUP) $(SPARE_SLICE_VIEWS)/spu_slice.lef $(SPARE_SLICE_VIEWS)/spu_slice_ss.lib,$(ECO_DIR)/8_final.key,$(SPARE_TOP_ENV) $(call layout,flow/spares/insert.tcl))
	@grep -h "^spares:" $(SPARE_TOP_DIR)/logs/1_spares.log
	$(call stage,8_final,$(SPARE_TOP_DIR),$(SPARE_TOP_SETUP),$(SPARE_TOP_DIR)/1_spares.key,$(SPARE_TOP_ENV) $(call layout,flow/spares/final.tcl))
	@grep -h "^fill:" $(SPARE_TOP_DIR)/logs/8_final.log

spare-top-gds: spare-top
	$(call stage,8_gds,$(SPARE_TOP_DIR),scripts/merge_top_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(SPARE_SLICE_GDS) $(SPARE_SLICE_VIEWS)/spu_slice.lef,$(SPARE_TOP_DIR)/8_final.key $(SPARE_SLICE_DIR)/8_gds.key,$(call merge_top_gds_with,$(SPARE_TOP_DIR)/8_final.def,$(SPARE_TOP_DIR)/8_final.gds,$(SPARE_SLICE_VIEWS),$(SPARE_SLICE_GDS)))
	@ls -l $(SPARE_TOP_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# ECO 2: METAL ONLY
# The patch's gates go onto free spares of the spare top; their inputs leave the ties for the logic and the
# touched nets are routed again. No cell is added, removed, moved or resized, and the fill stands.
ECO2_SETUP := flow/spu_top_eco2/setup.tcl flow/spu_top_eco2/patch.tcl $(TOP_SETUP)
ECO2_ENV := env TOP_BUILD=$(ECO2_DIR) SLICE_VIEWS=$(SPARE_SLICE_VIEWS) ECO_BASE=$(SPARE_TOP_DIR)

ECO2_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)

.PHONY: eco2-nets eco2-edit eco2-final eco2-gds eco2-equivalence

# Existing nets of the spare top that compute what the patch needs
eco2-nets: spare-top
	$(call stage,found_nets,$(ECO2_DIR),scripts/eco_find_nets.py flow/spu_top_eco2/functions.py,$(SPARE_TOP_DIR)/8_final.key,python3 scripts/eco_find_nets.py $(SPARE_TOP_DIR)/8_final.v flow/spu_top_eco2/functions.py $(ECO2_DIR)/found_nets.tcl --liberty $(ECO2_LIBERTY))
	@grep -h "^found: [0-9]" $(ECO2_DIR)/logs/found_nets.log

eco2-edit: eco2-nets
	$(call stage,1_edit,$(ECO2_DIR),$(ECO2_SETUP) flow/spu_top_eco2/edit.tcl,$(SPARE_TOP_DIR)/8_final.key $(ECO2_DIR)/found_nets.key,$(ECO2_ENV) $(call layout,flow/spu_top_eco2/edit.tcl))
	@grep -h "^map: [0-9]" $(ECO2_DIR)/logs/1_edit.log

eco2-final: eco2-edit
	$(call stage,8_final,$(ECO2_DIR),$(ECO2_SETUP) flow/spu_top_eco2/final.tcl,$(ECO2_DIR)/1_edit.key,$(ECO2_ENV) $(call layout,flow/spu_top_eco2/final.tcl))

eco2-gds: eco2-final spare-top-gds
	$(call stage,8_gds,$(ECO2_DIR),scripts/merge_top_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(SPARE_SLICE_GDS) $(SPARE_SLICE_VIEWS)/spu_slice.lef,$(ECO2_DIR)/8_final.key $(SPARE_SLICE_DIR)/8_gds.key,$(call merge_top_gds_with,$(ECO2_DIR)/8_final.def,$(ECO2_DIR)/8_final.gds,$(SPARE_SLICE_VIEWS),$(SPARE_SLICE_GDS)))
	@ls -l $(ECO2_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# EQUIVALENCE
# The ECO's final netlist against the 1.2 patched RTL, in functional mode
eco2-equivalence: eco2-final eco2-synth
	$(call stage,equivalence,$(ECO2_DIR),tools/equivalence.sh tools/strip_ports.py,$(ECO2_DIR)/8_final.key $(ECO2_DIR)/synth.key,$(call prove_from,spu_top,$(ECO2_DIR)/8_final.v,$(ECO2_DIR)/synth/stages,$(ECO2_DIR)/equivalence,$(ECO2_SRC)/rtl))
	@grep -ho "Verdict: [A-Z]* ([^)]*)" $(ECO2_DIR)/logs/equivalence.log

# CHECK OF THE MIX
# How many of ECO 1's netlist-update cells the top's spares would have served by function within 30 um
.PHONY: spare-coverage
spare-coverage: spare-top eco-edit
	@mkdir -p $(SPARE_TOP_DIR)/reports
	@python3 scripts/spare_coverage.py $(TOP_DIR)/8_final.def $(ECO_DIR)/1_edit.def $(SPARE_TOP_DIR)/spares.tsv \
	  --reach 30 --report $(SPARE_TOP_DIR)/reports/coverage.txt

# PICTURES
# The spare top with every spare marked, and the spine after ECO 2 with its patch nets; drawn from the DEF
.PHONY: spare-picture eco2-picture
spare-picture: spare-top
	@mkdir -p doc/images
	@python3 scripts/draw_spares.py $(SPARE_TOP_DIR)/8_final.def $(SPARE_TOP_DIR)/spares.tsv doc/images/spu_top_spare.png --scale 2

eco2-picture: eco2-final
	@mkdir -p doc/images
	@python3 scripts/draw_spares.py $(ECO2_DIR)/8_final.def $(SPARE_TOP_DIR)/spares.tsv doc/images/spu_top_eco2.png \
	  --used $(ECO2_DIR)/spares_used.tsv --nets $(ECO2_DIR)/touched_nets.txt --area 54 0 134 380 --scale 3
