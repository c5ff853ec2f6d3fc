#!/usr/bin/env python3
# ==============================================================================
# model_offsets.py : block model arcs shifted to flat timing
# ==============================================================================

import argparse
import os
import re
import sys

ARCS = [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")]


class OffsetError(Exception):
    pass


def read_rows(path):
    rows = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 6 or words[1] not in ("input", "output"):
                    raise OffsetError(f"{path}:{number}: cannot read '{line.strip()}'")
                slacks = [None if word == "-" else float(word) for word in words[2:]]
                rows[words[0]] = (words[1], slacks)
    except OSError as error:
        raise OffsetError(f"cannot read {path}: {error}")
    except ValueError as error:
        raise OffsetError(f"{path}: {error}")
    if not rows:
        raise OffsetError(f"{path} holds no port")
    return rows


def read_derates(path):
    """Late and early cell derates of data paths, as the top applies them to the model's arcs."""
    derates = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise OffsetError(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        flags = set(words[1:-1])
        kinds = flags & {"-cell_delay", "-net_delay", "-cell_check"}
        if kinds and "-cell_delay" not in kinds:
            continue
        if "-clock" in flags and "-data" not in flags:
            continue
        if flags & {"-rise", "-fall"}:
            raise OffsetError(f"{path}: no rule for a derate by transition '{line}'")
        sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
        try:
            value = float(words[-1])
        except ValueError:
            raise OffsetError(f"{path}: cannot read the derate '{line}'")
        for side in sides:
            derates[side] = value
    for side in ("early", "late"):
        if side not in derates:
            raise OffsetError(f"{path} sets no {side} cell derate")
    return derates


def arc_shifts(flat, model, derates, margin):
    """Table shift by (pin, check, transition), and the report rows."""
    shifts = {}
    report = []
    for name, (direction, model_slacks) in model.items():
        if name not in flat:
            continue
        for (check, transition), slack, reference in zip(ARCS, model_slacks, flat[name][1]):
            if slack is None or reference is None:
                continue
            optimism = slack - reference
            if optimism <= -margin:
                continue
            shift = optimism + margin
            # Delay arcs are scaled by the top's cell derate, checks are not.
            if direction == "output":
                table = shift / derates["late"] if check == "setup" else -shift / derates["early"]
            else:
                table = shift
            shifts[(name, check, transition)] = table
            report.append((name, direction, check, transition, slack, reference, shift, table))
    return shifts, report


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def shift_values(line, amount):
    return re.sub(r'"([^"]*)"',
                  lambda match: '"' + ",".join(number(float(word) + amount) for word in match.group(1).split(",")) + '"',
                  line)


TABLES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}


def group_arc(direction, lines):
    """Port check that a timing group serves, or None."""
    text = "\n".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
    kind = kind.group(1) if kind else "combinational"
    # The model writer puts the early times of an output into a second group,
    # marked by an sdf_cond.
    early = "sdf_cond" in text
    if direction == "output" and kind in ("rising_edge", "falling_edge"):
        return "hold" if early else "setup"
    if direction == "input" and kind.startswith(("setup_", "hold_")):
        return kind.split("_")[0]
    return None


def shift_library(lines, directions, shifts):
    done = set()
    out = []
    pin = None
    group = None
    depth = 0
    for line in lines:
        if group is None:
            match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and pin is not None:
                group = [line]
                depth = line.count("{") - line.count("}")
                continue
            out.append(line)
            continue

        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue

        check = group_arc(directions.get(pin), group)
        table = None
        in_values = False
        for index, text in enumerate(group):
            match = re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", text)
            if match:
                table = TABLES.get(match.group(1))
            if check is None or table is None or (pin, check, table) not in shifts:
                continue
            if "values" in text:
                in_values = True
            if in_values:
                group[index] = shift_values(text, shifts[(pin, check, table)])
                done.add((pin, check, table))
                if ");" in text:
                    in_values = False
                    table = None
        out.extend(group)
        group = None
    if group is not None:
        raise OffsetError("the library ends inside a timing group")
    missing = sorted(set(shifts) - done)
    if missing:
        raise OffsetError(f"{len(missing)} arcs have no table in the library, first {' '.join(missing[0])}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Shift the port arcs of a block model to flat timing.")
    parser.add_argument("--flat", required=True, help="port slack of the flat netlist, one corner")
    parser.add_argument("--model", required=True, help="port slack of the model in a top, same corner")
    parser.add_argument("--sdc", required=True, help="constraints of both sessions, for the cell derates")
    parser.add_argument("--margin", type=float, required=True, help="pessimism left on every shifted arc, ps")
    parser.add_argument("--offsets", required=True, help="report of the shifted arcs")
    parser.add_argument("--out", required=True, help="shifted model")
    parser.add_argument("library", help="model as the writer left it")
    arguments = parser.parse_args()

    try:
        flat = read_rows(arguments.flat)
        model = read_rows(arguments.model)
        derates = read_derates(arguments.sdc)
        shifts, report = arc_shifts(flat, model, derates, arguments.margin)
        with open(arguments.library) as handle:
            lines = handle.read().splitlines()
        if not lines:
            raise OffsetError(f"{arguments.library} is empty")
        directions = {name: direction for name, (direction, _) in model.items()}
        shifted = shift_library(lines, directions, shifts)
    except (OffsetError, OSError) as error:
        print(f"model_offsets: FAIL {error}")
        return 1

    note = (f"/* Port arcs shifted to flat timing by scripts/model_offsets.py: {len(shifts)} arcs, "
            f"each left {arguments.margin:g} ps pessimistic at the hand-off constraints. */")
    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(shifted[:1] + [note] + shifted[1:]) + "\n")

    report.sort(key=lambda row: -row[6])
    with open(arguments.offsets, "w") as handle:
        handle.write(f"# {arguments.library}\n")
        handle.write(f"# derates late {derates['late']:g}, early {derates['early']:g}; margin {arguments.margin:g} ps\n")
        handle.write(f"{'port':<24} {'dir':<6} {'check':<5} {'edge':<4} {'model':>10} {'flat':>10} "
                     f"{'shift':>7} {'table':>7}\n")
        for name, direction, check, transition, slack, reference, shift, table in report:
            handle.write(f"{name:<24} {direction:<6} {check:<5} {transition:<4} {slack:>10.2f} {reference:>10.2f} "
                         f"{shift:>7.2f} {table:>+7.2f}\n")

    os.replace(arguments.out + ".new", arguments.out)
    largest = report[0] if report else None
    text = f", largest {largest[6]:.2f} ps at {largest[0]} {largest[2]} {largest[3]}" if largest else ""
    print(f"model_offsets: {len(shifts)} arcs shifted in {arguments.out}{text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
