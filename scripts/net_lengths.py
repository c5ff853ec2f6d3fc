#!/usr/bin/env python3
# ==============================================================================
# net_lengths.py : routed length of named nets from a DEF
# ==============================================================================
"""Print the routed wire length of each named net, by layer, and fail if a
net is missing, unrouted or longer than the limit.

usage: net_lengths.py --def LAYOUT.def --max-um LIMIT [--report FILE] NET ...
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message, status=2):
    print(f"net_lengths: ERROR {message}")
    sys.exit(status)


def read_wiring(path, names):
    """Wiring statements of the named nets, and the database units."""
    wanted = set(names)
    found = {}
    units = None
    section = False
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = []
            if current:
                found[current].append(line.strip())
            if line.rstrip().endswith(";"):
                current = None
    if units is None:
        fail(f"{path} gives no database units")
    return found, units


def lengths(lines, units):
    """Length of each layer's wire segments in um; vias add nothing."""
    by_layer = {}
    for line in lines:
        match = re.search(r"(?:ROUTED|FIXED|NEW)\s+(\S+)\s+(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        points = []
        for x, y in POINT.findall(rest):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        total = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        by_layer[layer] = by_layer.get(layer, 0.0) + total / units
    return by_layer


def main():
    parser = argparse.ArgumentParser(description="Routed length of named nets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--max-um", type=float, required=True)
    parser.add_argument("--report")
    parser.add_argument("nets", nargs="+")
    arguments = parser.parse_args()

    wiring, units = read_wiring(arguments.layout, arguments.nets)
    lines = []
    failures = []
    for name in arguments.nets:
        if name not in wiring:
            failures.append(f"{name} is not in the layout")
            continue
        by_layer = lengths(wiring[name], units)
        total = sum(by_layer.values())
        layers = "  ".join(f"{layer} {value:.1f}" for layer, value in sorted(by_layer.items()))
        lines.append(f"net_lengths: {name:<40} {total:7.1f} um   {layers}")
        if total == 0:
            failures.append(f"{name} has no wire")
        elif total > arguments.max_um:
            failures.append(f"{name} is {total:.1f} um long, over {arguments.max_um:g} um")
    for failure in failures:
        lines.append(f"net_lengths: FAIL {failure}")
    if not failures:
        lines.append(f"net_lengths: PASS {len(arguments.nets)} nets, none over {arguments.max_um:g} um")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
