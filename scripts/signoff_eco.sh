#!/usr/bin/env bash
# ============================================================================
# signoff_eco.sh : rebuild and sign off the release 1.3 layout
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
        printf '%-16s pass  %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-16s FAIL  %5d s  (build/signoff_own/%s.log)\n' "$name" $((SECONDS - start)) "$name"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# ============================================================================
# Build
# ============================================================================

# The 1.2 database comes from the frozen scripts and must match release
# 1.2's DEF before the ECO reads it.
step kit           make kit
step synth         make synth
step flow          make flow-final NUM_CORES="$NUM_CORES"
step eco-base      make eco-base
step eco-sources   make eco-sources
step eco-synth     make eco-synth
step eco           make eco-final NUM_CORES="$NUM_CORES"
step picture       make eco-picture
step views         make views FLOW_VARIANT=eco NUM_CORES="$NUM_CORES"

# ============================================================================
# Sign-off
# ============================================================================

# Each configuration takes its own arguments, so that one with a listed
# miss can run without --release while the other is released.
step signoff-eco     signoff run signoff/bfer_eco.toml -j "$SIGNOFF_CORES" ${SIGNOFF_ECO_ARGS-${SIGNOFF_ARGS:-}}
step signoff-1g5-eco signoff run signoff/bfer_1g5_eco.toml -j "$SIGNOFF_CORES" ${SIGNOFF_1G5_ECO_ARGS-${SIGNOFF_ARGS:-}}

# ============================================================================
# Own checks on the ECO database
# ============================================================================

step bench         make eco-bench
step xcheck        make xcheck XCHECK_RTL="$(echo build/eco/src/rtl/bfer_pkg.sv $(ls build/eco/src/rtl/*.sv | grep -v bfer_pkg.sv))"
step scan          make scan-shift FLOW_VARIANT=eco SCAN_DIR=build/scan_eco
step leaf          make eco-leaf
step leaf-bad      make eco-leaf-bad
step route-bad     make eco-route-bad NUM_CORES="$NUM_CORES"
step clock-wiring  make eco-clock-wiring
step clock-bad     make eco-clock-wiring-bad
step trunk         make flow-trunk FLOW_VARIANT=eco NUM_CORES="$NUM_CORES"
step skew          make flow-skew FLOW_VARIANT=eco NUM_CORES="$NUM_CORES"
step outline       make eco-outline
step outline-bad   make eco-outline-bad
step equivalence   make eco-equivalence EQUIV_THREADS=8
step equiv-bad     make eco-equivalence-synth-bad eco-equivalence-layout-bad EQUIV_THREADS=8
HANDOFF_REPORTS=(HANDOFF_SIGNOFF=build/signoff/bfer_eco/report.json HANDOFF_SIGNOFF_1G5=build/signoff/bfer_1g5_eco/report.json)
step handoff       make -j 4 handoff-check FLOW_VARIANT=eco "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step handoff-bad   make handoff-bad FLOW_VARIANT=eco "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step pins          make handoff-pins FLOW_VARIANT=eco
step pins-bad      make handoff-bad-pins FLOW_VARIANT=eco
step census        make flow-hold-buffers FLOW_VARIANT=eco HOLD_NETLIST=build/flow/results/asap7/bfer/base/1_2_yosys.v
step census-bad    make flow-hold-buffers-bad FLOW_VARIANT=eco

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
