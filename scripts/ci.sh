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
step kit         make kit
step function signoff run signoff/bfer.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function -j "$NUM_CORES"
step function-1g5 signoff run signoff/bfer_1g5.toml --only lock,design,bench \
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
# The hand-off views of 1.2 run beside the ECO and spare stages, which
# use other folders.
(
    step views       make views NUM_CORES=6
    step pins        make handoff-pins
    step pins-bad    make handoff-bad-pins
    step handoff-top make -j 2 handoff-top handoff-bad-top handoff-bad-model handoff-bad-model-1g5 handoff-bad-clock handoff-bad-reference NUM_CORES=6
) &
views_group=$!

# ============================================================================
# Release 1.3: the MISS_DROP ECO on the 1.2 database
# ============================================================================

# The routing stage fails on router violations and unrouted nets.
step eco-sources  make eco-sources eco-synth
step eco-function signoff run signoff/bfer_eco.toml --only lock,design,bench \
    --out build/signoff/ci_function_eco -j "$NUM_CORES"
step eco-base     make eco-base
step eco-leaf     make eco-leaf eco-leaf-bad
step eco-route    make eco-final NUM_CORES="$NUM_CORES"
step eco-clocks   make eco-clock-wiring eco-clock-wiring-bad
step eco-equiv    make eco-equivalence eco-equivalence-layout-bad EQUIV_THREADS="$NUM_CORES"

# ============================================================================
# Release 1.4: spare clusters on the 1.3 database
# ============================================================================

# The spare stages fail on a clock net over a spare, router violations and
# unrouted tie nets. The 1.3 layout is unchanged, so slack is judged on the
# spare layout alone, at the 1.5 GHz grade, the tighter one.
step spare-route  make spare-eco spare-final NUM_CORES="$NUM_CORES"
step spare-check  make spare-check spare-clock-wiring
step spare-slack  signoff run signoff/bfer_1g5_spares.toml --only slack \
    --out build/signoff/ci_slack_1g5_spares -j "$NUM_CORES"
step spare-equiv  make spare-equivalence-layout spare-equivalence-layout-bad EQUIV_THREADS="$NUM_CORES"

# ============================================================================
# Release 1.5: the PROTO_DROP metal-only change on the 1.4 database
# ============================================================================

# The 1.5 sources have a design file of their own. The metal-only stages
# fail on a cell added, removed, moved or resized, on an untouched net
# whose wiring differs from 1.4's, and on router violations or opens; the
# base layers are compared with 1.4 and slack is judged at 1.5 GHz.
step metal-sources  make metal-sources metal-synth
step metal-function signoff run signoff/bfer_metal_eco.toml --only lock,design,bench \
    --out build/signoff/ci_function_metal -j "$NUM_CORES"
step metal-route    make metal-spares metal-final NUM_CORES="$NUM_CORES"
step metal-base     make metal-base-layers metal-spare-check
step metal-equiv    make metal-equivalence EQUIV_THREADS="$NUM_CORES"
step metal-slack    signoff run signoff/bfer_1g5_metal_eco.toml --only slack \
    --out build/signoff/ci_slack_1g5_metal -j "$NUM_CORES"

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
