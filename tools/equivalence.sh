#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck proof of a netlist against RTL or synthesis
# ============================================================================
#
# usage, from the project root:
#   tools/equivalence.sh --work DIR --netlist FILE --synth FILE --hints DIR
#     [--from FILE] [--threads N] [--wall SECONDS] [--invert PORT]
#     --libs "FILES" --sources "FILES"
#   tools/equivalence.sh --reference netlist --work DIR --netlist FILE
#     --synth FILE [--threads N] [--wall SECONDS] [--invert PORT] --libs "FILES"
#     [--spares required [--spare-load first-register]
#      [--used "SPARES" [--pair "SPARE=REGISTER ..."] [--spare-tie CELL/PIN]]]
#
# Exits 0 only on a proof. With --invert the copy of the netlist has that
# output inverted, and the run exits 0 only if eqcheck finds the difference.
# Under --reference netlist the synthesis netlist itself is the reference,
# compared register by register without hints, for a layout changed by hand.
# With --spares the netlist must hold spare cells that are tied and drive
# nothing, and --spare-load moves one register input onto a spare output.
# --used names the spares that a metal change takes into use, which are
# left out of that rule, and --pair gives each spare flip-flop among them
# the name of its register in the reference. --spare-tie puts one input of
# a spare in use back on its tie net, and the run exits 0 only if eqcheck
# finds the difference.
set -uo pipefail

top=bfer
scan_outputs=scan_out
clocks="core_clk, axi_clk"
work= netlist= synth= hints= from= threads=8 wall=1800 invert= libs= sources=
reference=rtl spares= spare_load= used= pairs= spare_tie=

fail() {
    echo "equivalence: $*" >&2
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2 ;;
        --netlist) netlist=$2 ;;
        --synth) synth=$2 ;;
        --hints) hints=$2 ;;
        --from) from=$2 ;;
        --threads) threads=$2 ;;
        --wall) wall=$2 ;;
        --invert) invert=$2 ;;
        --libs) libs=$2 ;;
        --sources) sources=$2 ;;
        --reference) reference=$2 ;;
        --spares) spares=$2 ;;
        --spare-load) spare_load=$2 ;;
        --used) used=$2 ;;
        --pair) pairs=$2 ;;
        --spare-tie) spare_tie=$2 ;;
        *) fail "unknown option $1" ;;
    esac
    shift 2 || fail "option $1 needs a value"
done

# ============================================================================
# Inputs
# ============================================================================

for tool in gatesyn eqcheck python3 timeout realpath; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "$work" ] && [ -n "$netlist" ] && [ -n "$synth" ] && [ -n "$libs" ] \
    || fail "--work, --netlist, --synth and --libs are required"
case $reference in
    rtl)
        [ -n "$hints" ] && [ -n "$sources" ] || fail "--hints and --sources are required"
        ;;
    netlist)
        # Hints and the layout's own synthesis have no part in this proof
        [ -z "$hints" ] && [ -z "$sources" ] && [ -z "$from" ] \
            || fail "--hints, --sources and --from do not go with --reference netlist"
        ;;
    *) fail "reference must be rtl or netlist, not $reference" ;;
esac
[[ $threads =~ ^[1-8]$ ]] || fail "threads must be 1 to 8, not $threads"
[[ $wall =~ ^[0-9]+$ ]] && [ "$wall" -gt 0 ] || fail "wall must be seconds, not $wall"
if [ -n "$spares" ]; then
    [ "$spares" = required ] || fail "spares must be required, not $spares"
    [ "$reference" = netlist ] || fail "--spares goes with --reference netlist"
fi
if [ -n "$spare_load" ]; then
    [ "$spare_load" = first-register ] || fail "spare-load must be first-register, not $spare_load"
    [ -n "$spares" ] && [ -z "$invert" ] || fail "--spare-load needs --spares and goes without --invert"
fi
if [ -n "$used" ] || [ -n "$pairs" ]; then
    [ -n "$spares" ] || fail "--used and --pair go with --spares"
fi
if [ -n "$spare_tie" ]; then
    [[ $spare_tie == */* ]] || fail "spare-tie must be CELL/PIN, not $spare_tie"
    [ -n "$used" ] && [ -z "$invert" ] && [ -z "$spare_load" ] \
        || fail "--spare-tie needs --used and goes without --invert and --spare-load"
fi

for file in "$netlist" "$synth" ${hints:+"$hints/hints.lec"} $libs $sources; do
    [ -s "$file" ] || fail "missing input $file"
done

# eqcheck refuses paths through symbolic links
netlist=$(realpath "$netlist")
synth=$(realpath "$synth")
[ -z "$hints" ] || hints=$(realpath "$hints")
real_libs=()
for lib in $libs; do
    real_libs+=("$(realpath "$lib")")
done

# Stages and hints fit only the netlist of their own synthesis run; with
# another run's hints a sound netlist ends undecided after many minutes.
if [ -n "$from" ]; then
    [ -s "$from" ] || fail "missing $from, the synthesis netlist of the layout"
    cmp -s "$from" "$synth" || fail "$netlist was laid out from $from, which differs from $synth: rerun synthesis and the layout, or give the hints of that run"
fi

# ============================================================================
# Working folder
# ============================================================================

# eqcheck runs in the real folder and reads its inputs one folder below
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" \
    "$work/eqcheck.out" "$work/difference.vcd" "$work/ref.log" "$work/verdict.txt" \
    "$work/spares_moved.txt" "$work/spares_tied.txt"
mkdir -p "$work/in"

# ============================================================================
# Spare cells
# ============================================================================

spare_census=$(dirname "$0")/../scripts/spare_cells.py
spare_registers=
used_args=()
[ -z "$used" ] || used_args=(--used "$used")
if [ -n "$spares" ]; then
    python3 "$spare_census" census "$netlist" --libs "${real_libs[*]}" "${used_args[@]}" | tee "$work/verdict.txt" \
        || fail "the spare cells of $netlist are missing, open or in use"
    spare_registers=$(sed -n 's/^spares: flip-flops *//p' "$work/verdict.txt")
    [[ $spare_registers =~ ^[0-9]+$ ]] || fail "the census gave no count of spare flip-flops"
fi

# Each spare flip-flop in use pairs with exactly one register. Register
# names hold brackets, so the list is split without globbing.
read -r -a pair_list <<< "$pairs"
pair_args=()
for pair in "${pair_list[@]}"; do
    [[ $pair =~ ^[^=]+=[^=]+$ ]] || fail "pair must be SPARE=REGISTER, not $pair"
    pair_args+=(--pair "$pair")
done
if [ -n "$spares" ]; then
    in_use=$(sed -n 's/^spares:   flip-flop  *//p' "$work/verdict.txt" | sort)
    paired=$(for pair in "${pair_list[@]}"; do echo "${pair%%=*}"; done | sort)
    [ "$in_use" = "$paired" ] \
        || fail "spare flip-flops in use: ${in_use:-none}; paired: ${paired:-none}"
fi

# ============================================================================
# Reference
# ============================================================================

# The RTL as word-level cells, or a copy of the synthesis netlist without the
# scan outputs, whose tie cells then drive a plain wire
if [ "$reference" = rtl ]; then
    lib_args=()
    for lib in "${real_libs[@]}"; do
        lib_args+=(--lib "$lib")
    done
    remove_args=()
    for port in $scan_outputs; do
        remove_args+=(--remove-port "$port")
    done

    # shellcheck disable=SC2086
    gatesyn ref --top "$top" --threads "$threads" "${lib_args[@]}" "${remove_args[@]}" \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources \
        > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "the reference was not written"; }
    [ -s "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "the reference is incomplete"
    if grep -q '^stop' "$work/in/ref.findings"; then
        grep '^stop' "$work/in/ref.findings"
        fail "the reference stopped"
    fi
else
    reference_args=(--top "$top")
    for port in $scan_outputs; do
        reference_args+=(--drop "$port")
    done
    python3 "$(dirname "$0")/netlist_copy.py" "$synth" "$work/in/ref.v" "${reference_args[@]}" \
        || fail "the reference copy failed"
fi

# ============================================================================
# Netlist copy and hints
# ============================================================================

# The scan chains end at the scan outputs, which the RTL ties low
copy_args=(--top "$top")
for port in $scan_outputs; do
    copy_args+=(--drop "$port")
done
if [ -n "$invert" ]; then
    copy_args+=(--invert "$invert")
fi
python3 "$(dirname "$0")/netlist_copy.py" "$netlist" "$work/in/net.v" "${copy_args[@]}" \
    || fail "the netlist copy failed"

# The census must refuse the copy once a spare output drives a load
if [ -n "$spare_load" ]; then
    python3 "$spare_census" move "$work/in/net.v" "$work/in/net.v" --libs "${real_libs[*]}" \
        | tee -a "$work/verdict.txt" || fail "no load was moved onto a spare output"
    if python3 "$spare_census" census "$work/in/net.v" --libs "${real_libs[*]}" > "$work/spares_moved.txt"; then
        fail "the census passed the copy with a spare output in use"
    fi
    grep -q '^spares: FAIL .* drives net ' "$work/spares_moved.txt" \
        || { cat "$work/spares_moved.txt"; fail "the census failed the copy for another cause"; }
    sed 's/^spares: FAIL /spares: copy refused, /' "$work/spares_moved.txt" | tee -a "$work/verdict.txt"
fi

# The census must refuse the copy once an input of a spare in use is tied
if [ -n "$spare_tie" ]; then
    python3 "$spare_census" tie "$work/in/net.v" "$work/in/net.v" --libs "${real_libs[*]}" --pin "$spare_tie" \
        | tee -a "$work/verdict.txt" || fail "$spare_tie was not put back on its tie net"
    if python3 "$spare_census" census "$work/in/net.v" --libs "${real_libs[*]}" "${used_args[@]}" > "$work/spares_tied.txt"; then
        fail "the census passed the copy with $spare_tie on its tie net"
    fi
    grep -qF "spares: FAIL ${spare_tie%/*} is in use with input ${spare_tie##*/} on " "$work/spares_tied.txt" \
        || { cat "$work/spares_tied.txt"; fail "the census failed the copy for another cause"; }
    sed 's/^spares: FAIL /spares: copy refused, /' "$work/spares_tied.txt" | tee -a "$work/verdict.txt"
fi

# eqcheck pairs registers by name before it tries behaviour
if [ -n "$pairs" ]; then
    python3 "$spare_census" rename "$work/in/net.v" "$work/in/net.v" --libs "${real_libs[*]}" \
        "${pair_args[@]}" --reference "$synth" | tee -a "$work/verdict.txt" \
        || fail "the spare flip-flops in use were not renamed"
    for pair in "${pair_list[@]}"; do
        echo "equivalence: the copy names ${pair%%=*} as ${pair#*=}, so that eqcheck pairs the two by name" \
            | tee -a "$work/verdict.txt"
    done
fi
if [ "$reference" = rtl ]; then
    cp -r "$hints" "$work/in/hints" || fail "the hints were not copied"
fi

# ============================================================================
# Job
# ============================================================================

quoted_libs=$(printf "'%s', " "${real_libs[@]}")
quoted_libs=${quoted_libs%, }

# Against the synthesis netlist the registers pair one to one, by name or
# else by behaviour, and no hints are needed
if [ "$reference" = rtl ]; then
    inputs="  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']"
    claim="mode: replace
golden_x: free
coarse_cells: true"
    guides="hints: ['in/hints']"
else
    inputs="  - ['in/ref.v']
  - ['in/net.v']"
    claim="mode: strict
registers: paired
coarse_cells: false"
    guides="hints: []"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
$inputs
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
$claim
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
$guides
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# ============================================================================
# Proof
# ============================================================================

echo "equivalence: $netlist against the $reference reference in $work"
start=$SECONDS
(cd "$work" && timeout --kill-after=30 $((wall + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
code=$?
elapsed=$((SECONDS - start))

grep -E 'Verdict|diagnosis|Found difference' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-700 \
    | tee -a "$work/verdict.txt"
echo "equivalence: eqcheck exit $code after $elapsed s" | tee -a "$work/verdict.txt"

# Registers that a hand change added under other names pair by behaviour
if [ "$reference" = netlist ] && [ -s "$work/report.json" ]; then
    python3 - "$work/report.json" <<'EOF' | tee -a "$work/verdict.txt"
import json, sys
registers = json.load(open(sys.argv[1])).get("registers") or {}
if registers:
    print(f"equivalence: {registers.get('paired', 0)} registers paired, {registers.get('renamed_count', 0)} by behaviour")
    for golden, candidate in registers.get("renamed", []):
        print(f"equivalence:   {candidate} stands for {golden}")
    unpaired = registers.get("unpaired") or [0, 0]
    print(f"equivalence: {unpaired[1] - unpaired[0]} registers unpaired beyond the reference ({unpaired[1]} against {unpaired[0]})")
EOF
fi

# ============================================================================
# Outcome
# ============================================================================

if [ -n "$invert" ]; then
    [ "$code" -eq 1 ] || fail "the netlist with $invert inverted was not refuted (exit $code)"
    grep -q '"verdict": *"NOT-EQUIVALENT"' "$work/report.json" || fail "no refutation in the report"
    echo "equivalence: the inverted $invert was found, as it should"
    exit 0
fi
if [ -n "$spare_load" ]; then
    [ "$code" -eq 1 ] || fail "the netlist with a load on a spare output was not refuted (exit $code)"
    grep -q '"verdict": *"NOT-EQUIVALENT"' "$work/report.json" || fail "no refutation in the report"
    echo "equivalence: the load on a spare output was found, as it should"
    exit 0
fi
if [ -n "$spare_tie" ]; then
    [ "$code" -eq 1 ] || fail "the netlist with $spare_tie on its tie net was not refuted (exit $code)"
    grep -q '"verdict": *"NOT-EQUIVALENT"' "$work/report.json" || fail "no refutation in the report"
    echo "equivalence: $spare_tie on its tie net was found, as it should"
    exit 0
fi

case $code in
    0) ;;
    1) fail "not equivalent; waves in $work/difference.vcd" ;;
    2) fail "no answer; nothing is proved" ;;
    124 | 137) fail "stopped after $elapsed s" ;;
    *) fail "eqcheck could not run (exit $code); see $work/eqcheck.out" ;;
esac
grep -q '"verdict": *"EQUIVALENT"' "$work/report.json" || fail "exit 0 without a proof in the report"

# eqcheck lets off a register of the netlist that has no partner and that no
# port rests on, and its pass line does not say so (no_guess would stop on
# it). Such registers must be exactly as many as the spare flip-flops.
if [ -n "$spares" ]; then
    unpaired=$(sed -n 's/^equivalence: \(-\?[0-9]*\) registers unpaired beyond.*/\1/p' "$work/verdict.txt")
    [ "$unpaired" = "$spare_registers" ] \
        || fail "${unpaired:-no count of} registers unpaired beyond the reference, against $spare_registers spare flip-flops"
fi

# A register of the reference and the spare flip-flop in use, both left
# without partner, would not change that count, so every register of the
# reference but the clock gates taken as enables must have its partner.
if [ -n "$pairs" ]; then
    python3 - "$work/report.json" "${pair_list[@]}" <<'EOF' | tee -a "$work/verdict.txt" || fail "a register of the reference has no partner"
import json, sys
report = json.load(open(sys.argv[1]))
registers = report.get("registers") or {}
unpaired = (registers.get("unpaired") or [None])[0]
opened = (report.get("opened_count") or [None])[0]
if unpaired is None or unpaired != opened:
    print(f"equivalence: {unpaired} registers of the reference unpaired, against {opened} clock gates taken as enables")
    sys.exit(1)
by_behaviour = {golden for golden, candidate in registers.get("renamed", [])}
for pair in sys.argv[2:]:
    spare, register = pair.split("=", 1)
    if register in by_behaviour:
        print(f"equivalence: {register} was paired by behaviour, not with {spare} by name")
        sys.exit(1)
    print(f"equivalence: {register} paired by name with {spare}")
EOF
fi
echo "equivalence: proved"
