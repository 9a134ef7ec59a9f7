# Arowana-SPU build: RTL checks, layout of both levels, hand-off views and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := handoff
export THREADS ?= 8

include tools/tools.mk
include tb/bench.mk
include mk/model.mk
include mk/flow.mk
include mk/flow_top.mk
-include mk/checks.mk
-include mk/scan_checks.mk
include mk/handoff.mk
include mk/eco.mk
include mk/release12.mk
include mk/release13.mk
include mk/release14.mk
include mk/lp_equivalence.mk
include mk/power.mk
-include mk/release12_checks.mk
-include mk/release13_checks.mk
-include mk/release13_gate_faults.mk
-include mk/eco2_bench.mk
-include mk/lp_bench.mk
-include mk/release14_measure.mk
-include mk/release14_checks.mk
-include mk/release14_verify.mk
-include mk/handoff14.mk

SIGNOFF_JOBS ?= 8

.PHONY: test signoff signoff-slice signoff-top signoff-eco signoff-spare-slice signoff-spare-top signoff-eco2 signoff-lp-slice \
        signoff-lp-top own-checks clean

# CI
# The checks that every landing runs; the README names this target.
test:
	bash scripts/ci_checks.sh

# SIGN-OFF
# Both levels of 1.0 from a clean checkout to GDS, the sign-off command at each level and the project's own checks,
# then the ECO of 1.1 on the 1.0 top, its sign-off and the own checks on it, then release 1.2's spare levels and
# ECO 2 with theirs, and last both levels of release 1.3 with the own checks on its top.
signoff-slice: slice-final slice-views
	signoff run signoff/spu_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice top-gds
	signoff run signoff/spu_top.toml -j $(SIGNOFF_JOBS)

own-checks: slice-clock-report slice-vt-report clock-report flat-timing drop-sum vt-share utilization scan-sim-slice scan-sim-top xsim

# Release 1.1: the ECO on the routed 1.0 top, after 1.0 is signed off
signoff-eco: signoff-top eco-gds eco-equivalence
	signoff run signoff/spu_top_eco1.toml -j $(SIGNOFF_JOBS)

# Release 1.2: spare cells in the 1.0 slice and the 1.1 top, then ECO 2 in metal on the spare top
signoff-spare-slice: signoff-slice spare-slice-views
	signoff run signoff/spu_slice_spare.toml -j $(SIGNOFF_JOBS)

signoff-spare-top: signoff-spare-slice spare-top-gds
	signoff run signoff/spu_top_spare.toml -j $(SIGNOFF_JOBS)

signoff-eco2: signoff-spare-top eco2-gds eco2-equivalence
	signoff run signoff/spu_top_eco2.toml -j $(SIGNOFF_JOBS)

# Release 1.3: the 1.3 gates in the 1.2 slice as an ECO, and the 1.2 block changed in metal with the 1.3 slice in
# its slots
signoff-lp-slice: lp-slice-views lp-equivalence-rtl
	signoff run signoff/spu_slice_lp.toml -j $(SIGNOFF_JOBS)

signoff-lp-top: signoff-lp-slice lp-top-gds lp-top-equivalence
	signoff run signoff/spu_top_lp.toml -j $(SIGNOFF_JOBS)

signoff: signoff-top own-checks signoff-eco eco-checks signoff-eco2 spare-checks eco2-checks signoff-lp-top lp-checks \
         released-layouts-check

clean:
	rm -rf build/*
