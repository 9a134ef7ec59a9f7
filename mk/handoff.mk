# HAND-OFF VIEWS
# What chip integration takes of both levels, from the final layouts and the sign-off runs' parasitics. Every
# view is read back in a clean session, and a failed check stops the target. Session logs and scratch files
# go to the work folder, which the manifest leaves out.

HANDOFF ?= build/handoff
HANDOFF_LAYOUTS ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_WORK = $(HANDOFF)/work
# Each level's final layout and the sign-off run that read it
HANDOFF_SLICE_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_slice
HANDOFF_SLICE_RUN ?= $(HANDOFF_SIGNOFF)/spu_slice
HANDOFF_TOP_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_top
HANDOFF_TOP_RUN ?= $(HANDOFF_SIGNOFF)/spu_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
STA ?= sta
# A model's arc may differ from the netlist's timing by 2 ps at most. Its tables interpolate between slews and
# loads, which costs up to about 1.2 ps here, and 2 ps is a quarter of the hold uncertainty.
HANDOFF_MODEL_LIMIT := 2
# The plain SDC's slack may differ from the sign-off report's by 2 ps at most. Each file is written at its own
# corner, but in the layout tool's session, which can take another register within a ps or two of the mean
# arrival as the reference than the sign-off timer takes. On the paths to and from ports that moved slack by up
# to 1.9 ps in release run 1, and 2 ps is a quarter of the hold uncertainty.
HANDOFF_SLACK_LIMIT := 2
# Settings of the layout tool under which its timer agrees with the sign-off timer; the tool include names them
HANDOFF_TIMING ?= $(LAYOUT_SIGNOFF_TIMING)

# RELEASE 1.1
# The top of the ECO database and its own sign-off run, in a folder of their own. The slice is release 1.0's,
# so its files come from the 1.0 hand-off named here, which also gives the pins that the top must keep.
HANDOFF_ECO ?= $(HANDOFF)/1.1
HANDOFF_ECO_WORK = $(HANDOFF_ECO)/work
HANDOFF_ECO_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_top_eco1
HANDOFF_ECO_RUN ?= $(HANDOFF_SIGNOFF)/spu_top_eco1
HANDOFF_BASE ?= $(HANDOFF)

# RELEASE 1.2
# Both levels with spare cells: the spare slice and the ECO 2 top on the spare top. The slice's views are held to
# 1.0's, the top's to 1.1's, and the top's GDS to the spare top's on every base layer.
HANDOFF_12 ?= $(HANDOFF)/1.2
HANDOFF_12_WORK = $(HANDOFF_12)/work
HANDOFF_SPARE_SLICE_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_slice_spare
HANDOFF_SPARE_SLICE_RUN ?= $(HANDOFF_SIGNOFF)/spu_slice_spare
HANDOFF_SPARE_TOP_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_top_spare
HANDOFF_ECO2_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_top_eco2
HANDOFF_ECO2_RUN ?= $(HANDOFF_SIGNOFF)/spu_top_eco2
HANDOFF_SPARES_USED ?= $(HANDOFF_ECO2_LAYOUT)/spares_used.tsv
HANDOFF_LAYER_NAMES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# RELEASE 1.3
# The 1.2 slice with the 1.3 gates as an ECO, and the 1.2 block changed in metal with the 1.3 slice in its slots.
# A chip takes them in place of 1.2's, so both abstracts must equal 1.2's and the block's port arcs must stay
# within 5 ps of 1.2's. The chain orders are compared with 1.2's and reported; the flops keep their places in the
# chains, under the 1.3 names in the slice.
HANDOFF_13 ?= $(HANDOFF)/1.3
HANDOFF_13_WORK = $(HANDOFF_13)/work
HANDOFF_LP_SLICE_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_slice_lp
HANDOFF_LP_SLICE_RUN ?= $(HANDOFF_SIGNOFF)/spu_slice_lp
HANDOFF_LP_TOP_LAYOUT ?= $(HANDOFF_LAYOUTS)/spu_top_lp
HANDOFF_LP_TOP_RUN ?= $(HANDOFF_SIGNOFF)/spu_top_lp
# The slice's chains are written by its gate stage, with the 1.3 names; the top's are 1.1's, as for 1.2
HANDOFF_LP_SLICE_CHAINS ?= $(HANDOFF_LAYOUTS)/spu_slice_lp/scan_chains.txt
HANDOFF_LP_TOP_CHAINS ?= $(HANDOFF_LAYOUTS)/spu_top_eco1/scan_chains.txt
HANDOFF_PORT_ARC_LIMIT := 5
# The 1.2 files that 1.3 is compared with
HANDOFF_13_EARLIER := $(foreach level,spu_slice spu_top,$(level).lef $(level)_scan_chains.txt \
  $(foreach corner,ss tt ff,$(level)_$(corner).lib)) spu_top_pins.csv

KIT_SEQ_LIBERTY := $(foreach flavour,R L SL,$(foreach corner,$(HANDOFF_CORNERS), \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_$(corner)_nldm_220123.lib))

.PHONY: handoff handoff-eco handoff-12 handoff-13 handoff-inputs handoff-faults

# A release whose level reads constraints of its own sets HANDOFF_SDC_<level>_<hand-off folder> to their prefix
# $(call handoff_sdc,LEVEL,HAND-OFF DIR)
handoff_sdc = $(or $(HANDOFF_SDC_$(1)_$(notdir $(2))),constraints/$(1))

# $(call handoff_env,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR)
handoff_env = env HANDOFF_LEVEL=$(1) HANDOFF_LAYOUT=$(2) HANDOFF_RUN=$(3) HANDOFF_DIR=$(4) HANDOFF_WORK=$(5) \
  HANDOFF_CONSTRAINTS=$(call handoff_sdc,$(1),$(4)) \
  HANDOFF_BASE=$(HANDOFF_BASE) HANDOFF_TIMING=$(HANDOFF_TIMING) HANDOFF_MODEL_LIMIT=$(HANDOFF_MODEL_LIMIT) \
  HANDOFF_SLACK_LIMIT=$(HANDOFF_SLACK_LIMIT) THREADS=$(HANDOFF_THREADS)
timer = $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(1)

# $(call handoff_session,NAME,COMMAND,WORK): one session with its log and time, which fails on an error or on any
# warning of the timer; its findings or else the log's tail are shown
handoff_session = log=$(3)/logs/$(1).log; \
  $(TIMED) -o $(3)/logs/$(1).time $(2) > $$log 2>&1 || { echo "$(1): failed, log in $$log"; \
    grep -E "^ *FAIL|^Warning|^Error|^\[ERROR" $$log || tail -8 $$log; exit 1; }; \
  ! grep -E "^(Warning|Error)" $$log || { echo "$(1): warnings, log in $$log"; exit 1; }; \
  echo "$(1): $$(cat $(3)/logs/$(1).time)"

# INPUTS
# The level's sign-off run must be there, must have read the level's final layout, and must have read the
# layouts, views and constraints that the checkout and build/ hold now
# $(call handoff_inputs,LEVEL,LAYOUT,SIGN-OFF RUN)
define handoff_inputs
	@for file in report.json $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef); do \
	  [ -f $(3)/$$file ] || { echo "handoff: $(3)/$$file is missing; make signoff writes it"; exit 1; }; \
	done
	@inputs=$$(python3 -c 'import json, sys; [print(digest + "  " + path) for path, digest in json.load(open(sys.argv[1]))["inputs"].items() if path.startswith(("build/", "constraints/"))]' \
	  $(3)/report.json | sed 's|  build/|  $(HANDOFF_LAYOUTS)/|'); \
	awk -v layout=$(2)/8_final.def '$$2 == layout { found = 1 } END { exit !found }' <<< "$$inputs" || { \
	  echo "handoff: the sign-off run in $(3) did not read $(2)/8_final.def"; exit 1; }; \
	sha256sum --check --quiet <<< "$$inputs" > /dev/null 2>&1 || { \
	  echo "handoff: the sign-off run of $(1) read other layouts, views or constraints than there are now ($(3)); make signoff runs it again"; exit 1; }
endef

# LIBERTY COPIES
# The clock gates' gated-clock arc loses its condition, as in sign-off's own copies, since with it a gate whose
# enable or test enable is held at 1 passes no rising edge and its registers go untimed
# $(call handoff_kit,WORK DIR)
define handoff_kit
	@mkdir -p $(1)/kit
	@for file in $(KIT_SEQ_LIBERTY); do \
	  copy=$(1)/kit/$$(basename $$file); \
	  sed -E '/timing_type : combinational_fall;/{n;s/^( *)when : "\(ENA\) \+ \(!ENA \* SE\)";$$/\1/}' $$file > $$copy; \
	  ! cmp -s $$file $$copy || { echo "handoff: $$file has no gated-clock condition to drop"; exit 1; }; \
	done
endef

# LAYOUTS, NETLISTS, PARASITICS, SCAN ORDER
# The top's GDS already holds the slices, merged by its final stage. The chain order comes from the layout unless
# another file is named.
# $(call handoff_copies,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR[,CHAIN ORDER])
define handoff_copies
	@cp $(2)/8_final.gds $(4)/$(1).gds
	@cp $(2)/8_final.v $(4)/$(1).v
	@cp $(or $(5),$(2)/scan_chains.txt) $(4)/$(1)_scan_chains.txt
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(3)/parasitics/$$corner.spef $(4)/$(1)_$${corner,,}.spef || exit 1; \
	done
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["name"] + ": sign-off " + report["verdict"])' \
	  $(3)/report.json >> $(4)/checks/signoff.rpt
endef

# PIN ORDER
# Both levels' pins as placed; the slice's must match its committed pin order exactly
define handoff_pins
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_SLICE_LAYOUT)/8_final.def --out $(HANDOFF)/spu_slice_pins.csv \
	  --order $(SLICE_PIN_ORDER) | tee $(HANDOFF)/checks/pins.rpt
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_TOP_LAYOUT)/8_final.def --out $(HANDOFF)/spu_top_pins.csv \
	  | tee -a $(HANDOFF)/checks/pins.rpt
endef

# ABSTRACTS
# The slice's is the one that the top was laid out with; the top's is written here with its supplies on the
# straps of its highest layer. Each is read back against the netlist's ports and the die.
# $(call abstract_write,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR)
abstract_write = $(call handoff_session,abstract_$(1),$(call handoff_env,$(1),$(2),$(3),$(4),$(5)) \
  $(call layout,flow/handoff/abstract.tcl),$(5))
# $(call abstract_check,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR)
abstract_check = $(call handoff_session,abstract_check_$(1),$(call handoff_env,$(1),$(2),$(3),$(4),$(5)) \
  $(call layout,flow/handoff/abstract_check.tcl),$(5))
# Every pin's name, direction, layer and shapes, and the size, against the abstract of the 1.0 hand-off or of
# the earlier hand-off named
# $(call abstract_compare,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR[,EARLIER HAND-OFF])
abstract_compare = $(call handoff_session,abstract_compare_$(1),$(call handoff_env,$(1),$(2),$(3),$(4),$(5)) \
  $(if $(6),HANDOFF_BASE=$(6)) $(call layout,flow/handoff/abstract_compare.tcl),$(5))

define handoff_abstracts
	@cp $(HANDOFF_SLICE_LAYOUT)/views/spu_slice.lef $(HANDOFF)/spu_slice.lef
	@$(call abstract_write,spu_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN),$(HANDOFF),$(HANDOFF_WORK))
	@$(call abstract_check,spu_slice,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_RUN),$(HANDOFF),$(HANDOFF_WORK))
	@$(call abstract_check,spu_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN),$(HANDOFF),$(HANDOFF_WORK))
endef

# TIMING MODELS
# One corner a session, the slice first, since the top reads the slice through its model. The model's arcs
# are then held to the timer's on the netlist and the same parasitics, at the slews that the drivers give.
# $(call model_check,LEVEL,CORNER,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR)
model_check = $(call handoff_session,model_check_$(1)_$(2),$(call handoff_env,$(1),$(3),$(4),$(5),$(6)) \
  HANDOFF_CORNER=$(2) $(call timer,flow/handoff/model_check.tcl),$(6))

# $(call handoff_models,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR)
define handoff_models
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,model_$(1)_$$corner,$(call handoff_env,$(1),$(2),$(3),$(4),$(5)) HANDOFF_CORNER=$$corner \
	    $(call layout,flow/handoff/model.tcl),$(5)); \
	  $(call handoff_session,netlist_arcs_$(1)_$$corner,$(call handoff_env,$(1),$(2),$(3),$(4),$(5)) HANDOFF_CORNER=$$corner \
	    $(call timer,flow/handoff/netlist_arcs.tcl),$(5)); \
	  $(call model_check,$(1),$$corner,$(2),$(3),$(4),$(5)); \
	done
endef

# CONSTRAINTS
# Each mode's SDC as the timer holds it after reading the project's at one corner, made plain, then read alone
# with the hand-off views of that corner: setup and hold, inside and at the ports, must match the sign-off
# report. The budgets count from the register nearest the mean clock arrival, which sign-off picks at each
# corner, so each corner gets a file of its own.
# $(call constraints_check,LEVEL,MODE,CORNER,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR)
constraints_check = $(call handoff_session,constraints_check_$(1)_$(2)_$(3),$(call handoff_env,$(1),$(4),$(5),$(6),$(7)) \
  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) $(call timer,flow/handoff/constraints_check.tcl),$(7))

# The register that a budget counts from is the layout tool's own pick (layout) or the sign-off run's (signoff).
# Release 1.0's files were written with the layout tool's, within 1.9 ps of sign-off's port slack, and stay so.
# On the ECO's layout the layout tool and the sign-off timer each pick another of two registers within 0.1 ps of
# the mean arrival, whose early and late arrivals differ by 4.7 ps, so release 1.1 takes the sign-off run's, and
# release 1.2 does so at both levels.
# $(call handoff_constraints,LEVEL,LAYOUT,SIGN-OFF RUN,HAND-OFF DIR,WORK DIR,REFERENCES)
define handoff_constraints
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    scenario=$(1)_$${mode}_$${corner,,}; \
	    $(call handoff_session,constraints_$$scenario,$(call handoff_env,$(1),$(2),$(3),$(4),$(5)) HANDOFF_MODE=$$mode \
	      HANDOFF_CORNER=$$corner HANDOFF_REFERENCES=$(6) $(call layout,flow/handoff/constraints.tcl),$(5)); \
	    python3 scripts/plain_sdc.py $(5)/$$scenario.written.sdc $(4)/$(1).v \
	      $(4)/$$scenario.sdc --source $(call handoff_sdc,$(1),$(4))_$$mode.sdc --corners $$corner || exit 1; \
	    $(call constraints_check,$(1),$$mode,$$corner,$(2),$(3),$(4),$(5)); \
	  done; \
	done
endef

# MANIFEST
# The files of the hand-off folder and its checks; the work folder and a later release's folder stay out
# $(call handoff_manifest,HAND-OFF DIR)
define handoff_manifest
	@cd $(1) && find . -type f ! -name manifest.txt \( ! -path './*/*' -o -path './checks/*' \) | sed 's|^\./||' | sort | \
	  while read -r file; do \
	    printf "%s  %12d  %s\n" "$$(sha256sum < $$file | cut -c1-64)" "$$(stat -c %s $$file)" "$$file"; \
	  done > manifest.txt
	@echo "handoff: $$(grep -c . $(1)/manifest.txt) files in $(1), listed in $(1)/manifest.txt"
endef

# RELEASE 1.1 VIEWS
# The slice's files are copied from the 1.0 hand-off and must match its manifest line for line. The top's views
# are made and read back as 1.0's are, and its pins are held to 1.0's abstract and pin list.
define handoff_slice_copies
	@[ -f $(HANDOFF_BASE)/manifest.txt ] || { echo "handoff: no 1.0 hand-off in $(HANDOFF_BASE); make handoff writes it"; exit 1; }
	@lines=$$(awk '$$3 ~ /^spu_slice[._][^\/]*$$/' $(HANDOFF_BASE)/manifest.txt); \
	[ -n "$$lines" ] || { echo "handoff: $(HANDOFF_BASE)/manifest.txt lists no file of the slice"; exit 1; }; \
	for file in $$(awk '{ print $$3 }' <<< "$$lines"); do cp $(HANDOFF_BASE)/$$file $(HANDOFF_ECO)/ || exit 1; done; \
	(cd $(HANDOFF_ECO) && awk '{ print $$1 "  " $$3 }' <<< "$$lines" | sha256sum --check --quiet) || { \
	  echo "handoff: the slice's files differ from $(HANDOFF_BASE)/manifest.txt"; exit 1; }; \
	echo "spu_slice: $$(grep -c . <<< "$$lines") files from $(HANDOFF_BASE), each equal to its line in that manifest" | \
	  tee $(HANDOFF_ECO)/checks/slice.rpt
endef

define handoff_eco
	@rm -rf $(HANDOFF_ECO)
	@mkdir -p $(HANDOFF_ECO)/checks $(HANDOFF_ECO_WORK)/logs
	$(handoff_slice_copies)
	$(call handoff_kit,$(HANDOFF_ECO_WORK))
	$(call handoff_copies,spu_top,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN),$(HANDOFF_ECO))
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_ECO_LAYOUT)/8_final.def --out $(HANDOFF_ECO)/spu_top_pins.csv \
	  --order $(HANDOFF_BASE)/spu_top_pins.csv | tee $(HANDOFF_ECO)/checks/pins.rpt
	@$(call abstract_write,spu_top,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN),$(HANDOFF_ECO),$(HANDOFF_ECO_WORK))
	@$(call abstract_check,spu_top,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN),$(HANDOFF_ECO),$(HANDOFF_ECO_WORK))
	@$(call abstract_compare,spu_top,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN),$(HANDOFF_ECO),$(HANDOFF_ECO_WORK))
	$(call handoff_models,spu_top,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN),$(HANDOFF_ECO),$(HANDOFF_ECO_WORK))
	$(call handoff_constraints,spu_top,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN),$(HANDOFF_ECO),$(HANDOFF_ECO_WORK),signoff)
	$(call handoff_manifest,$(HANDOFF_ECO))
endef

# RELEASE 1.2 VIEWS
# Files that a release takes over from an earlier hand-off must equal their line in its manifest
# $(call handoff_manifest_check,EARLIER HAND-OFF,FILE,HAND-OFF DIR)
handoff_manifest_check = line=$$(awk '$$3 == "$(2)"' $(1)/manifest.txt); \
  [ -n "$$line" ] || { echo "handoff: $(1)/manifest.txt lists no $(2)"; exit 1; }; \
  (cd $(3) && awk '{ print $$1 "  " $$3 }' <<< "$$line" | sha256sum --check --quiet) || { \
    echo "handoff: $(2) differs from its line in $(1)/manifest.txt"; exit 1; }

# Spare flops join no chain and ECO 2 adds no flop, so each level keeps the chain order of its earlier release. A
# layout that writes its own chain order must agree with it.
# $(call chains_kept,LEVEL,LAYOUT,EARLIER HAND-OFF)
define chains_kept
	@$(call handoff_manifest_check,$(3),$(1)_scan_chains.txt,$(HANDOFF_12))
	@if [ -f $(2)/scan_chains.txt ]; then cmp -s $(2)/scan_chains.txt $(HANDOFF_12)/$(1)_scan_chains.txt || { \
	  echo "handoff: $(2)/scan_chains.txt differs from the chain order in $(3)"; exit 1; }; fi
	@echo "$(1)_scan_chains.txt: from $(3), equal to its line in that manifest" | tee -a $(HANDOFF_12)/checks/chains.rpt
endef

# Each spare flop's clock arrival at SS and FF comes from a timer session on the level's hand-off netlist and its
# sign-off parasitics. The map is checked against the final layout and netlist, and at the top against the list
# of the spares that ECO 2 took.
# $(call spare_map,LEVEL,LAYOUT,SIGN-OFF RUN,SPARE STAGE MAP[,USED LIST[,HAND-OFF DIR,WORK DIR]]), into the 1.2
# hand-off unless another is named
define spare_map
	@for corner in SS FF; do \
	  $(call handoff_session,spare_clocks_$(1)_$$corner,$(call handoff_env,$(1),$(2),$(3),$(or $(6),$(HANDOFF_12)),$(or $(7),$(HANDOFF_12_WORK))) \
	    HANDOFF_CORNER=$$corner HANDOFF_SPARES=$(4) $(call timer,flow/handoff/spare_clocks.tcl),$(or $(7),$(HANDOFF_12_WORK))); \
	done
	@python3 scripts/spare_map.py --level $(1) --spares $(4) --def $(2)/8_final.def --netlist $(or $(6),$(HANDOFF_12))/$(1).v \
	  --clocks $(or $(7),$(HANDOFF_12_WORK))/$(1)_spare_clocks_ss.tsv $(or $(7),$(HANDOFF_12_WORK))/$(1)_spare_clocks_ff.tsv $(if $(5),--used $(5)) \
	  --out $(or $(6),$(HANDOFF_12))/$(1)_spares.tsv --report $(or $(6),$(HANDOFF_12))/checks/spares.rpt
endef

# The 1.2 top's GDS against the spare top's, layer by layer: only metal and via layers may differ
# $(call layer_compare,GDS,REPORT,WORK DIR)
layer_compare = $(call handoff_session,layers_spu_top,$(HANDOFF_PYTHON) scripts/layer_compare.py $(1) \
  $(HANDOFF_SPARE_TOP_LAYOUT)/8_final.gds --layers $(HANDOFF_LAYER_NAMES) --report $(2) --threads $(HANDOFF_THREADS),$(3))

# The slice's views, held to 1.0's. The spare flops load clock leaves, so its models are compared with 1.0's arc by
# arc rather than assumed equal.
define handoff_12_slice
	$(call handoff_copies,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN),$(HANDOFF_12),$(HANDOFF_BASE)/spu_slice_scan_chains.txt)
	$(call chains_kept,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_BASE))
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_SPARE_SLICE_LAYOUT)/8_final.def --out $(HANDOFF_12)/spu_slice_pins.csv \
	  --order $(SLICE_PIN_ORDER) | tee -a $(HANDOFF_12)/checks/pins.rpt
	@cp $(HANDOFF_SPARE_SLICE_LAYOUT)/views/spu_slice.lef $(HANDOFF_12)/spu_slice.lef
	@$(call abstract_check,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK))
	@$(call abstract_compare,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK),$(HANDOFF_BASE))
	$(call handoff_models,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK))
	@for corner in ss tt ff; do \
	  python3 scripts/liberty_compare.py $(HANDOFF_12)/spu_slice_$$corner.lib $(HANDOFF_BASE)/spu_slice_$$corner.lib \
	    --report $(HANDOFF_12)/checks/liberty.rpt || exit 1; \
	done
	$(call handoff_constraints,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK),signoff)
	$(call spare_map,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN),$(HANDOFF_SPARE_SLICE_LAYOUT)/spares.tsv)
endef

# The top's views, held to 1.1's; the top reads the slice through the 1.2 models
define handoff_12_top
	$(call handoff_copies,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN),$(HANDOFF_12),$(HANDOFF_ECO)/spu_top_scan_chains.txt)
	$(call chains_kept,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO))
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_ECO2_LAYOUT)/8_final.def --out $(HANDOFF_12)/spu_top_pins.csv \
	  --order $(HANDOFF_ECO)/spu_top_pins.csv | tee -a $(HANDOFF_12)/checks/pins.rpt
	@$(call abstract_write,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK))
	@$(call abstract_check,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK))
	@$(call abstract_compare,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK),$(HANDOFF_ECO))
	$(call handoff_models,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK))
	$(call handoff_constraints,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN),$(HANDOFF_12),$(HANDOFF_12_WORK),signoff)
	$(call spare_map,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN),$(HANDOFF_SPARE_TOP_LAYOUT)/spares.tsv,$(HANDOFF_SPARES_USED))
	@$(call layer_compare,$(HANDOFF_12)/spu_top.gds,$(HANDOFF_12)/checks/layers.rpt,$(HANDOFF_12_WORK))
endef

define handoff_12
	@[ -f $(HANDOFF_BASE)/manifest.txt ] || { echo "handoff: no 1.0 hand-off in $(HANDOFF_BASE); make handoff writes it"; exit 1; }
	@[ -f $(HANDOFF_ECO)/manifest.txt ] || { echo "handoff: no 1.1 hand-off in $(HANDOFF_ECO); make handoff writes it"; exit 1; }
	@rm -rf $(HANDOFF_12)
	@mkdir -p $(HANDOFF_12)/checks $(HANDOFF_12_WORK)/logs
	$(call handoff_kit,$(HANDOFF_12_WORK))
	$(handoff_12_slice)
	$(handoff_12_top)
	$(call handoff_manifest,$(HANDOFF_12))
endef

# RELEASE 1.3 VIEWS
# The 1.2 files that 1.3 is compared with must still equal their lines in the 1.2 manifest
define handoff_13_earlier
	@set -o pipefail; cd $(HANDOFF_12) && for file in $(HANDOFF_13_EARLIER); do \
	  awk -v file=$$file '$$3 == file { print $$1 "  " $$3; found = 1 } END { exit !found }' manifest.txt || { \
	    echo "handoff: $(HANDOFF_12)/manifest.txt lists no $$file" >&2; exit 1; }; \
	done | sha256sum --check --quiet || { echo "handoff: the 1.2 views that 1.3 is compared with differ from $(HANDOFF_12)/manifest.txt"; exit 1; }
endef

# A new layout brings a new chain order, which is listed chain by chain against 1.2's. The scan ports and each
# chain's clock must stay.
# $(call chains_compared,LEVEL)
chains_compared = python3 scripts/chain_compare.py $(HANDOFF_13)/$(1)_scan_chains.txt $(HANDOFF_12)/$(1)_scan_chains.txt \
  --report $(HANDOFF_13)/checks/chains.rpt

# Every table that differs from 1.2's is listed in a file of the checks folder; with a limit, no arc of a data
# port may move further than that
# $(call liberty_compared,LEVEL,CORNER,NEW,REPORT,DIFFERENCES[,PORT ARC LIMIT])
liberty_compared = python3 scripts/liberty_compare.py $(3) $(HANDOFF_12)/$(1)_$(2).lib --report $(4) --differences $(5) \
  $(if $(6),--port-limit $(6))

define handoff_13_slice
	$(call handoff_copies,spu_slice,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN),$(HANDOFF_13),$(HANDOFF_LP_SLICE_CHAINS))
	@$(call chains_compared,spu_slice)
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_LP_SLICE_LAYOUT)/8_final.def --out $(HANDOFF_13)/spu_slice_pins.csv \
	  --order $(SLICE_PIN_ORDER) | tee -a $(HANDOFF_13)/checks/pins.rpt
	@cp $(HANDOFF_LP_SLICE_LAYOUT)/views/spu_slice.lef $(HANDOFF_13)/spu_slice.lef
	@$(call abstract_check,spu_slice,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK))
	@$(call abstract_compare,spu_slice,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK),$(HANDOFF_12))
	$(call handoff_models,spu_slice,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK))
	@status=0; for corner in ss tt ff; do \
	  $(call liberty_compared,spu_slice,$$corner,$(HANDOFF_13)/spu_slice_$$corner.lib,$(HANDOFF_13)/checks/liberty.rpt,$(HANDOFF_13)/checks/liberty_spu_slice_$$corner.txt) || status=1; \
	done; exit $$status
	$(call handoff_constraints,spu_slice,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK),signoff)
	$(call spare_map,spu_slice,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN),$(HANDOFF_LP_SLICE_LAYOUT)/spares.tsv,,$(HANDOFF_13),$(HANDOFF_13_WORK))
endef

# The top reads the slice through the 1.3 models. Its spares are the spare top's, and those in use are ECO 2's,
# one of them with an input moved by 1.3. The models are compared with 1.2's last, at every corner.
define handoff_13_top
	$(call handoff_copies,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN),$(HANDOFF_13),$(HANDOFF_LP_TOP_CHAINS))
	@$(call chains_compared,spu_top)
	@set -o pipefail; python3 scripts/pin_list.py $(HANDOFF_LP_TOP_LAYOUT)/8_final.def --out $(HANDOFF_13)/spu_top_pins.csv \
	  --order $(HANDOFF_12)/spu_top_pins.csv | tee -a $(HANDOFF_13)/checks/pins.rpt
	@$(call abstract_write,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK))
	@$(call abstract_check,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK))
	@$(call abstract_compare,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK),$(HANDOFF_12))
	$(call handoff_models,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK))
	$(call handoff_constraints,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN),$(HANDOFF_13),$(HANDOFF_13_WORK),signoff)
	$(call spare_map,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN),$(HANDOFF_SPARE_TOP_LAYOUT)/spares.tsv,$(HANDOFF_LP_TOP_LAYOUT)/spares_used.tsv,$(HANDOFF_13),$(HANDOFF_13_WORK))
	@status=0; for corner in ss tt ff; do \
	  $(call liberty_compared,spu_top,$$corner,$(HANDOFF_13)/spu_top_$$corner.lib,$(HANDOFF_13)/checks/liberty.rpt,$(HANDOFF_13)/checks/liberty_spu_top_$$corner.txt,$(HANDOFF_PORT_ARC_LIMIT)) || status=1; \
	done; echo $$status > $(HANDOFF_13_WORK)/port_arcs.status
endef

# The port arc limit is judged after the manifest, so that a block over it still has every view written, read back
# and listed; make handoff then fails on it
define handoff_13_port_arcs
	@[ "$$(cat $(HANDOFF_13_WORK)/port_arcs.status)" = 0 ] || { \
	  echo "handoff: FAIL, the block's port arcs move from 1.2's by more than $(HANDOFF_PORT_ARC_LIMIT) ps ($(HANDOFF_13)/checks/liberty.rpt)"; exit 1; }
	@echo "handoff: the block's port arcs stay within $(HANDOFF_PORT_ARC_LIMIT) ps of 1.2's at SS, TT and FF"
endef

define handoff_13
	@[ -f $(HANDOFF_12)/manifest.txt ] || { echo "handoff: no 1.2 hand-off in $(HANDOFF_12); make handoff writes it"; exit 1; }
	$(handoff_13_earlier)
	@rm -rf $(HANDOFF_13)
	@mkdir -p $(HANDOFF_13)/checks $(HANDOFF_13_WORK)/logs
	$(call handoff_kit,$(HANDOFF_13_WORK))
	$(handoff_13_slice)
	$(handoff_13_top)
	$(call handoff_manifest,$(HANDOFF_13))
	$(handoff_13_port_arcs)
endef

handoff-inputs:
	$(call handoff_inputs,spu_slice,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_RUN))
	$(call handoff_inputs,spu_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN))

# STAGES
# A release's views are written again only when a file that they are made from has changed, when the earlier
# release's were written again, or when a file of its hand-off no longer equals its manifest line. make signoff
# writes each release's views as soon as its sign-off runs end, and make handoff then finds them current.
HANDOFF_KEYS ?= $(HANDOFF)_keys
HANDOFF_SCRIPTS = mk/handoff.mk $(wildcard flow/handoff/*.tcl) $(HANDOFF_TIMING) $(SLICE_PIN_ORDER) $(KIT_SEQ_LIBERTY) \
  $(sort $(SLICE_CONSTRAINTS) $(TOP_CONSTRAINTS)) \
  $(addprefix scripts/,pin_list.py plain_sdc.py liberty_compare.py chain_compare.py spare_map.py layer_compare.py)

# $(call handoff_reads,LAYOUT,SIGN-OFF RUN): the files of one level that its views are made from
handoff_reads = $(addprefix $(1)/8_final.,def gds v) \
  $(wildcard $(1)/scan_chains.txt $(1)/spares.tsv $(1)/spares_used.tsv $(1)/views/spu_slice.lef) \
  $(2)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(2)/parasitics/$(corner).spef)

# $(call handoff_held,HAND-OFF DIR): every file that the manifest lists is there and unchanged
handoff_held = [ -f $(1)/manifest.txt ] && \
  (cd $(1) && awk '{ print $$1 "  " $$3 }' manifest.txt | sha256sum --check --strict --quiet > /dev/null 2>&1)

# $(call handoff_stage,NAME,HAND-OFF DIR,READS,EARLIER KEY,WRITING TARGET)
# The writing make is a line of its own, and the key is written by the line after it, so that make -n writes no key
define handoff_stage
	@mkdir -p $(HANDOFF_KEYS) $(RUN_LOGS); \
	key=$$( { sha256sum $(HANDOFF_SCRIPTS) $(3) | cut -c1-64; cat $(4) 2>/dev/null; } | sha256sum | cut -c1-32 ); \
	if [ -f $(HANDOFF_KEYS)/$(1).key ] && [ "$$(cat $(HANDOFF_KEYS)/$(1).key)" = "$$key" ] && $(call handoff_held,$(2)); then \
	  echo "$(1): inputs unchanged, $$(grep -c . $(2)/manifest.txt) files in $(2) equal to their manifest lines"; \
	else \
	  rm -f $(HANDOFF_KEYS)/$(1).key; echo $$key > $(HANDOFF_KEYS)/$(1).next; date +%s > $(HANDOFF_KEYS)/$(1).start; \
	fi
	@[ -f $(HANDOFF_KEYS)/$(1).key ] || $(MAKE) --no-print-directory $(5)
	@if [ ! -f $(HANDOFF_KEYS)/$(1).key ]; then \
	  start=$$(cat $(HANDOFF_KEYS)/$(1).start); \
	  printf "%s\t%s\t%s\t%s\t%d\t\t0\n" $(2) $(1) $$(date -u -d @$$start +%H:%M:%S) $$(date -u +%H:%M:%S) \
	    $$(( $$(date +%s) - start )) >> $(RUN_LOGS)/stages.tsv; \
	  mv $(HANDOFF_KEYS)/$(1).next $(HANDOFF_KEYS)/$(1).key; \
	  echo "$(1): written in $$(( $$(date +%s) - start )) s"; \
	fi
endef

HANDOFF_10_READS = $(call handoff_reads,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_RUN)) \
  $(call handoff_reads,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN))
HANDOFF_11_READS = $(call handoff_reads,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN))
HANDOFF_12_READS = $(call handoff_reads,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN)) \
  $(call handoff_reads,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN)) $(HANDOFF_SPARE_TOP_LAYOUT)/8_final.gds \
  $(HANDOFF_SPARE_TOP_LAYOUT)/spares.tsv $(HANDOFF_SPARES_USED)
HANDOFF_13_READS = $(call handoff_reads,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN)) \
  $(call handoff_reads,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN)) $(HANDOFF_LP_SLICE_CHAINS) $(HANDOFF_LP_TOP_CHAINS) \
  $(HANDOFF_SPARE_TOP_LAYOUT)/spares.tsv

.PHONY: handoff-10 handoff-10-views handoff-eco-views handoff-12-views handoff-13-views

# Every release, each on the one before it
handoff: handoff-10 handoff-eco handoff-12 handoff-13
	@cat $(HANDOFF)/checks/*.rpt
	@cat $(HANDOFF_ECO)/checks/*.rpt
	@cat $(HANDOFF_12)/checks/*.rpt
	@cat $(HANDOFF_13)/checks/*.rpt

handoff-10: slice-views top-gds
	$(call handoff_stage,handoff_10,$(HANDOFF),$(HANDOFF_10_READS),,handoff-10-views)

handoff-eco: eco-gds handoff-10
	$(call handoff_stage,handoff_11,$(HANDOFF_ECO),$(HANDOFF_11_READS),$(HANDOFF_KEYS)/handoff_10.key,handoff-eco-views)

handoff-12: spare-slice-views spare-top-gds eco2-gds handoff-eco
	$(call handoff_stage,handoff_12,$(HANDOFF_12),$(HANDOFF_12_READS),$(HANDOFF_KEYS)/handoff_11.key,handoff-12-views)

handoff-13: lp-slice-views lp-top-gds handoff-12
	$(call handoff_stage,handoff_13,$(HANDOFF_13),$(HANDOFF_13_READS),$(HANDOFF_KEYS)/handoff_12.key,handoff-13-views)

# WRITING
# Each sign-off run is checked before anything of its release is written. The 1.0 views leave the later releases'
# folders in place, since their keys take 1.0's.
handoff-10-views:
	$(call handoff_inputs,spu_slice,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_RUN))
	$(call handoff_inputs,spu_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN))
	@mkdir -p $(HANDOFF); find $(HANDOFF) -mindepth 1 -maxdepth 1 ! -name '1.[1-9]*' -exec rm -rf {} +
	@mkdir -p $(HANDOFF)/checks $(HANDOFF_WORK)/logs
	$(call handoff_kit,$(HANDOFF_WORK))
	$(call handoff_copies,spu_slice,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_RUN),$(HANDOFF))
	$(call handoff_copies,spu_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN),$(HANDOFF))
	$(handoff_pins)
	$(handoff_abstracts)
	$(call handoff_models,spu_slice,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_RUN),$(HANDOFF),$(HANDOFF_WORK))
	$(call handoff_models,spu_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN),$(HANDOFF),$(HANDOFF_WORK))
	$(call handoff_constraints,spu_slice,$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_RUN),$(HANDOFF),$(HANDOFF_WORK),layout)
	$(call handoff_constraints,spu_top,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_RUN),$(HANDOFF),$(HANDOFF_WORK),layout)
	$(call handoff_manifest,$(HANDOFF))

handoff-eco-views:
	$(call handoff_inputs,spu_top,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_RUN))
	$(handoff_eco)

handoff-12-views:
	$(call handoff_inputs,spu_slice,$(HANDOFF_SPARE_SLICE_LAYOUT),$(HANDOFF_SPARE_SLICE_RUN))
	$(call handoff_inputs,spu_top,$(HANDOFF_ECO2_LAYOUT),$(HANDOFF_ECO2_RUN))
	$(handoff_12)

handoff-13-views:
	$(call handoff_inputs,spu_slice,$(HANDOFF_LP_SLICE_LAYOUT),$(HANDOFF_LP_SLICE_RUN))
	$(call handoff_inputs,spu_top,$(HANDOFF_LP_TOP_LAYOUT),$(HANDOFF_LP_TOP_RUN))
	$(handoff_13)

# FAULTS
# Each case plants one fault in a copy of one hand-off file, and the check that reads that file must fail with
# the finding that its .expected file names. abstract_slice_* and abstract_top_* edit a level's abstract,
# model_* the slice's SS model and constraints_* the slice's functional SDC of SS, read at SS. abstract_eco_*
# edit the 1.1 top's abstract, which is then compared with 1.0's. A signoff_* case takes away the sign-off
# files that its .omit lists, or edits the top's report by its .sed. pins_order_moved moves one pin of a copy
# of the slice's committed pin order by its .edit. A layers_* case plants one change, by its .plant, in a copy of
# the 1.2 top's GDS, which is then compared with the spare top's layer by layer. A liberty_* case moves one arc
# of a copy of the 1.3 top's SS model by its .shift, and the copy is then compared with 1.2's.
HANDOFF_CASES = $(HANDOFF_WORK)/cases

# $(call handoff_expect,NAME,COMMAND,EXPECTED,OUT)
handoff_expect = if ( $(2) ) > $(4) 2>&1; then echo "$(1): fault not caught"; exit 1; fi; \
  grep -qF -f $(3) $(4) || { echo "$(1): wrong finding"; tail -20 $(4); exit 1; }; \
  echo "$(1): caught, $$(grep -m1 -F -f $(3) $(4))"

# A case folder links to every file of its hand-off and to the work files that the checks read, less the one
# edited
handoff_case = case=$(HANDOFF_CASES)/$$name; mkdir -p $$case/checks $$case/work/logs; \
  find $$(realpath $$source) -maxdepth 1 -type f -exec ln -s {} $$case/ \; ; ln -s $$(realpath $$work)/kit $$case/work/kit; \
  for file in $$work/*.slews $$work/*.arcs.sdc $$work/*.netlist.arcs; do \
    ln -s $$(realpath $$file) $$case/work/; \
  done; \
  rm $$case/$$target; sed -E -f $$edit $$source/$$target > $$case/$$target

handoff-faults:
	@[ -f $(HANDOFF)/manifest.txt ] || { echo "handoff-faults: no hand-off in $(HANDOFF); make handoff first"; exit 1; }
	@[ -f $(HANDOFF_ECO)/manifest.txt ] || { echo "handoff-faults: no 1.1 hand-off in $(HANDOFF_ECO); make handoff first"; exit 1; }
	@[ -f $(HANDOFF_12)/manifest.txt ] || { echo "handoff-faults: no 1.2 hand-off in $(HANDOFF_12); make handoff first"; exit 1; }
	@[ -f $(HANDOFF_13)/manifest.txt ] || { echo "handoff-faults: no 1.3 hand-off in $(HANDOFF_13); make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CASES); mkdir -p $(HANDOFF_CASES)
	@for edit in $$(ls tests/cases/handoff/*.sed | grep -v /signoff_); do \
	  name=$$(basename $$edit .sed); \
	  source=$(HANDOFF); work=$(HANDOFF_WORK); \
	  layout=$(HANDOFF_SLICE_LAYOUT); run=$(HANDOFF_SLICE_RUN); \
	  case $$name in \
	    abstract_slice_*) level=spu_slice; target=spu_slice.lef;; \
	    abstract_top_*) level=spu_top; target=spu_top.lef; layout=$(HANDOFF_TOP_LAYOUT); run=$(HANDOFF_TOP_RUN);; \
	    abstract_eco_*) level=spu_top; target=spu_top.lef; layout=$(HANDOFF_ECO_LAYOUT); run=$(HANDOFF_ECO_RUN); \
	      source=$(HANDOFF_ECO); work=$(HANDOFF_ECO_WORK);; \
	    model_*) level=spu_slice; target=spu_slice_ss.lib;; \
	    constraints_*) level=spu_slice; target=spu_slice_func_ss.sdc;; \
	    *) echo "$$name: no such kind of case"; exit 1;; \
	  esac; \
	  $(handoff_case); \
	  case $$name in \
	    abstract_eco_*) check() { $(call abstract_compare,$${level},$${layout},$${run},$${case},$${case}/work); };; \
	    abstract_*) check() { $(call abstract_check,$${level},$${layout},$${run},$${case},$${case}/work); };; \
	    model_*) check() { $(call model_check,$${level},SS,$${layout},$${run},$${case},$${case}/work); };; \
	    constraints_*) check() { $(call constraints_check,$${level},func,SS,$${layout},$${run},$${case},$${case}/work); };; \
	  esac; \
	  $(call handoff_expect,$$name,check,tests/cases/handoff/$$name.expected,$$case.out); \
	done
	@name=pins_order_moved; mkdir -p $(HANDOFF_CASES)/$$name; \
	sed -E -f tests/cases/handoff/$$name.edit $(SLICE_PIN_ORDER) > $(HANDOFF_CASES)/$$name/pin_order.csv; \
	$(call handoff_expect,$$name,python3 scripts/pin_list.py $(HANDOFF_SLICE_LAYOUT)/8_final.def \
	  --out $(HANDOFF_CASES)/$$name/pins.csv --order $(HANDOFF_CASES)/$$name/pin_order.csv,tests/cases/handoff/$$name.expected,$(HANDOFF_CASES)/$$name.out)
	@for expected in tests/cases/handoff/signoff_*.expected; do \
	  name=$$(basename $$expected .expected); signoff=$(HANDOFF_CASES)/$$name; \
	  for pair in spu_slice:$(HANDOFF_SLICE_RUN) spu_top:$(HANDOFF_TOP_RUN); do \
	    level=$${pair%%:*}; run=$${pair#*:}; \
	    mkdir -p $$signoff/$$level/parasitics; \
	    ln -s $$(realpath $$run)/report.json $$signoff/$$level/; \
	    ln -s $$(realpath $$run)/parasitics/*.spef $$signoff/$$level/parasitics/; \
	  done; \
	  if [ -f tests/cases/handoff/$$name.omit ]; then (cd $$signoff && rm $$(cat $(abspath tests/cases/handoff)/$$name.omit)); fi; \
	  if [ -f tests/cases/handoff/$$name.sed ]; then \
	    rm $$signoff/spu_top/report.json; \
	    sed -E -f tests/cases/handoff/$$name.sed $(HANDOFF_TOP_RUN)/report.json > $$signoff/spu_top/report.json; \
	  fi; \
	  $(call handoff_expect,$$name,$(MAKE) --no-print-directory handoff-inputs HANDOFF_SLICE_RUN=$$signoff/spu_slice \
	    HANDOFF_TOP_RUN=$$signoff/spu_top,$$expected,$$signoff.log); \
	done
	@for change in tests/cases/handoff/layers_*.plant; do \
	  name=$$(basename $$change .plant); case=$(HANDOFF_CASES)/$$name; mkdir -p $$case/logs; \
	  $(HANDOFF_PYTHON) scripts/plant_gds.py $(HANDOFF_12)/spu_top.gds $$case/spu_top.gds $$change > $$case/plant.log 2>&1 || { \
	    echo "$$name: no copy planted, log in $$case/plant.log"; exit 1; }; \
	  $(call handoff_expect,$$name,$(call layer_compare,$$case/spu_top.gds,$$case/layers.rpt,$$case),tests/cases/handoff/$$name.expected,$$case.out); \
	done
	@for change in tests/cases/handoff/liberty_*.shift; do \
	  name=$$(basename $$change .shift); case=$(HANDOFF_CASES)/$$name; mkdir -p $$case; \
	  python3 scripts/plant_liberty.py $(HANDOFF_13)/spu_top_ss.lib $$case/spu_top_ss.lib $$change > $$case/plant.log 2>&1 || { \
	    echo "$$name: no copy planted, log in $$case/plant.log"; exit 1; }; \
	  $(call handoff_expect,$$name,$(call liberty_compared,spu_top,ss,$$case/spu_top_ss.lib,$$case/liberty.rpt,$$case/liberty.txt,$(HANDOFF_PORT_ARC_LIMIT)),tests/cases/handoff/$$name.expected,$$case.out); \
	done
