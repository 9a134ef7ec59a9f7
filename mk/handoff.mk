# HAND-OFF VIEWS
# What chip integration takes of both levels, from the final layouts and the sign-off runs' parasitics. Every
# view is read back in a clean session, and a failed check stops the target. Session logs and scratch files
# go to the work folder, which the manifest leaves out.

HANDOFF ?= build/handoff
HANDOFF_LAYOUTS ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LEVELS := spu_slice spu_top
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

KIT_SEQ_LIBERTY := $(foreach flavour,R L SL,$(foreach corner,$(HANDOFF_CORNERS), \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_$(corner)_nldm_220123.lib))

.PHONY: handoff handoff-inputs handoff-faults

handoff_env = env HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LAYOUTS=$(HANDOFF_LAYOUTS) \
  HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_TIMING=$(HANDOFF_TIMING) HANDOFF_MODEL_LIMIT=$(HANDOFF_MODEL_LIMIT) \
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
# Each level's sign-off run must be there, and must have read the layouts, views and constraints that the
# checkout and build/ hold now
define handoff_inputs
	@for level in $(HANDOFF_LEVELS); do \
	  for file in report.json $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef); do \
	    [ -f $(HANDOFF_SIGNOFF)/$$level/$$file ] || { echo "handoff: $(HANDOFF_SIGNOFF)/$$level/$$file is missing; make signoff writes it"; exit 1; }; \
	  done; \
	  python3 -c 'import json, sys; [print(digest + "  " + path) for path, digest in json.load(open(sys.argv[1]))["inputs"].items() if path.startswith(("build/", "constraints/"))]' \
	    $(HANDOFF_SIGNOFF)/$$level/report.json | sed 's|  build/|  $(HANDOFF_LAYOUTS)/|' | sha256sum --check --quiet > /dev/null 2>&1 || { \
	    echo "handoff: the sign-off run of $$level read other layouts, views or constraints than there are now; make signoff runs it again"; exit 1; }; \
	done
endef

# LIBERTY COPIES
# The clock gates' gated-clock arc loses its condition, as in sign-off's own copies, since with it a gate whose
# enable or test enable is held at 1 passes no rising edge and its registers go untimed
define handoff_kit
	@mkdir -p $(HANDOFF_WORK)/kit
	@for file in $(KIT_SEQ_LIBERTY); do \
	  copy=$(HANDOFF_WORK)/kit/$$(basename $$file); \
	  sed -E '/timing_type : combinational_fall;/{n;s/^( *)when : "\(ENA\) \+ \(!ENA \* SE\)";$$/\1/}' $$file > $$copy; \
	  ! cmp -s $$file $$copy || { echo "handoff: $$file has no gated-clock condition to drop"; exit 1; }; \
	done
endef

# LAYOUTS, NETLISTS, PARASITICS, SCAN ORDER
# The top's GDS already holds the slices, merged by its final stage
define handoff_copies
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(HANDOFF_LAYOUTS)/$$level/8_final.gds $(HANDOFF)/$$level.gds; \
	  cp $(HANDOFF_LAYOUTS)/$$level/8_final.v $(HANDOFF)/$$level.v; \
	  cp $(HANDOFF_LAYOUTS)/$$level/scan_chains.txt $(HANDOFF)/$${level}_scan_chains.txt; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef $(HANDOFF)/$${level}_$${corner,,}.spef; \
	  done; \
	  python3 -c 'import json, sys; print(sys.argv[2] + ": sign-off " + json.load(open(sys.argv[1]))["verdict"])' \
	    $(HANDOFF_SIGNOFF)/$$level/report.json $$level >> $(HANDOFF)/checks/signoff.rpt; \
	done
endef

# PIN ORDER
# Both levels' pins as placed; the slice's must match its committed pin order exactly
define handoff_pins
	@python3 scripts/pin_list.py $(HANDOFF_LAYOUTS)/spu_slice/8_final.def --out $(HANDOFF)/spu_slice_pins.csv \
	  --order $(SLICE_PIN_ORDER) | tee $(HANDOFF)/checks/pins.rpt
	@python3 scripts/pin_list.py $(HANDOFF_LAYOUTS)/spu_top/8_final.def --out $(HANDOFF)/spu_top_pins.csv \
	  | tee -a $(HANDOFF)/checks/pins.rpt

endef

# ABSTRACTS
# The slice's is the one that the top was laid out with; the top's is written here with its supplies on the
# straps of its highest layer. Each is read back against the netlist's ports and the die.
# $(call abstract_check,LEVEL,HAND-OFF DIR,WORK DIR)
abstract_check = $(call handoff_session,abstract_check_$(1),$(handoff_env) HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) \
  HANDOFF_WORK=$(3) $(call layout,flow/handoff/abstract_check.tcl),$(3))

define handoff_abstracts
	@cp $(HANDOFF_LAYOUTS)/spu_slice/views/spu_slice.lef $(HANDOFF)/spu_slice.lef
	@$(call handoff_session,abstract_spu_top,$(handoff_env) HANDOFF_LEVEL=spu_top $(call layout,flow/handoff/abstract.tcl),$(HANDOFF_WORK))
	@$(call abstract_check,spu_slice,$(HANDOFF),$(HANDOFF_WORK))
	@$(call abstract_check,spu_top,$(HANDOFF),$(HANDOFF_WORK))
endef

# TIMING MODELS
# One corner a session, the slice first, since the top reads the slice through its model. The model's arcs
# are then held to the timer's on the netlist and the same parasitics, at the slews that the drivers give.
# $(call model_check,LEVEL,CORNER,HAND-OFF DIR,WORK DIR)
model_check = $(call handoff_session,model_check_$(1)_$(2),$(handoff_env) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_DIR=$(3) HANDOFF_WORK=$(4) $(call timer,flow/handoff/model_check.tcl),$(4))

define handoff_models
	@for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,model_$${level}_$$corner,$(handoff_env) HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner \
	      $(call layout,flow/handoff/model.tcl),$(HANDOFF_WORK)); \
	    $(call handoff_session,netlist_arcs_$${level}_$$corner,$(handoff_env) HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner \
	      $(call timer,flow/handoff/netlist_arcs.tcl),$(HANDOFF_WORK)); \
	    $(call model_check,$${level},$${corner},$(HANDOFF),$(HANDOFF_WORK)); \
	  done; \
	done
endef

# CONSTRAINTS
# Each mode's SDC as the timer holds it after reading the project's at one corner, made plain, then read alone
# with the hand-off views of that corner: setup and hold, inside and at the ports, must match the sign-off
# report. The budgets count from the register nearest the mean clock arrival, which sign-off picks at each
# corner, so each corner gets a file of its own.
# $(call constraints_check,LEVEL,MODE,CORNER,HAND-OFF DIR,WORK DIR)
constraints_check = $(call handoff_session,constraints_check_$(1)_$(2)_$(3),$(handoff_env) HANDOFF_LEVEL=$(1) \
  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(4) HANDOFF_WORK=$(5) \
  $(call timer,flow/handoff/constraints_check.tcl),$(5))

define handoff_constraints
	@for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      scenario=$${level}_$${mode}_$${corner,,}; \
	      $(call handoff_session,constraints_$$scenario,$(handoff_env) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	        HANDOFF_CORNER=$$corner $(call layout,flow/handoff/constraints.tcl),$(HANDOFF_WORK)); \
	      python3 scripts/plain_sdc.py $(HANDOFF_WORK)/$$scenario.written.sdc $(HANDOFF)/$$level.v \
	        $(HANDOFF)/$$scenario.sdc --source constraints/$${level}_$$mode.sdc --corners $$corner || exit 1; \
	      $(call constraints_check,$${level},$${mode},$${corner},$(HANDOFF),$(HANDOFF_WORK)); \
	    done; \
	  done; \
	done
endef

# MANIFEST
define handoff_manifest
	@cd $(HANDOFF) && find . -path ./work -prune -o -type f ! -name manifest.txt -print | sed 's|^\./||' | sort | \
	  while read -r file; do \
	    printf "%s  %12d  %s\n" "$$(sha256sum < $$file | cut -c1-64)" "$$(stat -c %s $$file)" "$$file"; \
	  done > manifest.txt
	@echo "handoff: $$(grep -c . $(HANDOFF)/manifest.txt) files in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"
endef

handoff-inputs:
	$(handoff_inputs)

handoff: slice-views top-gds
	$(handoff_inputs)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/checks $(HANDOFF_WORK)/logs
	$(handoff_kit)
	$(handoff_copies)
	$(handoff_pins)
	$(handoff_abstracts)
	$(handoff_models)
	$(handoff_constraints)
	$(handoff_manifest)
	@cat $(HANDOFF)/checks/*.rpt

# FAULTS
# Each case plants one fault in a copy of one hand-off file, and the check that reads that file must fail with
# the finding that its .expected file names. abstract_slice_* and abstract_top_* edit a level's abstract,
# model_* the slice's SS model and constraints_* the slice's functional SDC of SS, read at SS. A signoff_* case
# takes away the sign-off files that its .omit lists, or edits the top's report by its .sed. pins_order_moved
# moves one pin of a copy of the slice's committed pin order by its .edit.
HANDOFF_CASES = $(HANDOFF_WORK)/cases

# $(call handoff_expect,NAME,COMMAND,EXPECTED,OUT)
handoff_expect = if ( $(2) ) > $(4) 2>&1; then echo "$(1): fault not caught"; exit 1; fi; \
  grep -qF -f $(3) $(4) || { echo "$(1): wrong finding"; tail -20 $(4); exit 1; }; \
  echo "$(1): caught, $$(grep -m1 -F -f $(3) $(4))"

# A case folder links to every hand-off file and to the work files that the checks read, less the one edited
handoff_case = case=$(HANDOFF_CASES)/$$name; mkdir -p $$case/checks $$case/work/logs; \
  ln -s $(abspath $(HANDOFF))/*.* $$case/; ln -s $(abspath $(HANDOFF_WORK))/kit $$case/work/kit; \
  for file in $(HANDOFF_WORK)/*.slews $(HANDOFF_WORK)/*.arcs.sdc $(HANDOFF_WORK)/*.netlist.arcs; do \
    ln -s $(abspath $(HANDOFF_WORK))/$$(basename $$file) $$case/work/; \
  done; \
  rm $$case/$$target; sed -E -f $$edit $(HANDOFF)/$$target > $$case/$$target

handoff-faults:
	@[ -f $(HANDOFF)/manifest.txt ] || { echo "handoff-faults: no hand-off in $(HANDOFF); make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CASES); mkdir -p $(HANDOFF_CASES)
	@for edit in $$(ls tests/cases/handoff/*.sed | grep -v /signoff_); do \
	  name=$$(basename $$edit .sed); \
	  case $$name in \
	    abstract_slice_*) level=spu_slice; target=spu_slice.lef;; \
	    abstract_top_*) level=spu_top; target=spu_top.lef;; \
	    model_*) level=spu_slice; target=spu_slice_ss.lib;; \
	    constraints_*) level=spu_slice; target=spu_slice_func_ss.sdc;; \
	    *) echo "$$name: no such kind of case"; exit 1;; \
	  esac; \
	  $(handoff_case); \
	  case $$name in \
	    abstract_*) check() { $(call abstract_check,$${level},$${case},$${case}/work); };; \
	    model_*) check() { $(call model_check,$${level},SS,$${case},$${case}/work); };; \
	    constraints_*) check() { $(call constraints_check,$${level},func,SS,$${case},$${case}/work); };; \
	  esac; \
	  $(call handoff_expect,$$name,check,tests/cases/handoff/$$name.expected,$$case.out); \
	done
	@name=pins_order_moved; mkdir -p $(HANDOFF_CASES)/$$name; \
	sed -E -f tests/cases/handoff/$$name.edit $(SLICE_PIN_ORDER) > $(HANDOFF_CASES)/$$name/pin_order.csv; \
	$(call handoff_expect,$$name,python3 scripts/pin_list.py $(HANDOFF_LAYOUTS)/spu_slice/8_final.def \
	  --out $(HANDOFF_CASES)/$$name/pins.csv --order $(HANDOFF_CASES)/$$name/pin_order.csv,tests/cases/handoff/$$name.expected,$(HANDOFF_CASES)/$$name.out)
	@for expected in tests/cases/handoff/signoff_*.expected; do \
	  name=$$(basename $$expected .expected); signoff=$(HANDOFF_CASES)/$$name; \
	  for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $$signoff/$$level/parasitics; \
	    ln -s $(abspath $(HANDOFF_SIGNOFF))/$$level/report.json $$signoff/$$level/; \
	    ln -s $(abspath $(HANDOFF_SIGNOFF))/$$level/parasitics/*.spef $$signoff/$$level/parasitics/; \
	  done; \
	  if [ -f tests/cases/handoff/$$name.omit ]; then (cd $$signoff && rm $$(cat $(abspath tests/cases/handoff)/$$name.omit)); fi; \
	  if [ -f tests/cases/handoff/$$name.sed ]; then \
	    rm $$signoff/spu_top/report.json; \
	    sed -E -f tests/cases/handoff/$$name.sed $(HANDOFF_SIGNOFF)/spu_top/report.json > $$signoff/spu_top/report.json; \
	  fi; \
	  $(call handoff_expect,$$name,$(MAKE) --no-print-directory handoff-inputs HANDOFF_SIGNOFF=$$signoff,$$expected,$$signoff.log); \
	done
