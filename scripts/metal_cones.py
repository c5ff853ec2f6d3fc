#!/usr/bin/env python3
# ==============================================================================
# metal_cones.py : fan-in cones of register inputs in a routed netlist
# ==============================================================================
"""Print the fan-in cone of each named register pin of a routed netlist, back
to registers, ports or a depth limit, with every cell's master, place and
input nets, for planning a metal-only change.

usage: metal_cones.py --netlist NET.v --def LAYOUT.def --depth N
                      [--report FILE] CELL/PIN ...
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


class ReadError(Exception):
    pass


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# ==============================================================================
# Netlist and places
# ==============================================================================

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    cells = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = plain(name)
        pins = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise ReadError(f"{path} holds no cell")
    return cells, drivers, loads


def read_places(path):
    places = {}
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    places[plain(name)] = (int(x) / 1000.0, int(y) / 1000.0, orient)
    if not places:
        raise ReadError(f"{path} has no placed component")
    return places


# ==============================================================================
# Cones
# ==============================================================================

def is_register(master, pins):
    return "CLK" in pins and ("QN" in pins or "Q" in pins) and not master.startswith("ICG")


def cone(target, depth, cells, drivers, loads, places, say):
    cell, _, pin = target.rpartition("/")
    if cell not in cells or pin not in cells[cell][1]:
        raise ReadError(f"no pin {target}")
    start_net = cells[cell][1][pin]
    say(f"cone of {target} (net {start_net})")
    queue = [(start_net, 1)]
    seen = set()
    while queue:
        net, level = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            say(f"  {level:2d}  {net:<34} port or undriven")
            continue
        source, source_pin = drivers[net]
        master, pins = cells[source]
        x, y, orient = places.get(source, (float("nan"), float("nan"), "?"))
        inputs = " ".join(f"{name}={value}" for name, value in sorted(pins.items()) if name not in OUTPUT_PINS)
        fanout = len(loads.get(net, []))
        say(f"  {level:2d}  {net:<34} {source}/{source_pin} {master} ({x:.3f}, {y:.3f}) fanout {fanout}  {inputs}")
        if is_register(master, pins) or master.startswith("fakeram") or level >= depth:
            continue
        for name, value in sorted(pins.items()):
            if name not in OUTPUT_PINS and value:
                queue.append((value, level + 1))


def main():
    parser = argparse.ArgumentParser(description="Print fan-in cones of register pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--report")
    parser.add_argument("targets", nargs="+", metavar="CELL/PIN")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        cells, drivers, loads = read_netlist(arguments.netlist)
        places = read_places(arguments.layout)
        for target in arguments.targets:
            cone(target, arguments.depth, cells, drivers, loads, places, say)
    except ReadError as error:
        print(f"metal_cones: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
