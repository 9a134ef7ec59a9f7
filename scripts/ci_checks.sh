#!/usr/bin/env bash
# CI checks, in order; each is counted, and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- pass: $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- FAIL: $name ($((SECONDS - start)) s)"
  fi
}

# Only --only runs are made here, each in its own folder, so no whole sign-off is disturbed.
# The command exits 1 on FAIL and 0 on PARTIAL, OPEN or PASS.
signoff_only() {
  local level=$1 checks=$2 cores=$3
  signoff run "signoff/$level.toml" --only "$checks" --out "build/signoff/ci.$level" -j "$cores" > "build/ci.$level.log" 2>&1
  local status=$?
  tail -25 "build/ci.$level.log"
  return $status
}

# Release 1.1 runs on a copy of the sources with the ECO's patches applied
eco_sources_and_bench() {
  make -s eco-sources && signoff_only spu_top_eco1 lock,design,bench 4
}

# Release 1.2 adds its patches after 1.1's
eco2_sources_and_bench() {
  make -s eco2-sources && signoff_only spu_top_eco2 lock,design,bench 4
}

# Release 1.3 adds its patches after 1.2's
lp_sources_and_bench() {
  make -s lp-sources && signoff_only spu_top_lp lock,design,bench 4
}

# Release 1.4 adds its patches after 1.3's
cp_sources_and_bench() {
  make -s cp-sources && signoff_only spu_top_compact lock,design,bench 4
}

# The top's design holds every RTL module, so its mutant draw covers the slice's units too; the slice's
# own draw runs in its whole sign-off.
check "slice: lock, design, bench" signoff_only spu_slice lock,design,bench 4
check "top: lock, design, bench, coverage, mutants" signoff_only spu_top lock,design,bench,coverage,mutants 8

# The four patched copies have their own sources and sign-off folders, so their checks run side by side; each
# group's time below is that of waiting for it
group_names=()
group_pids=()
start_group() {
  local name=$1
  shift
  "$@" > "build/ci.group.${#group_names[@]}.log" 2>&1 &
  group_pids+=($!)
  group_names+=("$name")
}
finish_group() {
  local status=0
  wait "${group_pids[$1]}" || status=$?
  cat "build/ci.group.$1.log"
  return $status
}
start_group "release 1.1: patched copy, lock, design, bench" eco_sources_and_bench
start_group "release 1.2: patched copy, lock, design, bench" eco2_sources_and_bench
start_group "release 1.3: patched copy, lock, design, bench" lp_sources_and_bench
start_group "release 1.4: patched copy, lock, design, bench" cp_sources_and_bench
for index in "${!group_names[@]}"; do
  check "${group_names[$index]}" finish_group "$index"
done

check "slice flow to global placement, flow checks, equivalence" make -s ci-flow
check "floorplan check fails on planted faults" make -s check-floorplan-fault
check "floorplan stops on a netlist over the frozen outline" make -s slice-outline-fault
check "early sign-off of both levels" make -s early
check "compact slice flow to global placement, floorplan check and its planted faults" make -s cp-ci-flow cp-check-floorplan-fault
check "early sign-off of the compact levels" make -s -j 2 cp-early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
