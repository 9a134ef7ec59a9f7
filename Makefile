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

.PHONY: test signoff release-graph signoff-slice signoff-top signoff-eco signoff-spare-slice signoff-spare-top signoff-eco2 \
        signoff-lp-slice signoff-lp-top own-checks release-checks-10 release-checks-11 release-checks-12-spare \
        release-checks-12 release-checks-13 release-views-10 release-views-11 release-views-12 release-views-13 \
        release-times clean

# CI
# The checks that every landing runs; the README names this target.
test:
	bash scripts/ci_checks.sh

# SIGN-OFF
# make signoff rebuilds every configuration from a clean checkout, signs each off and runs the own checks of each
# top. Its graph runs in a make of its own with RELEASE_JOBS jobs, so that the releases' chains go side by side.
# A layout waits only for the layouts and views that it reads, a slice's sign-off for its own layout, and a top's
# for its own layout and its slice's sign-off, whose report the levels check reads. The layouts keep their own
# thread counts. At most SIGNOFF_SLOTS sign-off runs go at once, each with SIGNOFF_JOBS jobs. A top's run holds up to
# 9.5 GB in its main process and two runs of 8 jobs side by side took the machine to 33 GB of its 48, so a third
# run would leave too little for the layouts, the checks and other work (run record "Release run 8").
SIGNOFF_JOBS ?= 8
SIGNOFF_SLOTS ?= 2
RELEASE_JOBS ?= 8

# $(call signoff_run,NAME,ORDER): waits for a slot, and adds start, end and peak memory to $(RUN_LOGS)/signoff.tsv.
# Waiting runs take the slots by ORDER, then as they came: the slices first, since each holds up its tops' runs, then
# the tops in the order of the releases, whose hand-off views are written one on the other.
define signoff_run
	@mkdir -p $(RUN_LOGS)
	@echo "$(1): sign-off queued at $$(date -u +%H:%M:%S), log in $(RUN_LOGS)/$(1).log"
	@scripts/signoff_slot.sh $(1) $(RUN_LOGS) $(SIGNOFF_SLOTS) $(2) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) \
	  > $(RUN_LOGS)/$(1).log 2>&1; status=$$?; grep -h "^$(1): \|^SIGNOFF" $(RUN_LOGS)/$(1).log; exit $$status
endef

# Release 1.0
signoff-slice: slice-final slice-views
	$(call signoff_run,spu_slice,0)

signoff-top: top-gds signoff-slice
	$(call signoff_run,spu_top,1)

# The checks share build/checks, build/scan and build/xsim, so they run one after another
own-checks: slice-final top-final
	@status=0; for check in slice-clock-report slice-vt-report checks scan-sim-slice scan-sim-top xsim; do \
	  $(MAKE) --no-print-directory CHECK_LAYOUTS= $$check || status=1; done; \
	echo "own-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# Release 1.1: the ECO on the routed 1.0 top. Its frozen check reads the 1.0 top's layout, not its sign-off.
signoff-eco: eco-gds eco-equivalence signoff-slice
	$(call signoff_run,spu_top_eco1,2)

# Release 1.2: spare cells in the 1.0 slice and the 1.1 top, then ECO 2 in metal on the spare top
signoff-spare-slice: spare-slice-views
	$(call signoff_run,spu_slice_spare,0)

signoff-spare-top: spare-top-gds signoff-spare-slice
	$(call signoff_run,spu_top_spare,3)

signoff-eco2: eco2-gds eco2-equivalence signoff-spare-slice
	$(call signoff_run,spu_top_eco2,4)

# Release 1.3: the 1.3 gates in the 1.2 slice as an ECO, and the 1.2 block changed in metal with the 1.3 slice in
# its slots
signoff-lp-slice: lp-slice-views lp-equivalence-rtl
	$(call signoff_run,spu_slice_lp,0)

signoff-lp-top: lp-top-gds lp-top-equivalence signoff-lp-slice
	$(call signoff_run,spu_top_lp,5)

# RELEASE GRAPH
# Own checks and hand-off views follow the sign-off runs that they read. Each goes through a make of its own, so
# that make handoff and the checks alone never start a sign-off run.
release-checks-10: signoff-slice signoff-top
	@$(MAKE) --no-print-directory own-checks

release-checks-11: signoff-slice signoff-eco
	@$(MAKE) --no-print-directory eco-checks

release-checks-12-spare: signoff-spare-slice signoff-spare-top
	@$(MAKE) --no-print-directory spare-checks

release-checks-12: signoff-spare-slice signoff-eco2
	@$(MAKE) --no-print-directory eco2-checks

# The arrival check holds the 1.3 block to ECO 2's sign-off report
release-checks-13: signoff-lp-slice signoff-lp-top signoff-eco2
	@$(MAKE) --no-print-directory lp-checks

release-views-10: signoff-slice signoff-top
	@$(MAKE) --no-print-directory handoff-10

release-views-11: release-views-10 signoff-eco
	@$(MAKE) --no-print-directory handoff-eco

release-views-12: release-views-11 signoff-spare-slice signoff-eco2
	@$(MAKE) --no-print-directory handoff-12

release-views-13: release-views-12 signoff-lp-slice signoff-lp-top
	@$(MAKE) --no-print-directory handoff-13

release-graph: release-checks-10 release-checks-11 release-checks-12-spare release-checks-12 release-checks-13 \
               release-views-13

# The graph keeps going past a failure, so that every chain that does not depend on it still ends. The records of
# an earlier make signoff are moved aside first.
signoff:
	@mkdir -p $(RUN_LOGS)/earlier; for record in stages signoff; do \
	  [ ! -f $(RUN_LOGS)/$$record.tsv ] || mv $(RUN_LOGS)/$$record.tsv $(RUN_LOGS)/earlier/$$record.$$(date -u +%Y%m%dT%H%M%S).tsv; \
	done
	@echo "make signoff: started at $$(date -u +%H:%M:%S)" | tee -a $(RUN_LOGS)/release.txt
	@$(MAKE) --no-print-directory -j $(RELEASE_JOBS) --keep-going --output-sync=target release-graph; status=$$?; \
	echo "make signoff: graph ended at $$(date -u +%H:%M:%S), exit $$status" | tee -a $(RUN_LOGS)/release.txt; \
	exit $$status
	@$(MAKE) --no-print-directory released-layouts-check
	@$(MAKE) --no-print-directory cp-layouts-check
	@$(MAKE) --no-print-directory release-times

# Each configuration's layout and sign-off, from the records that the run left in $(RUN_LOGS)
release-times:
	@python3 scripts/release_times.py $(RUN_LOGS)

clean:
	rm -rf build/*
