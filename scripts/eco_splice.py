#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : routed ECO nets into the placed ECO layout
# ============================================================================
"""Copy the wiring of the ECO's nets, routed in a session where every other
net was held as special wiring, into the DEF of the placed ECO layout, with
the via definitions of the routing session.

usage: eco_splice.py PLACED.def ROUTED.def NETS.txt OUT.def
"""

import re
import sys


def fail(message):
    sys.exit(f"eco_splice: FAIL {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(lines, name):
    """Index of the section's first and END lines."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;$", line):
            start = index
        elif start is not None and line == f"END {name}":
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name: (first line, last line) of each."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            fail(f"unparsed line {index + 1}: {line[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry {match.group(1)} does not end")
        found[match.group(1)] = (first, index)
        index += 1
    return found


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    placed_path, routed_path, nets_path, out_path = sys.argv[1:]
    placed = read_lines(placed_path)
    routed = read_lines(routed_path)
    names = [name for name in read_lines(nets_path) if name]
    if not names:
        fail(f"no nets in {nets_path}")

    # Via definitions: the routing session's, which hold every one of the
    # placed layout's and those that the router made.
    placed_vias = section(placed, "VIAS")
    routed_vias = section(routed, "VIAS")
    placed_via_entries = entries(placed, *placed_vias)
    routed_via_entries = entries(routed, *routed_vias)
    for name, (first, last) in placed_via_entries.items():
        if name not in routed_via_entries:
            fail(f"via {name} is missing from {routed_path}")
        other_first, other_last = routed_via_entries[name]
        if placed[first:last + 1] != routed[other_first:other_last + 1]:
            fail(f"via {name} differs between the two layouts")
    new_vias = len(routed_via_entries) - len(placed_via_entries)

    # Nets: each changed net's entry with its wiring from the routed layout
    placed_nets = section(placed, "NETS")
    routed_nets = section(routed, "NETS")
    placed_net_entries = entries(placed, *placed_nets)
    routed_net_entries = entries(routed, *routed_nets)
    replacement = {}
    for name in names:
        if name not in placed_net_entries:
            fail(f"net {name} is not in {placed_path}")
        if name not in routed_net_entries:
            fail(f"net {name} is not a routed net of {routed_path}")
        first, last = placed_net_entries[name]
        other_first, other_last = routed_net_entries[name]
        old = "\n".join(placed[first:last + 1])
        new = "\n".join(routed[other_first:other_last + 1])
        if "+ ROUTED" not in new:
            fail(f"net {name} has no wiring in {routed_path}")
        if connections(old) != connections(new):
            fail(f"net {name} connects other pins in the two layouts")
        replacement[first] = (last, routed[other_first:other_last + 1])

    output = []
    index = 0
    while index < len(placed):
        if index == placed_vias[0]:
            output.extend(routed[routed_vias[0]:routed_vias[1] + 1])
            index = placed_vias[1] + 1
            continue
        if index in replacement:
            last, lines = replacement[index]
            output.extend(lines)
            index = last + 1
            continue
        output.append(placed[index])
        index += 1

    with open(out_path, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_splice: {len(names)} nets and {new_vias} new vias taken from {routed_path}")


if __name__ == "__main__":
    main()
