# ECO 1 (RELEASE 1.1): LINK ENABLE
# The RTL, testbench and model changes are patches in eco/, applied to a copy of the released sources under
# $(ECO_DIR)/src, so that rtl/, tb/ and model/ still build release 1.0. The ECO itself is a scripted stage on
# the routed 1.0 top database.

ECO_DIR ?= build/spu_top_eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(RTL_FILES) tb/spu_tb.sv $(wildcard tb/models/*.v) $(wildcard model/*.py) $(wildcard tests/cases/bench/*)

.PHONY: eco-sources eco-synth

# The copy is made again, from scratch, when a patch or a released source changes
eco-sources:
	$(call stage,sources,$(ECO_DIR),$(ECO_PATCHES) $(ECO_BASE),,scripts/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES))

eco-synth: eco-sources
	$(call stage,synth,$(ECO_DIR),$(ECO_PATCHES) $(ECO_BASE) $(TOP_CONSTRAINTS) tools/synth.tcl,$(ECO_DIR)/sources.key,$(call synthesize_from,spu_top,$(ECO_DIR)/synth,$(ECO_SRC)/rtl))
	@grep -m1 "cells$$" $(ECO_DIR)/synth/cells.rpt

ECO_SETUP := flow/spu_top_eco1/setup.tcl $(TOP_SETUP)
ECO_ENV := env TOP_BUILD=$(ECO_DIR) ECO_BASE=$(TOP_DIR)

.PHONY: eco-target eco-edit eco-repair eco-final eco-gds

# TARGET NETLIST
# The new synthesis with every 1.0 flop on its 1.0 master and chain, and the new flops stitched in
eco-target: eco-synth top-final
	$(call stage,target,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/base_flops.tcl flow/spu_top_eco1/target.tcl,$(ECO_DIR)/synth.key $(TOP_DIR)/8_final.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/base_flops.tcl) && $(ECO_ENV) $(call layout,flow/spu_top_eco1/target.tcl))
	@grep -h "^target:" $(ECO_DIR)/logs/target.log

# ECO STAGES ON THE ROUTED 1.0 DATABASE
eco-edit: eco-target
	$(call stage,1_edit,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/edit.tcl $(LAYOUT_ECO_NETLIST),$(ECO_DIR)/target.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/edit.tcl))
	@grep -h "^netlist:\|^placement:" $(ECO_DIR)/logs/1_edit.log

eco-repair: eco-edit
	$(call stage,2_repair,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/repair.tcl $(TOP_CONSTRAINTS),$(ECO_DIR)/1_edit.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/repair.tcl))
	@grep "^2_repair" $(ECO_DIR)/reports/summary.txt | tail -2

eco-final: eco-repair
	$(call stage,8_final,$(ECO_DIR),$(ECO_SETUP) flow/spu_top_eco1/final.tcl,$(ECO_DIR)/2_repair.key,$(ECO_ENV) $(call layout,flow/spu_top_eco1/final.tcl))
	@grep -h "^fill:" $(ECO_DIR)/logs/8_final.log

eco-gds: eco-final
	$(call stage,8_gds,$(ECO_DIR),scripts/merge_top_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(SLICE_GDS) $(SLICE_VIEWS)/spu_slice.lef,$(ECO_DIR)/8_final.key,$(call merge_top_gds,$(ECO_DIR)/8_final.def,$(ECO_DIR)/8_final.gds))
	@ls -l $(ECO_DIR)/8_final.gds | awk '{print "8_final.gds: " $$5 " bytes"}'

# FROZEN TABLE
# The exceptions of the sign-off's frozen check come from the edit stage's records; the file is committed
eco-frozen: eco-edit
	python3 scripts/frozen_exceptions.py --start $(TOP_DIR)/8_final.def --removed $(ECO_DIR)/removed_cells.txt \
	  --leaves $(ECO_DIR)/clock_leaves.txt --out signoff/spu_top_eco1.frozen.toml

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, in functional mode
.PHONY: eco-equivalence
eco-equivalence: eco-final
	$(call stage,equivalence,$(ECO_DIR),tools/equivalence.sh tools/strip_ports.py,$(ECO_DIR)/8_final.key,$(call prove_from,spu_top,$(ECO_DIR)/8_final.v,$(ECO_DIR)/synth/stages,$(ECO_DIR)/equivalence,$(ECO_SRC)/rtl))
	@grep -h "PASS\|FAIL\|equivalent\|proved" $(ECO_DIR)/logs/equivalence.log | tail -3
