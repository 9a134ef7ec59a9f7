# RELEASE 1.3: POWER RECOVERY
# Both levels start from their routed 1.2 layouts, so that a chip sees 1.2's block: the slice takes the 1.3 clock
# gates as an ECO with every port path held (see 1.3 SLICE), and the top is changed in metal alone (see 1.3 TOP).
# 1.3's own settings stand in flow/spu_slice_lp and flow/spu_top_lp. The 1.3 RTL, testbench and model changes are patches in eco/1.3/, applied after 1.1's and
# 1.2's to a copy under $(LP_SRC).

LP_DIR ?= build/spu_lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/1.3/*.patch))
LP_RTL_PATCHES := eco/rtl.patch eco/1.2/rtl.patch eco/1.3/rtl.patch
LP_BASE_DIR ?= build/spu_slice_lp_base
LP_SLICE_DIR ?= build/spu_slice_lp

.PHONY: lp-sources lp-slice-synth

lp-sources:
	$(call stage,sources,$(LP_DIR),$(LP_PATCHES) $(ECO_BASE),,scripts/apply_patches.sh $(LP_SRC) $(LP_PATCHES))

lp-slice-synth: lp-sources
	$(call stage,synth,$(LP_BASE_DIR),$(LP_RTL_PATCHES) $(SLICE_RTL_FILES) $(SLICE_CONSTRAINTS) tools/synth.tcl,,$(call synthesize_from,spu_slice,$(LP_BASE_DIR)/synth,$(LP_SRC)/rtl))
	@grep -m1 "cells$$" $(LP_BASE_DIR)/synth/cells.rpt


# 1.3 SLICE
# The 1.3 gates go into the routed 1.2 slice with spares, whose every port path is held, so that the slice's port
# timing and the block's in* arcs through it stay 1.2's (run record "Release 1.3 slice as an ECO of the 1.2 slice").
# A slice laid out again from the 1.3 RTL (slice_lp_signoff_1 to 4) signed off, but placed its input paths anew
# and moved the block's in* arcs by up to 39.3 ps. Stages: the load enables found in the 1.2 netlist, the gates
# and their buffers, a timing repair that leaves the ports' paths alone, the released final step, GDS and views.
# The 1.3 RTL is synthesized for the sign-off's reference and for the proof against 1.2's RTL.
LP_BASE_SETUP := $(SLICE_SETUP) flow/spu_slice_lp/setup.tcl
LP_ECO_GROUPS := $(foreach entry,0 1 2 3 4 5 6 7 8 9,--group entry$(entry)='u_deskew\.queue_(data|address)\[$(entry)\]\[')
LP_ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
LP_SLICE_ENV := env SLICE_BUILD=$(LP_SLICE_DIR) LP_GATES_BASE=$(SPARE_SLICE_DIR)/8_final.odb \
  LP_LOAD_ENABLES=$(LP_SLICE_DIR)/load_enables.tcl LP_GATES_CHAINS=$(SLICE_DIR)/scan_chains.txt \
  LP_GATES_SPARES=$(SPARE_SLICE_DIR)/spares.tsv

.PHONY: lp-slice lp-slice-views

lp-slice: spare-slice lp-slice-synth
	$(call stage,load_enables,$(LP_SLICE_DIR),scripts/eco_load_enables.py,$(SPARE_SLICE_DIR)/8_final.key,python3 scripts/eco_load_enables.py $(SPARE_SLICE_DIR)/8_final.v $(LP_ECO_GROUPS) --liberty $(LP_ECO_LIBERTY) --out $(LP_SLICE_DIR)/load_enables.tcl)
	$(call stage,6_gates,$(LP_SLICE_DIR),$(LP_BASE_SETUP) flow/spu_slice_lp/gates.tcl,$(LP_SLICE_DIR)/load_enables.key,$(LP_SLICE_ENV) $(call layout,flow/spu_slice_lp/gates.tcl))
	@grep -h "^gates: [0-9]\|estimated" $(LP_SLICE_DIR)/logs/6_gates.log
	$(call stage,7_eco,$(LP_SLICE_DIR),$(LP_BASE_SETUP) flow/spu_slice_lp/repair.tcl $(SLICE_CONSTRAINTS),$(LP_SLICE_DIR)/6_gates.key,$(LP_SLICE_ENV) $(call layout,flow/spu_slice_lp/repair.tcl))
	@grep -h "^repair:\|RSZ-0032" $(LP_SLICE_DIR)/logs/7_eco.log; grep "^7_eco" $(LP_SLICE_DIR)/reports/summary.txt | tail -1
	$(call stage,8_final,$(LP_SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/final.tcl,$(LP_SLICE_DIR)/7_eco.key,$(LP_SLICE_ENV) $(call layout,flow/spu_slice/final.tcl))
	$(call stage,8_gds,$(LP_SLICE_DIR),scripts/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(LP_SLICE_DIR)/8_final.key,$(call merge_gds,$(LP_SLICE_DIR)/8_final.def,$(LP_SLICE_DIR)/8_final.gds))

lp-slice-views: lp-slice
	$(call stage,views_ss,$(LP_SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(LP_SLICE_DIR)/8_final.key,env SLICE_BUILD=$(LP_SLICE_DIR) VIEW_CORNER=SS $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_tt,$(LP_SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(LP_SLICE_DIR)/8_final.key,env SLICE_BUILD=$(LP_SLICE_DIR) VIEW_CORNER=TT $(call layout,flow/spu_slice/views.tcl))
	$(call stage,views_ff,$(LP_SLICE_DIR),$(SLICE_SETUP) flow/spu_slice/views.tcl $(LAYOUT_SIGNOFF_TIMING) $(SLICE_CONSTRAINTS),$(LP_SLICE_DIR)/8_final.key,env SLICE_BUILD=$(LP_SLICE_DIR) VIEW_CORNER=FF $(call layout,flow/spu_slice/views.tcl))

# The slice's SS view against the 1.2 slice's, both written by the layout tool from its own extraction
.PHONY: lp-slice-arcs
lp-slice-arcs: lp-slice-views spare-slice-views
	@mkdir -p $(LP_SLICE_DIR)/reports
	python3 scripts/liberty_compare.py $(LP_SLICE_VIEWS)/spu_slice_ss.lib $(SPARE_SLICE_VIEWS)/spu_slice_ss.lib \
	  --report $(LP_SLICE_DIR)/reports/arcs.rpt --differences $(LP_SLICE_DIR)/reports/arcs.txt

# 1.3 TOP
# The 1.2 block's routed layout (ECO 2's), with the 1.3 slice in its eight slots and ID's bit 0 changed in metal
# alone: the top's own logic differs from 1.2's only in ID, so every cell, the clock tree and the wiring of each
# port stand, and with them the block's port timing. A top laid out again from the 1.3 RTL (top_lp_signoff_1 to 4)
# signed off, but placed and sized its port paths anew and moved the block's port arcs by up to 209 ps.
LP_TOP_DIR ?= build/spu_top_lp
LP_SLICE_VIEWS := $(LP_SLICE_DIR)/views
LP_SLICE_GDS := $(LP_SLICE_DIR)/8_final.gds
LP_TOP_VIEWS := $(LP_SLICE_VIEWS)/spu_slice.lef $(LP_SLICE_VIEWS)/spu_slice_ss.lib $(LP_SLICE_VIEWS)/spu_slice_ff.lib
LP_TOP_SETUP := flow/spu_top_lp/setup.tcl $(TOP_SETUP)
LP_TOP_ENV := env TOP_BUILD=$(LP_TOP_DIR) SLICE_VIEWS=$(LP_SLICE_VIEWS) ECO_BASE=$(ECO2_DIR)

.PHONY: lp-top-synth lp-top lp-top-gds lp-top-equivalence

# The 1.3 RTL of the top, synthesized for the sign-off's reference and the equivalence proof
lp-top-synth: lp-sources
	$(call stage,synth,$(LP_TOP_DIR),$(LP_RTL_PATCHES) $(RTL_FILES) $(TOP_CONSTRAINTS) tools/synth.tcl,,$(call synthesize_from,spu_top,$(LP_TOP_DIR)/synth,$(LP_SRC)/rtl))
	@grep -m1 "cells$$" $(LP_TOP_DIR)/synth/cells.rpt

lp-top: eco2-final lp-slice-views
	$(call stage,1_edit,$(LP_TOP_DIR),$(LP_TOP_SETUP) flow/spu_top_lp/edit.tcl $(LP_TOP_VIEWS),$(ECO2_DIR)/8_final.key $(LP_SLICE_DIR)/views_ss.key $(LP_SLICE_DIR)/views_ff.key,$(LP_TOP_ENV) $(call layout,flow/spu_top_lp/edit.tcl))
	@grep -h "^edit:" $(LP_TOP_DIR)/logs/1_edit.log
	$(call stage,8_final,$(LP_TOP_DIR),$(LP_TOP_SETUP) flow/spu_top_eco2/setup.tcl flow/spu_top_eco2/final.tcl,$(LP_TOP_DIR)/1_edit.key,$(LP_TOP_ENV) $(call layout,flow/spu_top_eco2/final.tcl))

lp-top-gds: lp-top lp-slice
	$(call stage,8_gds,$(LP_TOP_DIR),scripts/merge_top_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(LP_SLICE_GDS) $(LP_SLICE_VIEWS)/spu_slice.lef,$(LP_TOP_DIR)/8_final.key $(LP_SLICE_DIR)/8_gds.key,$(call merge_top_gds_with,$(LP_TOP_DIR)/8_final.def,$(LP_TOP_DIR)/8_final.gds,$(LP_SLICE_VIEWS),$(LP_SLICE_GDS)))
	@ls -l $(LP_TOP_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# The edited netlist against the 1.3 RTL, in functional mode
lp-top-equivalence: lp-top lp-top-synth
	$(call stage,equivalence,$(LP_TOP_DIR),tools/equivalence.sh tools/strip_ports.py,$(LP_TOP_DIR)/8_final.key $(LP_TOP_DIR)/synth.key,$(call prove_from,spu_top,$(LP_TOP_DIR)/8_final.v,$(LP_TOP_DIR)/synth/stages,$(LP_TOP_DIR)/equivalence,$(LP_SRC)/rtl))
	@grep -ho "Verdict: [A-Z]* ([^)]*)" $(LP_TOP_DIR)/logs/equivalence.log

# PLANTED FAULT
# The 1.2 block's netlist, whose ID reads 0x5350_0012, against the 1.3 RTL: the proof must find the difference at
# read data bit 0
.PHONY: lp-top-equivalence-fault
lp-top-equivalence-fault: eco2-final lp-top-synth
	@mkdir -p $(LP_TOP_DIR)/logs
	@if $(call prove_from,spu_top,$(ECO2_DIR)/8_final.v,$(LP_TOP_DIR)/synth/stages,$(LP_TOP_DIR)/equivalence_fault,$(LP_SRC)/rtl) \
	  > $(LP_TOP_DIR)/logs/equivalence_fault.log 2>&1; then echo "lp-top-equivalence-fault: the 1.2 netlist proved equal"; exit 1; fi
	@grep -q "Found difference for PO: apb_prdata\[0\] " $(LP_TOP_DIR)/logs/equivalence_fault.log || \
	  { tail -5 $(LP_TOP_DIR)/logs/equivalence_fault.log; echo "lp-top-equivalence-fault: no difference at apb_prdata[0]"; exit 1; }
	@echo "lp-top-equivalence-fault: caught, $$(grep -ho 'Found difference for PO: [^ ]*' $(LP_TOP_DIR)/logs/equivalence_fault.log)"

# RELEASED LAYOUTS
# No later change may touch a released stage: the final layout, GDS and netlist of every configuration of 1.0 to 1.2
# must be those of release run release_4, and those of 1.3 those of release run release_7. Each run's digests were
# written from its own build folder, by released-layouts-record and lp-layouts-record.
RELEASED_LAYOUTS := $(foreach dir,$(SLICE_DIR) $(TOP_DIR) $(ECO_DIR) $(SPARE_SLICE_DIR) $(SPARE_TOP_DIR) $(ECO2_DIR),\
  $(addprefix $(dir)/8_final.,def gds v))
RELEASED_DIGESTS := runs/release_4_layouts.sha256
LP_LAYOUTS := $(foreach dir,$(LP_SLICE_DIR) $(LP_TOP_DIR),$(addprefix $(dir)/8_final.,def gds v))
LP_DIGESTS := runs/release_7_layouts.sha256

.PHONY: released-layouts-record lp-layouts-record released-layouts-check released-layouts-fault

released-layouts-record:
	@{ echo "# generated by make released-layouts-record: sha256 of the final layouts of release run release_4"; \
	  sha256sum $(RELEASED_LAYOUTS); } > $(RELEASED_DIGESTS)
	@cat $(RELEASED_DIGESTS)

lp-layouts-record:
	@{ echo "# generated by make lp-layouts-record: sha256 of the final 1.3 layouts of release run release_7"; \
	  sha256sum $(LP_LAYOUTS); } > $(LP_DIGESTS)
	@cat $(LP_DIGESTS)

# $(call digests_held,DIGESTS,RUN)
digests_held = grep -v '^\#' $(1) | sha256sum --check --strict && \
  echo "released layouts: $$(grep -vc '^\#' $(1)) files equal to release run $(2)'s"

released-layouts-check:
	@status=0; \
	$(call digests_held,$(RELEASED_DIGESTS),release_4) || status=1; \
	$(call digests_held,$(LP_DIGESTS),release_7) || status=1; \
	exit $$status

# A copy of each digest file with one digest changed must fail
released-layouts-fault:
	@mkdir -p build/checks
	@for pair in $(RELEASED_DIGESTS):release_4 $(LP_DIGESTS):release_7; do \
	  digests=$${pair%%:*}; planted=build/checks/digests_planted_$${pair#*:}; \
	  grep -v '^#' $$digests | sed -E '1s/^[0-9a-f]{64}/$(shell printf '0%.0s' $$(seq 64))/' > $$planted.sha256; \
	  if sha256sum --check --strict --quiet $$planted.sha256 > $$planted.out 2>&1; then \
	    echo "released-layouts-fault: $$digests, fault not caught"; exit 1; fi; \
	  grep -m1 FAILED $$planted.out | sed "s|^|released-layouts-fault: $$digests, caught, |"; \
	done

# CLOCK GATE ENABLES
# Setup slack at every gate's enable in the 1.3 slice at SS, with the sign-off run's parasitics when that run read
# this layout; the gates that 1.3 adds must not miss
LP_NEW_GATES := u_deskew.g_ram*.u_gate.u_icg u_deskew.g_queue*.u_gate.u_icg

.PHONY: lp-gate-enables
lp-gate-enables: lp-slice
	@mkdir -p $(LP_SLICE_DIR)/reports; key=$$(sha256sum < $(LP_SLICE_DIR)/8_final.def | cut -c1-64); spef=; \
	if [ -f $(LP_SLICE_SIGNOFF)/report.json ] && grep -q $$key $(LP_SLICE_SIGNOFF)/report.json; then \
	  spef=$(LP_SLICE_SIGNOFF)/parasitics/SS.spef; fi; \
	GATE_CORNER=SS GATE_DEF=$(LP_SLICE_DIR)/8_final.def GATE_SPEF=$$spef GATE_NEW="$(LP_NEW_GATES)" \
	  GATE_REPORT=$(LP_SLICE_DIR)/reports/gate_enables.rpt $(call layout,scripts/gate_enables.tcl) \
	  > $(LP_SLICE_DIR)/logs/gate_enables.log 2>&1 || { tail -5 $(LP_SLICE_DIR)/logs/gate_enables.log; exit 1; }; \
	echo "parasitics: $${spef:-extracted here}"; grep -E "new$$|^gate enables" $(LP_SLICE_DIR)/reports/gate_enables.rpt

# PICTURES
.PHONY: lp-pictures
lp-pictures: lp-slice lp-top
	@mkdir -p doc/images
	PICTURE_DEF=$(LP_SLICE_DIR)/8_final.def PICTURE_PNG=doc/images/spu_slice_lp.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(LP_SLICE_DIR)/logs/picture.log 2>&1 || { tail -20 $(LP_SLICE_DIR)/logs/picture.log; exit 1; }
	TOP_BUILD=$(LP_TOP_DIR) SLICE_VIEWS=$(LP_SLICE_VIEWS) IMAGE_STAGE=8_final IMAGE=doc/images/spu_top_lp.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spu_top/image.tcl > $(LP_TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(LP_TOP_DIR)/logs/picture.log; exit 1; }
