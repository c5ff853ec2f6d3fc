#!/usr/bin/env bash
# ============================================================================
# signoff_metal.sh : rebuild and sign off the release 1.5 layout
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
        printf '%-16s pass  %5d s\n' "$name" $((SECONDS - start))
    elif reason=$(pending_reason "$name") && [ -n "$reason" ]; then
        missed=$((missed + 1))
        misses+=("$name")
        printf '%-16s MISS  %5d s  (signoff/pending: %s)\n' "$name" $((SECONDS - start)) "$reason"
        tail -n 6 "$log" | sed 's/^/    /'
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

# The 1.2, 1.3 and 1.4 databases come from their own scripts and must match
# their releases' DEFs before the metal-only change rewires the spares.
step kit           make kit
step synth         make synth
step flow          make flow-final NUM_CORES="$NUM_CORES"
step eco-base      make eco-base
step eco-sources   make eco-sources
step eco-synth     make eco-synth
step eco           make eco-final NUM_CORES="$NUM_CORES"
step spare-eco     make spare-eco
step spares        make spare-final NUM_CORES="$NUM_CORES"
step spares-spef   make flow-spef FLOW_VARIANT=spares
step metal-sources make metal-sources
step metal-synth   make metal-synth
step metal-spares  make metal-spares
step metal         make metal-final NUM_CORES="$NUM_CORES"
step metal-spef    make flow-spef FLOW_VARIANT=metal
step picture       make metal-picture

# ============================================================================
# Sign-off
# ============================================================================

# Each configuration takes its own arguments, so that one with a listed
# miss can run without --release while the other is released.
step signoff-metal     signoff run signoff/bfer_metal_eco.toml -j "$SIGNOFF_CORES" ${SIGNOFF_METAL_ARGS-${SIGNOFF_ARGS:-}}
step signoff-1g5-metal signoff run signoff/bfer_1g5_metal_eco.toml -j "$SIGNOFF_CORES" ${SIGNOFF_1G5_METAL_ARGS-${SIGNOFF_ARGS:-}}

# The views' port budgets count from the registers that sign-off's sessions
# took at the mean clock arrival, so the views are written after sign-off.
step views         make views FLOW_VARIANT=metal NUM_CORES="$NUM_CORES" HANDOFF_REFERENCES=build/signoff/bfer_metal_eco
step spare-map     make metal-spare-map

# ============================================================================
# Own checks on the metal-only database
# ============================================================================

step bench         make metal-bench
step xcheck        make xcheck XCHECK_RTL="$(echo build/metal/src/rtl/bfer_pkg.sv $(ls build/metal/src/rtl/*.sv | grep -v bfer_pkg.sv))"
step scan          make scan-shift FLOW_VARIANT=metal SCAN_DIR=build/scan_metal
step wiring        make metal-wiring
step wiring-bad    make metal-wiring-bad
step route-bad     make metal-route-bad NUM_CORES="$NUM_CORES"
step base-layers   make metal-base-layers
step base-bad      make metal-base-layers-bad
step spare-check   make metal-spare-check
step spare-bad     make -j 4 --output-sync=target metal-spare-check-bad
step map-bad       make metal-spare-map-bad
step leaf          make metal-leaf
step leaf-bad      make metal-leaf-bad
step leaf-sinks    make -j 2 --output-sync=target metal-leaf-sinks
step sinks-bad     make -j 2 --output-sync=target metal-leaf-sinks-bad
step clock-wiring  make metal-clock-wiring
step clock-bad     make metal-clock-wiring-bad
step paths         make metal-paths
step paths-bad     make metal-paths-bad
step hops          make metal-hops
step hops-bad      make metal-hops-bad
step figures       make metal-figures
step figures-bad   make metal-figures-bad
step trunk         make flow-trunk FLOW_VARIANT=metal NUM_CORES="$NUM_CORES"
step skew          make flow-skew FLOW_VARIANT=metal NUM_CORES="$NUM_CORES"
step outline       make metal-outline
step outline-bad   make metal-outline-bad
step equivalence   make metal-equivalence EQUIV_THREADS=8
step equiv-bad     make metal-equivalence-synth-bad metal-equivalence-layout-bad EQUIV_THREADS=8
HANDOFF_REPORTS=(HANDOFF_SIGNOFF=build/signoff/bfer_metal_eco/report.json HANDOFF_SIGNOFF_1G5=build/signoff/bfer_1g5_metal_eco/report.json HANDOFF_REFERENCES=build/signoff/bfer_metal_eco)
step handoff       make -j 4 handoff-check FLOW_VARIANT=metal "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step handoff-bad   make handoff-bad FLOW_VARIANT=metal "${HANDOFF_REPORTS[@]}" NUM_CORES="$NUM_CORES"
step pins          make handoff-pins FLOW_VARIANT=metal
step pins-bad      make handoff-bad-pins FLOW_VARIANT=metal
step census        make metal-hold-buffers
step census-used   make metal-hold-buffers-bad-used
step census-bad    make flow-hold-buffers-bad FLOW_VARIANT=metal
step census-spares make flow-hold-buffers-bad-spares FLOW_VARIANT=metal HOLD_NETLIST=build/flow/results/asap7/bfer/base/1_2_yosys.v

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
if [ $missed -gt 0 ]; then
    echo "recorded misses: ${misses[*]}"
fi
echo "$passed passed, $missed recorded misses, $failed failed"
[ $failed -eq 0 ]
