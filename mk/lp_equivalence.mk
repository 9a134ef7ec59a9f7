# RELEASE 1.3 AGAINST 1.2, REGISTER BY REGISTER
# The 1.3 sources are synthesized and proved against the 1.2 sources at each level, with every register paired
# by name, in functional mode. The ID read value and the SRAM clock pins are the only exceptions, made in the
# reference and listed with their reasons in each level's summary.txt.

LP_EQUIVALENCE_DIR ?= build/lp_equivalence
LP_EQUIVALENCE_THREADS ?= 4
LP_EQUIVALENCE_INPUTS = tools/equivalence_rtl.sh tools/equivalence.sh tools/strip_ports.py tools/synth.tcl \
  $(SLICE_CONSTRAINTS) $(TOP_CONSTRAINTS)
LP_EQUIVALENCE_SOURCES = $(LP_DIR)/sources.key $(ECO2_DIR)/sources.key

# $(call prove_release,LEVEL,1.3 SOURCES,WORK DIR[,EXPECTED DIFFERENCE])
prove_release = tools/equivalence_rtl.sh $(if $(4),--expect-difference '$(4)') $(1) $(ECO2_SRC)/rtl $(2) $(3) \
  $(LP_EQUIVALENCE_THREADS)

.PHONY: lp-equivalence-rtl lp-equivalence-rtl-fault

lp-equivalence-rtl: lp-sources eco2-sources
	$(call stage,spu_slice,$(LP_EQUIVALENCE_DIR),$(LP_EQUIVALENCE_INPUTS),$(LP_EQUIVALENCE_SOURCES),\
	  $(call prove_release,spu_slice,$(LP_SRC)/rtl,$(LP_EQUIVALENCE_DIR)/spu_slice))
	@cat $(LP_EQUIVALENCE_DIR)/spu_slice/summary.txt
	$(call stage,spu_top,$(LP_EQUIVALENCE_DIR),$(LP_EQUIVALENCE_INPUTS),$(LP_EQUIVALENCE_SOURCES),\
	  $(call prove_release,spu_top,$(LP_SRC)/rtl,$(LP_EQUIVALENCE_DIR)/spu_top))
	@cat $(LP_EQUIVALENCE_DIR)/spu_top/summary.txt

# PLANTED FAULT
# Queue entry 3 is gated on tail == 4 in a copy of the 1.3 sources, so it loads with entry 4 and never on its own
# turn; the proof must end with a difference at that entry's registers, under their 1.2 or 1.3 names.
LP_FAULT_RTL := $(LP_EQUIVALENCE_DIR)/fault_rtl
LP_FAULT_POINTS := u_deskew\.(g_queue\[3\]\.|queue_[a-z]+\[3\])

lp-equivalence-rtl-fault: lp-sources eco2-sources
	@rm -rf $(LP_FAULT_RTL)
	@mkdir -p $(LP_EQUIVALENCE_DIR)
	@cp -r $(LP_SRC)/rtl $(LP_FAULT_RTL)
	@sed -i "s/(tail == 4'(entry))/(tail == 4'(entry == 3 ? 4 : entry))/" $(LP_FAULT_RTL)/spu_deskew.sv
	@test "$$(diff -r $(LP_SRC)/rtl $(LP_FAULT_RTL) | grep -c '^>')" = 1 || { echo "fault: not planted"; exit 1; }
	$(call stage,fault,$(LP_EQUIVALENCE_DIR),$(LP_EQUIVALENCE_INPUTS) mk/lp_equivalence.mk,$(LP_EQUIVALENCE_SOURCES),\
	  $(call prove_release,spu_slice,$(LP_FAULT_RTL),$(LP_EQUIVALENCE_DIR)/fault,$(LP_FAULT_POINTS)))
	@cat $(LP_EQUIVALENCE_DIR)/fault/summary.txt
