# RELEASE 1.4 VIEWS
# Both compact levels, laid out afresh from the 1.4 RTL with a new outline and new pin positions, so a chip cannot
# take them in place of 1.3's. They are written and read back as 1.3's are, with the macros of the hand-off. Each
# abstract must keep 1.3's pin names, directions and uses, and its outline and pin shapes are listed against 1.3's.
# Each level's models are compared with 1.3's arc by arc at every corner with no limit on the values, and every
# difference is listed; a pin or an arc that only one of them has fails.
HANDOFF_14 ?= $(HANDOFF)/1.4
# The compact slice's constraints derate the SRAM's checks
HANDOFF_SDC_spu_slice_$(notdir $(HANDOFF_14)) := constraints/spu_slice_compact
HANDOFF_14_WORK = $(HANDOFF_14)/work
HANDOFF_CP_SLICE_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_slice_compact
HANDOFF_CP_SLICE_RUN ?= $(HANDOFF_SIGNOFF)/spu_slice_compact
HANDOFF_CP_TOP_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_top_compact
HANDOFF_CP_TOP_RUN ?= $(HANDOFF_SIGNOFF)/spu_top_compact
# Spare flops join no chain, so each level's chains are those that its base layout stitched
HANDOFF_CP_SLICE_CHAINS ?= $(HANDOFF_LAYOUTS)/spu_slice_compact_base/scan_chains.txt
HANDOFF_CP_TOP_CHAINS ?= $(HANDOFF_LAYOUTS)/spu_top_compact_base/scan_chains.txt
HANDOFF_CP_PIN_ORDER ?= $(CP_SLICE_PIN_ORDER)
HANDOFF_CP_SLICE_SPARES ?= $(HANDOFF_CP_SLICE_LAYOUT)/spares.tsv
HANDOFF_CP_TOP_SPARES ?= $(HANDOFF_CP_TOP_LAYOUT)/spares.tsv
# No change has taken a spare of 1.4 yet
HANDOFF_CP_TOP_SPARES_USED ?=

# The 1.3 views to compare with: this build's own 1.3 hand-off, which make handoff writes first, or another 1.3
# hand-off named on the command line. Either must hold the netlists of the released 1.3 layouts, whose digests
# release run 7 recorded.
HANDOFF_14_EARLIER ?= $(HANDOFF_13)
HANDOFF_14_COMPARED := $(foreach level,spu_slice spu_top,$(level).lef $(level).v $(level)_scan_chains.txt \
  $(level)_pins.csv $(foreach corner,ss tt ff,$(level)_$(corner).lib))

.PHONY: handoff-14 handoff-14-views handoff-14-faults

# EARLIER VIEWS
define handoff_14_earlier
	@[ -f $(HANDOFF_14_EARLIER)/manifest.txt ] || { echo "handoff: no 1.3 hand-off in $(HANDOFF_14_EARLIER); make handoff writes it"; exit 1; }
	@set -o pipefail; cd $(HANDOFF_14_EARLIER) && for file in $(HANDOFF_14_COMPARED); do \
	  awk -v file=$$file '$$3 == file { print $$1 "  " $$3; found = 1 } END { exit !found }' manifest.txt || { \
	    echo "handoff: $(HANDOFF_14_EARLIER)/manifest.txt lists no $$file" >&2; exit 1; }; \
	done | sha256sum --check --quiet || { echo "handoff: the 1.3 views that 1.4 is compared with differ from $(HANDOFF_14_EARLIER)/manifest.txt"; exit 1; }
	@for pair in spu_slice:$(LP_SLICE_DIR) spu_top:$(LP_TOP_DIR); do \
	  level=$${pair%%:*}; released=$$(awk -v file=$${pair#*:}/8_final.v '$$2 == file { print $$1 }' $(LP_DIGESTS)); \
	  listed=$$(awk -v file=$$level.v '$$3 == file { print $$1 }' $(HANDOFF_14_EARLIER)/manifest.txt); \
	  [ -n "$$released" ] && [ "$$released" = "$$listed" ] || { \
	    echo "handoff: $(HANDOFF_14_EARLIER)/$$level.v is not the netlist of the released 1.3 layout in $(LP_DIGESTS); name the 1.3 release's hand-off in HANDOFF_14_EARLIER"; exit 1; }; \
	done
endef

# ABSTRACT AGAINST 1.3
# The hand-off's pin-by-pin comparison runs in a folder of its own, on a link to the new abstract, and its findings
# are then sorted: a pin that only one abstract has, or another direction or use, fails; the outline and the pins'
# shapes are listed.
# $(call abstract_derivative,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR)
abstract_derivative = compare=$(5)/abstract_compare_$(1); rm -rf $$compare; mkdir -p $$compare/checks $$compare/logs; \
  ln -s $$(realpath $(4)/$(1).lef) $$compare/$(1).lef; \
  $(call handoff_env,$(1),$(2),$(3),$$compare,$$compare) HANDOFF_BASE=$(HANDOFF_14_EARLIER) \
    $(call layout,flow/handoff/abstract_compare.tcl) > $$compare/logs/compare.log 2>&1; \
  python3 scripts/abstract_derivative.py $$compare/logs/compare.log --status $$? --level $(1) \
    --report $(4)/checks/abstracts.rpt --differences $(4)/checks/abstract_$(1).txt

# LIBERTY AGAINST 1.3
# $(call liberty_against_13,LEVEL,CORNER,NEW,REPORT,DIFFERENCES)
liberty_against_13 = python3 scripts/liberty_compare.py $(3) $(HANDOFF_14_EARLIER)/$(1)_$(2).lib --report $(4) --differences $(5)

# $(call handoff_14_liberty,LEVEL)
define handoff_14_liberty
	@status=0; for corner in ss tt ff; do \
	  $(call liberty_against_13,$(1),$$corner,$(HANDOFF_14)/$(1)_$$corner.lib,$(HANDOFF_14)/checks/liberty.rpt,$(HANDOFF_14)/checks/liberty_$(1)_$$corner.txt) || status=1; \
	done; exit $$status
endef

# CHAINS
# Every chain is stitched anew for the new rows; the scan ports and each chain's clock must stay
# $(call handoff_14_chains,LEVEL)
handoff_14_chains = python3 scripts/chain_compare.py $(HANDOFF_14)/$(1)_scan_chains.txt $(HANDOFF_14_EARLIER)/$(1)_scan_chains.txt \
  --report $(HANDOFF_14)/checks/chains.rpt

# SLICE
define handoff_14_slice
	$(call handoff_copies,spu_slice,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN),$(HANDOFF_14),$(HANDOFF_CP_SLICE_CHAINS))
	@$(call handoff_14_chains,spu_slice)
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_CP_SLICE_LAYOUT)/8_final.def --out $(HANDOFF_14)/spu_slice_pins.csv \
	  --order $(HANDOFF_CP_PIN_ORDER) | tee -a $(HANDOFF_14)/checks/pins.rpt
	@cp $(HANDOFF_CP_SLICE_LAYOUT)/views/spu_slice.lef $(HANDOFF_14)/spu_slice.lef
	@$(call abstract_check,spu_slice,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK))
	@$(call abstract_derivative,spu_slice,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK))
	$(call handoff_models,spu_slice,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK))
	$(call handoff_14_liberty,spu_slice)
	$(call handoff_constraints,spu_slice,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK),signoff)
	$(call spare_map,spu_slice,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN),$(HANDOFF_CP_SLICE_SPARES),,$(HANDOFF_14),$(HANDOFF_14_WORK))
endef

# TOP
# The top reads the slice through the 1.4 models. Its pins have no committed order; the pin list gives their places.
define handoff_14_top
	$(call handoff_copies,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN),$(HANDOFF_14),$(HANDOFF_CP_TOP_CHAINS))
	@$(call handoff_14_chains,spu_top)
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_CP_TOP_LAYOUT)/8_final.def --out $(HANDOFF_14)/spu_top_pins.csv \
	  | tee -a $(HANDOFF_14)/checks/pins.rpt
	@$(call abstract_write,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK))
	@$(call abstract_check,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK))
	@$(call abstract_derivative,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK))
	$(call handoff_models,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK))
	$(call handoff_14_liberty,spu_top)
	$(call handoff_constraints,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN),$(HANDOFF_14),$(HANDOFF_14_WORK),signoff)
	$(call spare_map,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN),$(HANDOFF_CP_TOP_SPARES),$(HANDOFF_CP_TOP_SPARES_USED),$(HANDOFF_14),$(HANDOFF_14_WORK))
endef

define handoff_14
	$(handoff_14_earlier)
	@rm -rf $(HANDOFF_14)
	@mkdir -p $(HANDOFF_14)/checks $(HANDOFF_14_WORK)/logs
	@echo "1.3 views from $(HANDOFF_14_EARLIER): $(words $(HANDOFF_14_COMPARED)) files equal to their lines in its manifest, netlists those of the released 1.3 layouts" | \
	  tee $(HANDOFF_14)/checks/earlier.rpt
	$(call handoff_kit,$(HANDOFF_14_WORK))
	$(handoff_14_slice)
	$(handoff_14_top)
	$(call handoff_manifest,$(HANDOFF_14))
endef

# STAGE
# Written again only when a file that the views are made from, or the 1.3 hand-off's manifest, has changed
HANDOFF_14_READS = $(call handoff_reads,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN)) \
  $(call handoff_reads,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN)) $(HANDOFF_CP_SLICE_CHAINS) $(HANDOFF_CP_TOP_CHAINS) \
  $(HANDOFF_CP_PIN_ORDER) $(HANDOFF_CP_SLICE_SPARES) $(HANDOFF_CP_TOP_SPARES) $(HANDOFF_CP_TOP_SPARES_USED) \
  mk/handoff14.mk scripts/abstract_derivative.py $(LP_DIGESTS) $(HANDOFF_14_EARLIER)/manifest.txt

handoff-14: cp-slice-views cp-top-gds
	$(call handoff_stage,handoff_14,$(HANDOFF_14),$(HANDOFF_14_READS),,handoff-14-views)
	@cat $(HANDOFF_14)/checks/*.rpt

handoff-14-views:
	$(call handoff_inputs,spu_slice,$(HANDOFF_CP_SLICE_LAYOUT),$(HANDOFF_CP_SLICE_RUN))
	$(call handoff_inputs,spu_top,$(HANDOFF_CP_TOP_LAYOUT),$(HANDOFF_CP_TOP_RUN))
	$(handoff_14)

# FAULTS
# Each case plants one fault in a copy of a 1.4 view, and the comparison with 1.3 that reads it must fail with the
# finding that its .expected file names. An abstract_* case edits a level's abstract by its .sed; a liberty_* case
# takes a level's SS model through its .awk.
HANDOFF_14_CASES = $(HANDOFF_14_WORK)/cases
HANDOFF_14_CASE_DIR := tests/cases/handoff14

# $(call handoff_14_level,CASE NAME): the level that a case edits, by the second word of its name
handoff_14_level = case $(1) in *_slice_*) level=spu_slice; layout=$(HANDOFF_CP_SLICE_LAYOUT); run=$(HANDOFF_CP_SLICE_RUN);; \
  *_top_*) level=spu_top; layout=$(HANDOFF_CP_TOP_LAYOUT); run=$(HANDOFF_CP_TOP_RUN);; \
  *) echo "$(1): no such kind of case"; exit 1;; esac

handoff-14-faults:
	@[ -f $(HANDOFF_14)/manifest.txt ] || { echo "handoff-14-faults: no 1.4 hand-off in $(HANDOFF_14); make handoff-14 first"; exit 1; }
	@rm -rf $(HANDOFF_14_CASES); mkdir -p $(HANDOFF_14_CASES)
	@for edit in $(HANDOFF_14_CASE_DIR)/abstract_*.sed; do \
	  name=$$(basename $$edit .sed); case=$(HANDOFF_14_CASES)/$$name; mkdir -p $$case/checks; \
	  $(call handoff_14_level,$$name); \
	  sed -E -f $$edit $(HANDOFF_14)/$$level.lef > $$case/$$level.lef; \
	  ! cmp -s $(HANDOFF_14)/$$level.lef $$case/$$level.lef || { echo "$$name: the edit changes nothing"; exit 1; }; \
	  $(call handoff_expect,$$name,$(call abstract_derivative,$${level},$${layout},$${run},$${case},$${case}),$(HANDOFF_14_CASE_DIR)/$$name.expected,$$case.out); \
	done
	@for plant in $(HANDOFF_14_CASE_DIR)/liberty_*.awk; do \
	  name=$$(basename $$plant .awk); case=$(HANDOFF_14_CASES)/$$name; mkdir -p $$case; \
	  $(call handoff_14_level,$$name); \
	  awk -f $$plant $(HANDOFF_14)/$${level}_ss.lib > $$case/$${level}_ss.lib 2> $$case/plant.log || { \
	    echo "$$name: no copy planted, log in $$case/plant.log"; exit 1; }; \
	  $(call handoff_expect,$$name,$(call liberty_against_13,$${level},ss,$$case/$${level}_ss.lib,$$case/liberty.rpt,$$case/liberty.txt),$(HANDOFF_14_CASE_DIR)/$$name.expected,$$case.out); \
	done
