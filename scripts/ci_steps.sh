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

# A sign-off run passes with PASS, OPEN or PARTIAL as its last line
signoff_step() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -3 "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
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
step mutants  signoff_step build/ci/mutants.signoff \
    signoff run signoff/hda_top_a0.toml --only mutants --out build/signoff/mutants_a0 -j 8

# ----------------------------------------------------------------------------
# Flow at full size, as far as each level goes
# ----------------------------------------------------------------------------
step slice_flow  make slice-place slice-report
step top_synth   make top-synth
step top_a0_flow make build/flow/top/a0/4_place.odb
step top_b0_flow make build/flow/top/b0/4_place.odb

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

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
