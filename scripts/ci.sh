#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
rm -rf build/ci/status
mkdir -p build/ci/status

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo pass > "build/ci/status/$name"
        printf '%-12s pass  %5d s\n' "$name" $((SECONDS - start))
    else
        echo FAIL > "build/ci/status/$name"
        printf '%-12s FAIL  %5d s  (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# ============================================================================
# Function: lock, design, bench, coverage and mutants
# ============================================================================

# Sign-off reads the end-of-life corner's Liberty even for the RTL checks.
step kit          make kit
step bench-source make bench-sources
step function     signoff run signoff/bfer_repair.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function -j "$NUM_CORES"
step function-1g5 signoff run signoff/bfer_1g5_repair.toml --only lock,design,bench \
    --out build/signoff/ci_function_1g5 -j "$NUM_CORES"

# ============================================================================
# Implementation at full size
# ============================================================================

step synth       make synth
step flow        make flow-final NUM_CORES="$NUM_CORES"
step eco-bad     make flow-eco-bad NUM_CORES="$NUM_CORES"
step floorplan   make flow-check NUM_CORES="$NUM_CORES"
step early       make early
step metrics     make flow-metrics
step trunk       make flow-trunk NUM_CORES="$NUM_CORES"
step outline     make flow-outline NUM_CORES="$NUM_CORES"
step equivalence make equivalence NUM_CORES="$NUM_CORES"

# The hand-off views run beside the slack of the tighter grade, which uses
# other folders.
(
    step views       make views NUM_CORES=6
    step pins        make handoff-pins
    step pins-bad    make handoff-bad-pins
    step handoff-top make -j 2 handoff-top handoff-bad-top handoff-bad-model handoff-bad-model-1g5 handoff-bad-clock handoff-bad-reference NUM_CORES=6
) &
views_group=$!

step slack-1g5   signoff run signoff/bfer_1g5_repair.toml --only slack \
    --out build/signoff/ci_slack_1g5 -j "$NUM_CORES"

wait $views_group

# ============================================================================
# Summary
# ============================================================================

passed=$(grep -l '^pass$' build/ci/status/* | wc -l)
failures=$(grep -l '^FAIL$' build/ci/status/* | xargs -r -n 1 basename | tr '\n' ' ')
failed=$(grep -l '^FAIL$' build/ci/status/* | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "failed: $failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
