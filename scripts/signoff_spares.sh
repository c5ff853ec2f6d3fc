#!/usr/bin/env bash
# ============================================================================
# signoff_spares.sh : rebuild and sign off the release 1.4 layout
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
# 1.2's DEF, and the 1.3 ECO on it release 1.3's, before the spares are
# added.
step kit           make kit
step synth         make synth
step flow          make flow-final NUM_CORES="$NUM_CORES"
step eco-base      make eco-base
step eco-sources   make eco-sources
step eco-synth     make eco-synth
step eco           make eco-final NUM_CORES="$NUM_CORES"
step spare-eco     make spare-eco
step spares        make spare-final NUM_CORES="$NUM_CORES"
step picture       make spare-picture
step views         make views FLOW_VARIANT=spares NUM_CORES="$NUM_CORES"
step spare-map     make spare-map

# ============================================================================
# Sign-off
# ============================================================================

# Each configuration takes its own arguments, so that one with a listed
# miss can run without --release while the other is released.
step signoff-spares     signoff run signoff/bfer_spares.toml -j "$SIGNOFF_CORES" ${SIGNOFF_SPARES_ARGS-${SIGNOFF_ARGS:-}}
step signoff-1g5-spares signoff run signoff/bfer_1g5_spares.toml -j "$SIGNOFF_CORES" ${SIGNOFF_1G5_SPARES_ARGS-${SIGNOFF_ARGS:-}}

# ============================================================================
# Own checks on the spare database
# ============================================================================

step bench         make eco-bench
step xcheck        make xcheck XCHECK_RTL="$(echo build/eco/src/rtl/bfer_pkg.sv $(ls build/eco/src/rtl/*.sv | grep -v bfer_pkg.sv))"
step scan          make scan-shift FLOW_VARIANT=spares SCAN_DIR=build/scan_spares
step spare-check   make spare-check
step spare-bad     make spare-check-bad
step supply-bad    make spare-edit-supply-bad NUM_CORES="$NUM_CORES"
step route-bad     make spare-route-bad NUM_CORES="$NUM_CORES"
step route-clock   make spare-route-clock-bad NUM_CORES="$NUM_CORES"
step clock-wiring  make spare-clock-wiring
step clock-bad     make spare-clock-wiring-bad
step trunk         make flow-trunk FLOW_VARIANT=spares NUM_CORES="$NUM_CORES"
step skew          make flow-skew FLOW_VARIANT=spares NUM_CORES="$NUM_CORES"
step outline       make spare-outline
step outline-bad   make spare-outline-bad
step equivalence   make spare-equivalence EQUIV_THREADS=8
step equiv-bad     make eco-equivalence-synth-bad spare-equivalence-layout-bad EQUIV_THREADS=8
HANDOFF_REPORTS=(HANDOFF_SIGNOFF=build/signoff/bfer_spares/report.json HANDOFF_SIGNOFF_1G5=build/signoff/bfer_1g5_spares/report.json)
step handoff       make -j 4 handoff-check FLOW_VARIANT=spares "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step handoff-bad   make handoff-bad FLOW_VARIANT=spares "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step pins          make handoff-pins FLOW_VARIANT=spares
step pins-bad      make handoff-bad-pins FLOW_VARIANT=spares
step map-bad       make spare-map-bad
step census        make flow-hold-buffers FLOW_VARIANT=spares HOLD_NETLIST=build/flow/results/asap7/bfer/base/1_2_yosys.v
step census-eco    make flow-hold-buffers FLOW_VARIANT=eco HOLD_NETLIST=build/flow/results/asap7/bfer/base/1_2_yosys.v
step census-bad    make flow-hold-buffers-bad FLOW_VARIANT=spares
step census-spares make flow-hold-buffers-bad-spares FLOW_VARIANT=spares HOLD_NETLIST=build/flow/results/asap7/bfer/base/1_2_yosys.v

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
