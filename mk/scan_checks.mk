# SCAN SHIFT AND FOUR-STATE RESET SIMULATIONS
# The simulator's command comes from tools/tools.mk as SIM. Each check that expects a failure plants one fault
# in a copy of its input and must fail with the finding that its .expected file names.

SCAN_DIR := build/scan
XSIM_DIR := build/xsim
# The top's layout folder, and the targets that build both levels' layouts
CHECK_TOP_DIR ?= $(TOP_DIR)
CHECK_LAYOUTS ?= slice-final top-final
SCAN_MODELS := tb/models/fakeram_256x64.v
XSIM_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tests/xsim_tb.sv

.PHONY: scan-sim-slice scan-sim-top scan-sim-fault xsim xsim-fault xsim-netlist xsim-netlist-fault scan-checks

scan_sim = python3 scripts/scan_sim.py --simulator "$(SIM)" $(addprefix --model ,$(SCAN_MODELS))

# $(call expect_failure,NAME,COMMAND,EXPECTED,OUT)
expect_failure = if $(2) > $(4) 2>&1; then echo "$(1): fault not caught"; exit 1; fi; \
  grep -qF -f $(3) $(4) || { echo "$(1): wrong finding"; tail -20 $(4); exit 1; }; \
  echo "$(1): caught, $$(grep -m1 -F -f $(3) $(4))"

# SHIFT
scan-sim-slice: slice-final
	$(scan_sim) --netlist $(SLICE_DIR)/8_final.v --chains $(SLICE_DIR)/scan_chains.txt --work $(SCAN_DIR)/spu_slice

# Chains 0 to 31 run through a port stage, a slice chain and a second port stage
scan-sim-top: $(CHECK_LAYOUTS)
	$(scan_sim) --top-level --netlist $(CHECK_TOP_DIR)/8_final.v --netlist $(SLICE_DIR)/8_final.v \
	  --chains $(CHECK_TOP_DIR)/scan_chains.txt --slice-chains $(SLICE_DIR)/scan_chains.txt --slices 8 --port-stages 1 \
	  --work $(SCAN_DIR)/spu_top

# Cases named list_* edit a copy of the chain list, the others a copy of the netlist
scan-sim-fault: slice-final
	@cases=$(SCAN_DIR)/cases; rm -rf $$cases; \
	for edit in tests/cases/scan/*.sed; do \
	  name=$$(basename $$edit .sed); \
	  mkdir -p $$cases/$$name; \
	  cp $(SLICE_DIR)/8_final.v $(SLICE_DIR)/scan_chains.txt $$cases/$$name/; \
	  case $$name in list_*) target=$$cases/$$name/scan_chains.txt;; *) target=$$cases/$$name/8_final.v;; esac; \
	  sed -E -i -f $$edit $$target; \
	  $(call expect_failure,$$name,$(scan_sim) --netlist $$cases/$$name/8_final.v --chains $$cases/$$name/scan_chains.txt \
	    --work $$cases/$$name,tests/cases/scan/$$name.expected,$$cases/$$name.out); \
	done

# FOUR-STATE RESET
xsim: $(XSIM_SOURCES)
	@mkdir -p $(XSIM_DIR)
	@$(call run_xsim,$(XSIM_SOURCES),$(XSIM_DIR)/xsim.log)

# Each patch applies to a copy of rtl/
xsim-fault: $(XSIM_SOURCES)
	@cases=$(XSIM_DIR)/cases; rm -rf $$cases; \
	for change in tests/cases/xsim/*.patch; do \
	  name=$$(basename $$change .patch); \
	  mkdir -p $$cases/$$name; cp -r rtl $$cases/$$name/rtl; \
	  patch -s -d $$cases/$$name -p1 < $$change || { echo "$$name: patch does not apply"; exit 1; }; \
	  $(call expect_failure,$$name,$(call run_xsim,$(subst rtl/,$$cases/$$name/rtl/,$(XSIM_SOURCES)),$$cases/$$name/xsim.log),tests/cases/xsim/$$name.expected,$$cases/$$name.out); \
	done

# $(call run_xsim,SOURCES,LOG)
run_xsim = ( start=$$(date +%s); status=0; \
  $(SIM) --timescale 1ns/1ps --top xsim_tb --threads 1 $(1) > $(2) 2>&1 || status=$$?; \
  grep "^XSIM" $(2); echo "xsim: exit $$status, $$(( $$(date +%s) - start )) s, log in $(2)"; \
  [ $$status -eq 0 ] && grep -q "^XSIM PASS" $(2) && ! grep -q "^XSIM FAIL" $(2) )

# FOUR-STATE RESET ON THE NETLISTS
# The top's final netlist and the slice's, on the kit's cell models as the scan run prepares them, with the bench's
# models. XSIM_NETLIST_PLUSARGS adds the bench's checks of a later release.
XSIM_NETLIST_PLUSARGS ?=
XSIM_NETLIST_FAULTS ?=

# $(call xsim_netlist,TOP NETLIST,WORK DIR)
xsim_netlist = ( sources=$$(python3 scripts/netlist_sources.py --work $(2) --netlist $(1) --netlist $(SLICE_DIR)/8_final.v) \
  || exit 1; $(call run_xsim,$$sources $(BENCH_MODELS) tests/xsim_tb.sv $(XSIM_NETLIST_PLUSARGS),$(2)/xsim.log) )

xsim-netlist: $(CHECK_LAYOUTS)
	@$(call xsim_netlist,$(CHECK_TOP_DIR)/8_final.v,$(XSIM_DIR)/netlist)

# Each case edits a copy of the top's netlist, read as one piece so that an edit can take a net from another cell.
# The cases are named in XSIM_NETLIST_FAULTS, since each belongs to one netlist.
xsim-netlist-fault: $(CHECK_LAYOUTS)
	@test -n "$(XSIM_NETLIST_FAULTS)" || { echo "xsim-netlist-fault: no cases named for $(CHECK_TOP_DIR)"; exit 1; }
	@cases=$(XSIM_DIR)/netlist_cases; rm -rf $$cases; \
	for name in $(XSIM_NETLIST_FAULTS); do \
	  mkdir -p $$cases/$$name; \
	  sed -E -z -f tests/cases/xsim/$$name.sed $(CHECK_TOP_DIR)/8_final.v > $$cases/$$name/8_final.v; \
	  if cmp -s $(CHECK_TOP_DIR)/8_final.v $$cases/$$name/8_final.v; then echo "$$name: the edit changes nothing"; exit 1; fi; \
	  $(call expect_failure,$$name,$(call xsim_netlist,$$cases/$$name/8_final.v,$$cases/$$name),tests/cases/xsim/$$name.expected,$$cases/$$name.out); \
	done

scan-checks: scan-sim-slice scan-sim-fault xsim xsim-fault
