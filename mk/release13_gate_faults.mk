# RELEASE 1.3: THE SLICE GATE STAGE'S OWN CHECKS ON PLANTED INPUTS
# Each case runs the gate stage of the 1.3 slice (flow/spu_slice_lp/gates.tcl) on the routed 1.2 slice with one
# input spoiled, in a folder of its own, and passes only if the stage stops with the finding that
# tests/cases/lp/gates_NAME.expected names:
# - low_enable: an entry's load enable given as low to load
# - unknown_net: an entry's load enable naming a net that the netlist does not have
# - chain_file: a chain order that leaves out one queue flop, which the stage renames
# - insertion_bound: a slice insertion budget of 150 ps, which no tree net's latest sink keeps, so that the
#   queue's branch finds no net (the budget is set by tests/cases/lp/gates_budget.tcl after the settings)
# and the load-enable finder (scripts/eco_load_enables.py) on the 1.2 netlist with one group spoiled, passing only
# if it stops with the finding of tests/cases/lp/finder_NAME.expected:
# - two_entries: one group over the flops of entries 3 and 4, whose D gates share no one select
# - no_match: a group that matches no register
# - counter: the deskew tail counter, whose D gates do not hold the register's own value

LP_GATE_CASES := $(LP_SLICE_DIR)/gate_cases

# $(call lp_gate_case,NAME,ENV,SCRIPT): the stage with the case's inputs, expected to stop on the planted fault
lp_gate_case = if $(LP_SLICE_ENV) SLICE_BUILD=$$cases/$(1) $(2) $(call layout,$(3)) > $$cases/$(1).out 2>&1; then \
    echo "lp/gates_$(1): the gate stage passed"; exit 1; fi; \
  $(call expect_fault,lp/gates_$(1),$$cases/$(1).out)

# $(call lp_finder_case,NAME,GROUP)
lp_finder_case = if python3 scripts/eco_load_enables.py $(SPARE_SLICE_DIR)/8_final.v --group '$(2)' --liberty $(LP_ECO_LIBERTY) \
    --out $$cases/finder_$(1).tcl > $$cases/finder_$(1).out 2>&1; then echo "lp/finder_$(1): the finder passed"; exit 1; fi; \
  $(call expect_fault,lp/finder_$(1),$$cases/finder_$(1).out)

.PHONY: lp-gates-faults

lp-gates-faults: lp-slice
	@cases=$(LP_GATE_CASES); rm -rf $$cases; mkdir -p $$cases; \
	sed -E 's/^(set load_enables\(entry3\) \{[^ ]+) 1 /\1 0 /' $(LP_SLICE_DIR)/load_enables.tcl > $$cases/low_enable.tcl; \
	sed -E 's/^(set load_enables\(entry5\) \{)[^ ]+ /\1no_such_enable /' $(LP_SLICE_DIR)/load_enables.tcl > $$cases/unknown_net.tcl; \
	for name in low_enable unknown_net; do \
	  if cmp -s $(LP_SLICE_DIR)/load_enables.tcl $$cases/$$name.tcl; then echo "lp/gates_$$name: the edit changes nothing"; exit 1; fi; \
	done; \
	awk '/queue_data\\\[4\\\]\\\[17\\\]/ && !done { done = 1; next } { print }' $(SLICE_DIR)/scan_chains.txt > $$cases/chain_file.txt; \
	if cmp -s $(SLICE_DIR)/scan_chains.txt $$cases/chain_file.txt; then echo "lp/gates_chain_file: the edit changes nothing"; exit 1; fi; \
	$(call lp_gate_case,low_enable,LP_LOAD_ENABLES=$$cases/low_enable.tcl,flow/spu_slice_lp/gates.tcl); \
	$(call lp_gate_case,unknown_net,LP_LOAD_ENABLES=$$cases/unknown_net.tcl,flow/spu_slice_lp/gates.tcl); \
	$(call lp_gate_case,chain_file,LP_GATES_CHAINS=$$cases/chain_file.txt,flow/spu_slice_lp/gates.tcl); \
	$(call lp_gate_case,insertion_bound,,tests/cases/lp/gates_budget.tcl); \
	$(call lp_finder_case,two_entries,both=u_deskew\.queue_(data|address)\[(3|4)\]\[); \
	$(call lp_finder_case,no_match,none=u_deskew\.no_such_); \
	$(call lp_finder_case,counter,tail=u_deskew\.tail\[); \
	echo "lp-gates-faults: every planted input stopped the gate stage or the load-enable finder"
