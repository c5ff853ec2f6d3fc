#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : sequential proof of a mutant against the design
# ============================================================================
#
# usage, from the project root:
#   tools/mutant_proof.sh --patch FILE --work DIR --libs "FILES" --sources "FILES"
#     [--threads N] [--wall SECONDS] [--reset-cycles N] [--expect-different]
#
# Exits 0 only on a completed proof. A refutation exits 1, and anything
# else (no answer, time-out, crash, missing input) exits 2. Under
# --expect-different the run exits 0 only if eqcheck refutes the mutant.
set -uo pipefail

top=bfer
scan_outputs=scan_out
clocks="core_clk, axi_clk"
resets="core_rst_n: 0, axi_rst_n: 0"
period_ps=714
patch_file= work= libs= sources= threads=4 wall=2400 reset_cycles=6 expect_different=0

fail() {
    echo "mutant_proof: $*" >&2
    [ -n "${verdict:-}" ] && echo "undecided: $*" >> "$verdict"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --expect-different) expect_different=1; shift; continue ;;
        --patch) patch_file=$2 ;;
        --work) work=$2 ;;
        --libs) libs=$2 ;;
        --sources) sources=$2 ;;
        --threads) threads=$2 ;;
        --wall) wall=$2 ;;
        --reset-cycles) reset_cycles=$2 ;;
        *) fail "unknown option $1" ;;
    esac
    [ $# -ge 2 ] || fail "option $1 needs a value"
    shift 2
done

# ============================================================================
# Inputs
# ============================================================================

for tool in gatesyn eqcheck patch timeout realpath; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "$patch_file" ] && [ -n "$work" ] || fail "--patch and --work are required"
[ -n "$libs" ] && [ -n "$sources" ] || fail "--libs and --sources are required"
[[ $threads =~ ^[1-4]$ ]] || fail "threads must be 1 to 4, not $threads"
[[ $wall =~ ^[0-9]+$ ]] && [ "$wall" -gt 0 ] && [ "$wall" -le 2400 ] \
    || fail "wall must be 1 to 2400 seconds, not $wall"
[[ $reset_cycles =~ ^[0-9]+$ ]] && [ "$reset_cycles" -ge 4 ] \
    || fail "the core reset acts 3 edges after the pin, so reset cycles must be 4 or more, not $reset_cycles"

for file in "$patch_file" $libs $sources; do
    [ -s "$file" ] || fail "missing input $file"
done
for file in $sources; do
    case $file in
        /* | ../*) fail "sources must lie below the project root, not $file" ;;
    esac
done

patch_file=$(realpath "$patch_file")
real_libs=()
for lib in $libs; do
    real_libs+=("$(realpath "$lib")")
done

# ============================================================================
# Working folder
# ============================================================================

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out \
    "$work"/*.vcd "$work/verdict.txt"
mkdir -p "$work/in"
verdict=$work/verdict.txt
: > "$verdict"
echo "patch: $patch_file" >> "$verdict"

# ============================================================================
# Source copies
# ============================================================================

for design in original mutant; do
    mkdir -p "$work/in/$design"
    # shellcheck disable=SC2086
    cp --parents $sources "$work/in/$design/" || fail "the sources were not copied"
done

patch -p1 --batch --forward -d "$work/in/mutant" -i "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch does not apply"; }
if cmp -s <(cd "$work/in/original" && cat $sources) <(cd "$work/in/mutant" && cat $sources); then
    fail "the patch changed none of the sources"
fi

# ============================================================================
# References and netlists
# ============================================================================

lib_args=()
for lib in "${real_libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# Both netlists keep register names and polarity, so that the sequential job
# pairs their registers by name and only the mutated ones stay open.
for design in original mutant; do
    design_sources=()
    for file in $sources; do
        design_sources+=("$work/in/$design/$file")
    done

    gatesyn ref --top "$top" --threads "$threads" "${lib_args[@]}" --remove-port $scan_outputs \
        --findings "$work/in/$design.findings" -o "$work/in/$design.v" "${design_sources[@]}" \
        > "$work/${design}_ref.log" 2>&1 \
        || { tail -n 20 "$work/${design}_ref.log"; fail "the reference of the $design was not written"; }
    [ -s "$work/in/$design.v" ] && [ -f "$work/in/$design.v.boxes" ] \
        || fail "the reference of the $design is incomplete"
    if grep -q '^stop' "$work/in/$design.findings"; then
        grep '^stop' "$work/in/$design.findings"
        fail "the reference of the $design stopped"
    fi

    mkdir -p "$work/in/${design}_stages"
    gatesyn -e \
        "set_thread_count $threads" \
        "read_liberty ${real_libs[*]}" \
        "read_rtl -top $top ${design_sources[*]}" \
        "set_register_policy keep" \
        "set_keep_registers" \
        "set_design_rules -same_polarity" \
        "remove_ports $scan_outputs" \
        "synthesize -effort low -period $period_ps -stages $work/in/${design}_stages" \
        "write_netlist $work/in/${design}_net.v" \
        > "$work/${design}_synth.log" 2>&1 \
        || { tail -n 20 "$work/${design}_synth.log"; fail "the $design was not synthesized"; }
    [ -s "$work/in/${design}_net.v" ] || fail "no netlist of the $design"
done

# ============================================================================
# Jobs
# ============================================================================

quoted_libs=$(printf "'%s', " "${real_libs[@]}")
quoted_libs=${quoted_libs%, }

# Each netlist against its own RTL, register by register with the hints
for design in original mutant; do
    cat > "$work/${design}_net.yaml" <<EOF
input_paths:
  - ['in/$design.v', 'in/$design.v.boxes']
  - ['in/${design}_net.v', 'in/$design.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/${design}_stages']
threads: $threads
budget_wall_s: 600
report_json: ${design}_net.json
log_file: ${design}_net.log
trace_vcd: ${design}_net.vcd
EOF
done

# Mutant against original at the ports, from the reset of both domains
cat > "$work/sequential.yaml" <<EOF
input_paths:
  - ['in/original_net.v', 'in/original.v.boxes']
  - ['in/mutant_net.v', 'in/original.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: reset
unset_registers: fixed
golden_x: free
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
reset: {$resets}
reset_cycles: $reset_cycles
threads: $threads
budget_wall_s: $wall
report_json: sequential.json
log_file: sequential.log
trace_vcd: difference.vcd
EOF

run_job() {
    local name=$1 limit=$2 start code
    start=$SECONDS
    (cd "$work" && timeout --kill-after=30 $((limit + 120)) eqcheck --config "$name.yaml" > "$name.out" 2>&1)
    code=$?
    {
        echo "job $name: eqcheck exit $code after $((SECONDS - start)) s"
        grep -E 'Verdict|Found difference|diagnosis: no trace' "$work/$name.out" \
            | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-900
    } | tee -a "$verdict"
    return $code
}

report_verdict() {
    grep -o '"verdict": *"[A-Z-]*"' "$work/$1.json" 2>/dev/null | sed 's/.*"\([A-Z-]*\)"$/\1/'
}

# ============================================================================
# Synthesis checks
# ============================================================================

# Without these the sequential verdict would speak of netlists, not of the RTL
for design in original mutant; do
    run_job "${design}_net" 600
    code=$?
    [ "$code" -eq 0 ] && [ "$(report_verdict "${design}_net")" = EQUIVALENT ] \
        || fail "the $design netlist is not proved equal to its RTL (exit $code)"
done

# ============================================================================
# Sequential proof
# ============================================================================

echo "mutant_proof: $(basename "$patch_file") in $work, $wall s"
run_job sequential "$wall"
code=$?
outcome=$(report_verdict sequential)

case $code:$outcome in
    0:EQUIVALENT) result=equivalent ;;
    1:NOT-EQUIVALENT) result=different ;;
    124:* | 137:*) fail "eqcheck was stopped after the budget" ;;
    2:*) fail "no answer from eqcheck; nothing is proved" ;;
    *) fail "eqcheck ended with exit $code and verdict '${outcome:-none}'" ;;
esac

# ============================================================================
# Outcome
# ============================================================================

if [ "$expect_different" -eq 1 ]; then
    if [ "$result" = different ]; then
        echo "result: refuted, as expected; waves in $work/difference.vcd" | tee -a "$verdict"
        exit 0
    fi
    echo "result: proved equal, but a difference was expected" | tee -a "$verdict"
    exit 1
fi

if [ "$result" = different ]; then
    echo "result: refuted; the mutant is observable, waves in $work/difference.vcd" | tee -a "$verdict"
    exit 1
fi
echo "result: proved equal at the ports from reset" | tee -a "$verdict"
exit 0
