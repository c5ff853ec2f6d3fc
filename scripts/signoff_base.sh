#!/usr/bin/env bash
# ============================================================================
# signoff_base.sh : rebuild and sign off the release 1.2 layout
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
SIGNOFF_CORES="${SIGNOFF_CORES:-4}"
mkdir -p build/signoff_own
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/signoff_own/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-14s pass  %5d s\n' "$name" $((SECONDS - start))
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

step kit         make kit
step synth       make synth
step flow        make flow-final NUM_CORES="$NUM_CORES"
step picture     make flow-picture-final NUM_CORES="$NUM_CORES"
step views       make views NUM_CORES="$NUM_CORES"

# ============================================================================
# Sign-off
# ============================================================================

# Both grades sign off the same layout. SIGNOFF_1G5_ARGS, where given,
# replaces SIGNOFF_ARGS for the 1.5 GHz grade alone.
step signoff     signoff run signoff/bfer.toml -j "$SIGNOFF_CORES" ${SIGNOFF_ARGS:-}
step signoff-1g5 signoff run signoff/bfer_1g5.toml -j "$SIGNOFF_CORES" ${SIGNOFF_1G5_ARGS-${SIGNOFF_ARGS:-}}

# ============================================================================
# Own checks
# ============================================================================

step bench       make bench
step xcheck      make xcheck
step scan        make scan-shift
step floorplan   make flow-check NUM_CORES="$NUM_CORES"
step outline     make flow-outline NUM_CORES="$NUM_CORES"
step trunk       make flow-trunk NUM_CORES="$NUM_CORES"
step skew        make flow-skew NUM_CORES="$NUM_CORES"
step metrics     make flow-metrics
step equivalence make equivalence NUM_CORES="$NUM_CORES"
step handoff     make -j 4 handoff-check NUM_CORES="$NUM_CORES"
step handoff-bad make handoff-bad NUM_CORES="$NUM_CORES"
step pins        make handoff-pins
step pins-bad    make handoff-bad-pins
step census      make flow-hold-buffers
step census-bad  make flow-hold-buffers-bad
step eco-bad     make flow-eco-bad NUM_CORES="$NUM_CORES"

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
