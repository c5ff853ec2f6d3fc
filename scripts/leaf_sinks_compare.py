#!/usr/bin/env python3
# ==============================================================================
# leaf_sinks_compare.py : leaf sink arrivals of two layouts, one corner
# ==============================================================================

import argparse
import sys

HEADER = ["leaf", "corner", "netlist", "spef", "sinks"]
COLUMNS = ["clock", "pin", "early_ps", "late_ps", "latency_ps"]


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if len(lines) < len(HEADER) + 1:
        raise ValueError(f"{path} has {len(lines)} lines, too few for a table")

    fields = {}
    for number, (key, line) in enumerate(zip(HEADER, lines), 1):
        words = line.split(None, 1)
        if len(words) != 2 or words[0] != key:
            raise ValueError(f"{path}:{number}: '{line}' is not the {key} line")
        fields[key] = words[1].strip()
    if lines[len(HEADER)].split() != COLUMNS:
        raise ValueError(f"{path}:{len(HEADER) + 1}: '{lines[len(HEADER)]}' is not the column line")

    sinks = {}
    for number, line in enumerate(lines[len(HEADER) + 1:], len(HEADER) + 2):
        words = line.split()
        try:
            clock, pin = words[0], words[1]
            early, late = float(words[2]), float(words[3])
            if len(words) != len(COLUMNS):
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        if pin in sinks:
            raise ValueError(f"{path}:{number}: {pin} is listed twice")
        sinks[pin] = (clock, early, late)

    if not fields["sinks"].isdigit() or int(fields["sinks"]) != len(sinks):
        raise ValueError(f"{path} lists {len(sinks)} sinks, not the {fields['sinks']} of its header")
    if not sinks:
        raise ValueError(f"{path} lists no sink")
    return fields, sinks


def main():
    parser = argparse.ArgumentParser(description="Compare the clock arrival at one leaf's sinks in two layouts.")
    parser.add_argument("--base", required=True, help="table of leaf_sinks.tcl of the base layout")
    parser.add_argument("--new", required=True, help="table of leaf_sinks.tcl of the new layout, same corner")
    parser.add_argument("--limit", type=float, default=1.0, help="largest move of the early or late arrival, ps")
    arguments = parser.parse_args()

    try:
        base_fields, base = read_table(arguments.base)
        new_fields, new = read_table(arguments.new)
    except ValueError as error:
        print(f"leaf_sinks_compare: FAIL {error}")
        return 1
    for key in ("leaf", "corner"):
        if base_fields[key] != new_fields[key]:
            print(f"leaf_sinks_compare: FAIL the base table has {key} {base_fields[key]}, the new one {new_fields[key]}")
            return 1
    leaf = base_fields["leaf"]
    corner = base_fields["corner"]

    print(f"Clock arrival at the sinks of {leaf}, {corner}, ps, rising edge")
    print(f"base {base_fields['netlist']} with {base_fields['spef']}")
    print(f"new  {new_fields['netlist']} with {new_fields['spef']}")
    print("")
    print(f"{'pin':<44} {'base early':>10} {'base late':>10} {'new early':>10} {'new late':>10} "
          f"{'early move':>10} {'late move':>10}  result")

    problems = []
    moved = []
    largest = (-1.0, "")
    for pin in sorted(set(base) & set(new)):
        base_clock, base_early, base_late = base[pin]
        new_clock, new_early, new_late = new[pin]
        early_move = new_early - base_early
        late_move = new_late - base_late
        move = max(abs(early_move), abs(late_move))
        if move > largest[0]:
            largest = (move, pin)
        if new_clock != base_clock:
            result = f"FAIL ({base_clock} to {new_clock})"
            problems.append(f"{pin} is clocked by {new_clock}, not {base_clock}")
        elif move > arguments.limit:
            result = f"FAIL (over {arguments.limit:g} ps)"
            moved.append(pin)
        else:
            result = "pass"
        print(f"{pin:<44} {base_early:>10.4f} {base_late:>10.4f} {new_early:>10.4f} {new_late:>10.4f} "
              f"{early_move:>+10.4f} {late_move:>+10.4f}  {result}")

    added = sorted(set(new) - set(base))
    print("")
    print(f"New sinks, on the new layout only: {len(added)}")
    if added:
        print(f"{'pin':<44} {'clock':<9} {'early':>10} {'late':>10}")
    for pin in added:
        clock, early, late = new[pin]
        print(f"{pin:<44} {clock:<9} {early:>10.4f} {late:>10.4f}")

    # A sink missing from the new leaf has moved to another leaf, which fails
    gone = sorted(set(base) - set(new))
    if gone:
        print("")
        print(f"Sinks of the base layout only: {len(gone)}")
        print(f"{'pin':<44} {'clock':<9} {'early':>10} {'late':>10}")
        for pin in gone:
            clock, early, late = base[pin]
            print(f"{pin:<44} {clock:<9} {early:>10.4f} {late:>10.4f}")

    print("")
    common = len(set(base) & set(new))
    largest_text = f"largest move {largest[0]:.4f} ps at {largest[1]}" if common else "none to compare"
    print(f"leaf_sinks_compare: {leaf} at {corner}, {common} sinks in both, {len(added)} new, "
          f"{largest_text}, limit {arguments.limit:g} ps")
    if moved:
        problems.append(f"{len(moved)} of {common} sinks of {leaf} moved by more than {arguments.limit:g} ps at {corner}")
    if gone:
        problems.append(f"{len(gone)} sinks of the base layout are off {leaf} in the new one, such as {gone[0]}")
    for problem in problems:
        print(f"leaf_sinks_compare: FAIL {problem}")
    if not problems:
        print(f"leaf_sinks_compare: PASS every sink in both within {arguments.limit:g} ps at {corner}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
