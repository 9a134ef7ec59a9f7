# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
THREADS ?= 8
SIM ?= poppy sim --build-threads 2
# the simulator's own log lines, and its error and assertion messages
SIM_LOG_NOTES ?= ^poppy:
SIM_LOG_ERRORS ?= ^ERROR\|AssertFail
RTL_DIR ?= rtl
# Settings under which the layout tool's timer agrees with the sign-off timer, for timing views, flat timing and
# the hand-off checks
export LAYOUT_SIGNOFF_TIMING ?= tools/signoff_timing.tcl
# The netlist update of a functional ECO on a routed database
export LAYOUT_ECO_NETLIST ?= tools/eco_netlist.tcl

# $(call synthesize,TOP,OUT_DIR)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(RTL_DIR)
# $(call synthesize_from,TOP,OUT_DIR,RTL_DIR)
synthesize_from = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# $(call layout,SCRIPT)
layout = $(LAYOUT_TOOL) -exit -no_init $(1)

# $(call prove,TOP,NETLIST,STAGES,WORK_DIR)
prove = tools/equivalence.sh $(1) $(2) $(3) $(4) $(RTL_DIR) $(THREADS)
# $(call prove_from,TOP,NETLIST,STAGES,WORK_DIR,RTL_DIR)
prove_from = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(THREADS)
