#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Every level to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_all

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# ----------------------------------------------------------------------------
# Layout of every level
# ----------------------------------------------------------------------------
step slice  make slice-final slice-views slice-gds slice-report
step tops   make -j 2 top-a0-final top-b0-final THREADS=6
step bump_sources make top-sources-check

# ----------------------------------------------------------------------------
# Sign-off, one level at a time
# ----------------------------------------------------------------------------
# The slice comes first, since the tops' level check reads its run. Each
# run writes its main figures to runs/signoff.csv (--record), which the
# release commit takes; CI's partial runs compare nothing against it.
for level in hda_slice hda_top_a0 hda_top_b0; do
    step "signoff_$level" signoff run signoff/$level.toml --record
done

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
step scan_shift   make scan-shift
step four_state   make four-state
step slvt_share   make slvt-share
step power_budget make power-budget
step flat_timing  make flat-timing
step revisions    make revisions-compare
step clock_tree   make clock-tree
step equivalence  make equiv-slice equiv-top-a0 equiv-top-b0 equiv-layout-bad

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
