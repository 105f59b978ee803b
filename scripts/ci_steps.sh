#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Integration steps with a pass and fail count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Each step runs to the end, so that one failure still shows the rest
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Two long steps can run side by side: step_start launches one in the
# background, and step_end waits for it and counts it like step.
declare -A started_pid started_at
step_start() {
    local name=$1
    shift
    started_at[$name]=$SECONDS
    "$@" > build/ci/$name.log 2>&1 &
    started_pid[$name]=$!
}

step_end() {
    local name=$1
    local log=build/ci/$name.log
    if wait "${started_pid[$name]}"; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - ${started_at[$name]})) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - ${started_at[$name]})) s"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# A sign-off run passes with PASS, OPEN or PARTIAL as its last line. OPEN
# means that every failed item is listed in signoff/pending.
signoff_step() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -3 "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# A check of the project's own passes, or fails with its key listed in
# signoff/pending, which is then printed as open.
own_step() {
    local key=$1
    shift
    if "$@"; then
        return 0
    fi
    if grep -Eq "^$key[[:space:]]" signoff/pending; then
        echo "OPEN  $key is listed in signoff/pending"
        return 0
    fi
    return 1
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step bench_a0  signoff_step build/ci/bench_a0.signoff \
    signoff run signoff/hda_top_a0.toml --only lock,design,bench --out build/signoff/bench_a0
step bench_b0  signoff_step build/ci/bench_b0.signoff \
    signoff run signoff/hda_top_b0.toml --only lock,design,bench --out build/signoff/bench_b0
step bench_slice  signoff_step build/ci/bench_slice.signoff \
    signoff run signoff/hda_slice.toml --only lock,design,bench --out build/signoff/bench_slice
step bench_four_state  make bench-sim
step bench_rejects_bad make bench-bad
step four_state        own_step four_state make four-state
step four_state_rejects_bad make four-state-bad
step coverage  signoff_step build/ci/coverage.signoff \
    signoff run signoff/hda_top_a0.toml --only coverage --out build/signoff/coverage_a0
step mutants   signoff_step build/ci/mutants.signoff \
    signoff run signoff/hda_top_a0.toml --only mutants --out build/signoff/mutants_a0 -j 8

# ----------------------------------------------------------------------------
# Flow at full size through detailed routing
# ----------------------------------------------------------------------------
step slice_flow  make slice-final slice-views slice-gds slice-report
step top_synth   make top-synth
step top_flow    make -j 2 top-a0-final top-b0-final THREADS=6

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies, unrouted nets, rule violations and negative slack
# fail here unless signoff/pending lists them.
routed_checks=constrained,sdc,exceptions,macros,grid,placement,routing,slack
step routed_slice  signoff_step build/ci/routed_slice.signoff \
    signoff run signoff/hda_slice.toml --only $routed_checks --out build/signoff/routed_slice
step_start routed_a0 signoff_step build/ci/routed_a0.signoff \
    signoff run signoff/hda_top_a0.toml --only $routed_checks --out build/signoff/routed_a0
step_start routed_b0 signoff_step build/ci/routed_b0.signoff \
    signoff run signoff/hda_top_b0.toml --only $routed_checks --out build/signoff/routed_b0
step_end routed_a0
step_end routed_b0

# The last netlist of each level against the RTL, in two steps: the placed
# netlist against the RTL, then the last one against the placed one
step equiv_slice make equiv-slice
step equiv_slice_scan_out make equiv-slice-scan-out
step equiv_scan_out_rejects_bad make equiv-scan-out-bad
step equiv_a0    own_step equiv_top make equiv-top-a0
step equiv_b0    own_step equiv_top make equiv-top-b0
step equiv_rejects_bad make equiv-bad
step equiv_layout_rejects_bad make equiv-layout-bad

# A0 and B0 against each other: pins, outline and one slice layout
step revisions             own_step revisions make revisions-compare
step revisions_rejects_bad make revisions-compare-bad

# ----------------------------------------------------------------------------
# Constraints, taps and floorplan rules on the placed levels
# ----------------------------------------------------------------------------
step early_slice signoff_step build/ci/early_slice.signoff \
    signoff run signoff/hda_slice.toml --early build/flow/slice/6_place.def --out build/signoff/early_slice
step early_a0    signoff_step build/ci/early_a0.signoff \
    signoff run signoff/hda_top_a0.toml --early build/flow/top/a0/4_place.def --out build/signoff/early_a0
step early_b0    signoff_step build/ci/early_b0.signoff \
    signoff run signoff/hda_top_b0.toml --early build/flow/top/b0/4_place.def --out build/signoff/early_b0
step floorplan   make floorplan-check
step floorplan_rejects_bad_pin make floorplan-check-bad
step bump_sources make top-sources-check
step bump_sources_rejects_bad make top-sources-check-bad

# ----------------------------------------------------------------------------
# Scan, threshold share, flat timing and clock tree on the routed levels
# ----------------------------------------------------------------------------
step scan_shift              own_step scan_shift make scan-shift
step scan_shift_rejects_bad  make scan-shift-bad
step slvt_share              own_step slvt_share make slvt-share
step slvt_share_rejects_bad  make slvt-share-bad
step flat_timing             own_step flat_timing make flat-timing
step flat_timing_rejects_bad make flat-timing-bad
step clock_tree              own_step clock_tree make clock-tree
step clock_tree_rejects_bad  make clock-tree-bad
step power_budget_rejects_bad make power-budget-bad

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
