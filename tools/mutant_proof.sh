#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : sequential proof of a mutant against the design
# ============================================================================
#
# usage, from the project root:
#   tools/mutant_proof.sh --patch FILE --work DIR --libs "FILES" --sources "FILES"
#     [--walker N] [--threads N] [--wall SECONDS] [--search SECONDS]
#     [--reset-cycles N] [--expect-different]
#
# Exits 0 only on a completed proof. A refutation exits 1, and anything
# else (no answer, time-out, crash, missing input) exits 2. Under
# --expect-different the run exits 0 only if eqcheck refutes the mutant,
# at a block port unless --walker is given.
#
# --walker N proves walker N alone (bfer_walker with INDEX N) in the
# environment that bfer gives it: phase from a register that toggles on
# every clock and clears on reset, as u_ingress does, scan_enable held 0,
# and the other inputs free. A refutation there says only that the walker
# differs, not that the block's ports do.
set -uo pipefail

patch_file= work= libs= sources= walker= search= threads=4 wall=2400 reset_cycles=6 expect_different=0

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
        --walker) walker=$2 ;;
        --threads) threads=$2 ;;
        --wall) wall=$2 ;;
        --search) search=$2 ;;
        --reset-cycles) reset_cycles=$2 ;;
        *) fail "unknown option $1" ;;
    esac
    [ $# -ge 2 ] || fail "option $1 needs a value"
    shift 2
done

# ============================================================================
# Inputs
# ============================================================================

for tool in gatesyn eqcheck patch timeout realpath python3; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "$patch_file" ] && [ -n "$work" ] || fail "--patch and --work are required"
[ -n "$libs" ] && [ -n "$sources" ] || fail "--libs and --sources are required"
[[ $threads =~ ^[1-4]$ ]] || fail "threads must be 1 to 4, not $threads"
[[ $wall =~ ^[0-9]+$ ]] && [ "$wall" -gt 0 ] && [ "$wall" -le 2400 ] \
    || fail "wall must be 1 to 2400 seconds, not $wall"
# The relation search of the sequential job stops at a share of the wall
# budget, 604 s of 2400 s on the block; --search raises that share.
search_env=()
if [ -n "$search" ]; then
    [[ $search =~ ^[0-9]+$ ]] && [ "$search" -gt 0 ] && [ "$search" -lt "$wall" ] \
        || fail "search must be 1 to $((wall - 1)) seconds, not $search"
    search_env=(env "EQCHECK_SEARCH_S=$search")
fi
[[ $reset_cycles =~ ^[0-9]+$ ]] || fail "reset cycles must be a number, not $reset_cycles"

# Design under proof
if [ -z "$walker" ]; then
    level="the block"
    top=bfer
    parameters=()
    clocks="core_clk, axi_clk"
    resets="core_rst_n: 0, axi_rst_n: 0"
    constants="scan_en: 0"
    removed_ports=(--remove-port scan_out)
    remove_command="remove_ports scan_out"
    control_line="control_rule: off"
    # With two clocks the checker counts no reset tick (its assumption line
    # says so), so the block job compares from power-up with both resets
    # low at the first frame, and the reset cycles do not act there.
    [ "$reset_cycles" -ge 4 ] \
        || fail "the core reset acts 3 edges after the pin, so reset cycles must be 4 or more, not $reset_cycles"
else
    [[ $walker =~ ^[0-6]$ ]] || fail "walker must be 0 to 6, not $walker"
    level="walker $walker"
    top=bfer_walker_env
    parameters=(-G "INDEX=$walker")
    clocks="clock"
    resets="reset: 1"
    constants="scan_enable: 0"
    removed_ports=()
    remove_command=
    control_line=
    [ "$reset_cycles" -ge 1 ] || fail "the walker needs at least 1 reset cycle, not $reset_cycles"
fi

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
echo "level: $level" >> "$verdict"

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

# Walker environment
if [ -n "$walker" ]; then
    for design in original mutant; do
        cat > "$work/in/$design/walker_env.sv" <<'EOF'
// ============================================================================
// walker_env.sv : one walker with the slot phase of bfer
// ============================================================================

module bfer_walker_env
  import bfer_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         scan_enable,
  input  logic                         push,
  input  walk_t                        push_walk,
  output logic [QUEUE_LEVEL_WIDTH-1:0] queue_level,
  input  logic                         list_write,
  input  logic                         list_write_all,
  input  logic [NODE_WIDTH-1:0]        list_index,
  input  logic [LIST_WORD_WIDTH-1:0]   list_word,
  output logic                         out_valid,
  output descriptor_t                  out_descriptor,
  output logic                         out_epoch,
  input  logic                         out_taken,
  output logic                         list_error
);

  logic phase;

  // Slot phase, as in bfer_ingress
  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  bfer_walker #(
    .INDEX (INDEX)
  ) u_walker (
    .clock          (clock),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .phase          (phase),
    .push           (push),
    .push_walk      (push_walk),
    .queue_level    (queue_level),
    .list_write     (list_write),
    .list_write_all (list_write_all),
    .list_index     (list_index),
    .list_word      (list_word),
    .out_valid      (out_valid),
    .out_descriptor (out_descriptor),
    .out_epoch      (out_epoch),
    .out_taken      (out_taken),
    .list_error     (list_error)
  );

endmodule
EOF
    done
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
    [ -n "$walker" ] && design_sources+=("$work/in/$design/walker_env.sv")

    gatesyn ref --top "$top" "${parameters[@]}" --threads "$threads" "${lib_args[@]}" \
        "${removed_ports[@]}" --findings "$work/in/$design.findings" -o "$work/in/$design.v" \
        "${design_sources[@]}" > "$work/${design}_ref.log" 2>&1 \
        || { tail -n 20 "$work/${design}_ref.log"; fail "the reference of the $design was not written"; }
    [ -s "$work/in/$design.v" ] && [ -f "$work/in/$design.v.boxes" ] \
        || fail "the reference of the $design is incomplete"
    if grep -q '^stop' "$work/in/$design.findings"; then
        grep '^stop' "$work/in/$design.findings"
        fail "the reference of the $design stopped"
    fi

    read_command="read_rtl -top $top ${design_sources[*]}"
    [ -n "$walker" ] && read_command="read_rtl -top $top -parameter INDEX=$walker ${design_sources[*]}"
    mkdir -p "$work/in/${design}_stages"
    gatesyn -e \
        "set_thread_count $threads" \
        "read_liberty ${real_libs[*]}" \
        "$read_command" \
        "set_register_policy keep" \
        "set_keep_registers" \
        "set_design_rules -same_polarity" \
        ${remove_command:+"$remove_command"} \
        "synthesize -effort low -period 714 -stages $work/in/${design}_stages" \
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
${control_line}
constants: {$constants}
clock_gates: as_enables
hints: ['in/${design}_stages']
threads: $threads
budget_wall_s: 600
report_json: ${design}_net.json
log_file: ${design}_net.log
trace_vcd: ${design}_net.vcd
EOF
done

# Mutant against original with registers paired by name and no sequence.
# A pass means that the patch changed nothing in the design under proof,
# such as a mutant of another walker.
cat > "$work/change.yaml" <<EOF
input_paths:
  - ['in/original_net.v', 'in/original.v.boxes']
  - ['in/mutant_net.v', 'in/original.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
registers: paired
clock: [$clocks]
${control_line}
constants: {$constants}
clock_gates: as_enables
threads: $threads
budget_wall_s: 600
report_json: change.json
log_file: change.log
EOF

# Mutant against original at the outputs, from the reset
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
${control_line}
constants: {$constants}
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
    shift 2
    start=$SECONDS
    (cd "$work" && timeout --kill-after=30 $((limit + 120)) "$@" eqcheck --config "$name.yaml" > "$name.out" 2>&1)
    code=$?
    {
        echo "job $name: eqcheck exit $code after $((SECONDS - start)) s"
        grep -E 'Verdict|Found difference|diagnosis: no trace' "$work/$name.out" \
            | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-900
    } | tee -a "$verdict"
    return $code
}

report_field() {
    python3 - "$work/$1.json" "$2" <<'EOF' 2>/dev/null
import json, sys
report = json.load(open(sys.argv[1]))
if sys.argv[2] == "verdict":
    print(report["verdict"])
elif sys.argv[2] == "point":
    print(report["comparison"]["differences"][0]["golden"])
elif sys.argv[2] == "assumes":
    print("\n".join(report["assumes"]))
EOF
}

# ============================================================================
# Synthesis checks
# ============================================================================

# Without these the sequential verdict would speak of netlists, not of the RTL
for design in original mutant; do
    run_job "${design}_net" 600
    code=$?
    [ "$code" -eq 0 ] && [ "$(report_field "${design}_net" verdict)" = EQUIVALENT ] \
        || fail "the $design netlist is not proved equal to its RTL (exit $code)"
done

run_job change 600
code=$?
[ "$code" -eq 0 ] && fail "the patch changes nothing in $level, register by register"

# ============================================================================
# Sequential proof
# ============================================================================

echo "mutant_proof: $(basename "$patch_file") at $level in $work, $wall s, search ${search:-by default}"
echo "search: ${search:-by default}" >> "$verdict"
run_job sequential "$wall" "${search_env[@]}"
code=$?
outcome=$(report_field sequential verdict)
report_field sequential assumes | sed 's/^/assumes: /' >> "$verdict"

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

if [ "$result" = different ]; then
    point=$(report_field sequential point)
    [ -n "$point" ] || fail "a difference without a point in sequential.json"
    echo "difference at: $point" | tee -a "$verdict"
fi

if [ "$expect_different" -eq 1 ]; then
    if [ "$result" = equivalent ]; then
        echo "result: proved equal, but a difference was expected" | tee -a "$verdict"
        exit 1
    fi
    # Macro pins count as outputs too, so a port control must show at a port
    if [ -z "$walker" ] && [[ $point == *.* ]]; then
        echo "result: refuted at a macro pin, not at a port as expected" | tee -a "$verdict"
        exit 1
    fi
    echo "result: refuted at $level, as expected; waves in $work/difference.vcd" | tee -a "$verdict"
    exit 0
fi

if [ "$result" = different ]; then
    if [ -n "$walker" ]; then
        echo "result: refuted at $level only; this does not decide the block's ports" | tee -a "$verdict"
    else
        echo "result: refuted; the mutant is observable, waves in $work/difference.vcd" | tee -a "$verdict"
    fi
    exit 1
fi
echo "result: proved equal at the outputs of $level from reset" | tee -a "$verdict"
exit 0
