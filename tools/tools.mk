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

# $(call synthesize,TOP,OUT_DIR)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(RTL_DIR)

# $(call layout,SCRIPT)
layout = $(LAYOUT_TOOL) -exit -no_init $(1)

# $(call prove,TOP,NETLIST,STAGES,WORK_DIR)
prove = tools/equivalence.sh $(1) $(2) $(3) $(4) $(RTL_DIR) $(THREADS)
