#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuild the layout and run the whole sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
SIGNOFF_CORES="${SIGNOFF_CORES:-4}"
mkdir -p build/signoff_own
passed=0
failed=0
missed=0
failures=()
misses=()

# A step whose name is a row of signoff/pending is a recorded miss of an own
# target: it still runs and prints, and counts apart.
pending_reason() {
    [ -f signoff/pending ] && awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

step() {
    local name=$1
    shift
    local log="build/signoff_own/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-14s pass  %5d s\n' "$name" $((SECONDS - start))
    elif reason=$(pending_reason "$name") && [ -n "$reason" ]; then
        missed=$((missed + 1))
        misses+=("$name")
        printf '%-14s MISS  %5d s  (signoff/pending: %s)\n' "$name" $((SECONDS - start)) "$reason"
        tail -n 6 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-14s FAIL  %5d s  (build/signoff_own/%s.log)\n' "$name" $((SECONDS - start)) "$name"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# ============================================================================
# Build
# ============================================================================

step kit           make kit
step bench-sources make bench-sources
step synth         make synth
step flow          make flow-final NUM_CORES="$NUM_CORES"
step spef          make flow-spef
step picture       make flow-picture-doc

# ============================================================================
# Sign-off
# ============================================================================

# Both grades sign off the same layout. Each takes its own arguments, so
# that one with a listed miss can run without --release while the other is
# released.
step signoff     signoff run signoff/bfer_repair.toml -j "$SIGNOFF_CORES" ${SIGNOFF_REPAIR_ARGS-${SIGNOFF_ARGS:-}}
step signoff-1g5 signoff run signoff/bfer_1g5_repair.toml -j "$SIGNOFF_CORES" ${SIGNOFF_1G5_REPAIR_ARGS-${SIGNOFF_ARGS:-}}

# The views' port budgets count from the registers that sign-off's sessions
# took at the mean clock arrival, so the views are written after sign-off.
step views       make views NUM_CORES="$NUM_CORES" HANDOFF_REFERENCES=build/signoff/bfer_repair

# ============================================================================
# Own checks
# ============================================================================

HANDOFF_REPORTS=(HANDOFF_SIGNOFF=build/signoff/bfer_repair/report.json HANDOFF_SIGNOFF_1G5=build/signoff/bfer_1g5_repair/report.json HANDOFF_REFERENCES=build/signoff/bfer_repair)

step bench       make bench
step xcheck      make xcheck
step scan        make scan-shift
step floorplan   make flow-check NUM_CORES="$NUM_CORES"
step outline     make flow-outline NUM_CORES="$NUM_CORES"
step trunk       make flow-trunk NUM_CORES="$NUM_CORES"
step skew        make flow-skew NUM_CORES="$NUM_CORES"
step metrics     make flow-metrics
step equivalence make equivalence NUM_CORES="$NUM_CORES"
step handoff     make -k -j 4 handoff-check "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step handoff-bad make handoff-bad "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step pins        make handoff-pins
step pins-bad    make handoff-bad-pins
step census      make flow-hold-buffers
step census-bad  make flow-hold-buffers-bad
step eco-bad     make flow-eco-bad NUM_CORES="$NUM_CORES"

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
if [ $missed -gt 0 ]; then
    echo "recorded misses: ${misses[*]}"
fi
echo "$passed passed, $missed recorded misses, $failed failed"
[ $failed -eq 0 ]
