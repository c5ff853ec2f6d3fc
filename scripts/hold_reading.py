#!/usr/bin/env python3
# ==============================================================================
# hold_reading.py : hold paths by cause, split into their parts
# ==============================================================================

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

CAUSES = ["header_inputs", "other_inputs", "scan_links", "macro_inputs", "gate_enables",
          "outputs", "others", "core_to_axi", "axi_to_core"]
PIN_LINE = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
NOTE_LINE = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock uncertainty|inter-clock uncertainty|"
                       r"clock reconvergence pessimism|library hold time|input external delay|"
                       r"output external delay)")
HOLD_CELL = re.compile(r"^hold[0-9]+$")
CLOCK_PINS = ("/CLK", "/clk")


# ==============================================================================
# Path reports
# ==============================================================================

def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    blocks = [block for block in text.split("Startpoint: ")[1:]]
    return [read_path(block) for block in blocks]


def read_path(block):
    lines = block.splitlines()
    path = {"start": lines[0].split()[0], "launch_cells": [], "capture_cells": [], "data_cells": [],
            "external": 0.0, "crpr": 0.0, "uncertainty": 0.0, "library": 0.0, "output_delay": None}
    for line in lines:
        if line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        match = re.search(r"(-?\d+\.\d+)\s+slack", line)
        if match:
            path["slack"] = float(match.group(1))
    section = "launch"
    previous_time = 0.0
    for line in lines:
        if section == "data" and line.strip().endswith("data arrival time"):
            path["arrival"] = float(line.split()[0])
            section = "capture"
            continue
        note = NOTE_LINE.search(line)
        pin = PIN_LINE.search(line)
        if note:
            delay, time, what = float(note.group(1)), float(note.group(2)), note.group(3)
            if what == "input external delay":
                path["launch_pin"] = path.get("last_clock_pin")
                path["launch_time"] = previous_time
                path["external"] = delay
                section = "data"
            elif what in ("clock uncertainty", "inter-clock uncertainty"):
                path["uncertainty"] = delay
            elif what == "clock reconvergence pessimism":
                path["crpr"] = -delay
            elif what == "library hold time":
                path["library"] = delay
            elif what == "output external delay":
                path["output_delay"] = delay
            previous_time = time
            continue
        if not pin:
            continue
        delay, time, name = float(pin.group(1)), float(pin.group(2)), pin.group(4)
        instance, _, terminal = name.rpartition("/")
        if section == "launch":
            if name.endswith(CLOCK_PINS):
                path["last_clock_pin"] = name
            if terminal in ("Y", "GCLK"):
                path["launch_cells"].append((instance, time))
            if name == path["start"] or (name.endswith(CLOCK_PINS) and instance == path["start"]):
                path["launch_pin"] = name
                path["launch_time"] = time
                section = "data"
        elif section == "data":
            if terminal == "Y" and HOLD_CELL.match(instance):
                path["data_cells"].append(instance)
            path["end_pin"] = name
        elif section == "capture":
            if terminal in ("Y", "GCLK"):
                path["capture_cells"].append((instance, time))
            path["capture_pin"] = name
            path["capture_time"] = time
        previous_time = time
    return path


def common_part(path):
    shared = 0
    for (first, _), (second, _) in zip(path["launch_cells"], path["capture_cells"]):
        if first != second:
            break
        shared += 1
    if shared == 0:
        return 0, 0.0, 0.0
    return shared, path["launch_cells"][shared - 1][1], path["capture_cells"][shared - 1][1]


def read_ends(path):
    ends = {}
    with open(path) as handle:
        for line in handle:
            kind, name, slack = line.split()
            ends[name] = (kind, float(slack))
    return ends


def read_short(path):
    """Ends under the margin, with their slack."""
    ends = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S+)\s+(?:\(\S+\)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)", line)
            if match:
                ends.append((match.group(1), float(match.group(4))))
    return ends


# ==============================================================================
# Layout and netlist
# ==============================================================================

def read_places(path):
    """Instance and port locations in um."""
    places = {}
    dbu = None
    section = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    port = match.group(1)
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and port:
                    places[port] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
    if dbu is None or not places:
        raise ValueError(f"{path} gives no units or no placement")
    return places


def read_clock_tree(path):
    """Driver of each net, and the clock input and cell of each instance."""
    with open(path) as handle:
        text = handle.read()
    driver = {}
    inputs = {}
    cells = {}
    clock_net = {}
    scan_net = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in
                re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))}
        cells[name] = cell
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
        if "GCLK" in pins:
            inputs[name] = pins.get("CLK")
        elif "Y" in pins and "A" in pins and len(pins) == 2:
            inputs[name] = pins["A"]
        if "SI" in pins:
            scan_net[name] = pins["SI"]
        for pin in ("CLK", "clk"):
            if pin in pins and "GCLK" not in pins:
                clock_net[name] = pins[pin]
    return driver, inputs, cells, clock_net, scan_net


def clock_path(register, driver, inputs, clock_net):
    """Cells from the clock port to the register, root first."""
    cells = []
    net = clock_net.get(register)
    while net in driver:
        cell = driver[net]
        cells.append(cell)
        net = inputs.get(cell)
        if len(cells) > 64:
            break
    return list(reversed(cells)), net


# ==============================================================================
# Tables
# ==============================================================================

def clock_term(path):
    return path["capture_time"] - path["launch_time"] - path["crpr"]


def decompose(path, nominal):
    shared, launch_common, capture_common = common_part(path)
    row = dict(path)
    row["shared"] = shared
    row["launch_uncommon"] = path["launch_time"] - launch_common if shared else path["launch_time"]
    row["capture_uncommon"] = path["capture_time"] - capture_common if shared else path["capture_time"]
    row["data"] = path["arrival"] - path["launch_time"] - path["external"]
    row["skew"] = row["derate"] = row["data_derate"] = None
    if nominal and nominal["start"] == path["start"] and nominal["end"] == path["end"]:
        row["skew"] = clock_term(nominal)
        row["derate"] = clock_term(path) - row["skew"]
        row["data_derate"] = (nominal["arrival"] - nominal["launch_time"] - nominal["external"]) - row["data"]
    return row


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def short_name(name, width=34):
    name = name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "").replace(".u_sram.u_macro", ".macro")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def path_table(rows, title, out):
    out.append(title)
    out.append(f"{'start':<34} {'end':<34} {'slack':>7} {'launch':>7} {'capture':>7} {'shared':>6} "
               f"{'CRPR':>6} {'l.unc':>6} {'c.unc':>6} {'skew':>6} {'derate':>6} {'unc':>4} {'lib':>5} {'ext':>4} "
               f"{'data':>6} {'d.der':>5} {'hold':>4} {'routed':>7} {'r.hold':>6}")
    for row in rows:
        out.append(f"{short_name(row['start']):<34} {short_name(row['end']):<34} {row['slack']:>7.2f} "
                   f"{row['launch_time']:>7.1f} {row['capture_time']:>7.1f} {row['shared']:>6d} {row['crpr']:>6.1f} "
                   f"{row['launch_uncommon']:>6.1f} {row['capture_uncommon']:>6.1f} {number(row['skew']):>6} "
                   f"{number(row['derate']):>6} {row['uncertainty']:>4.0f} {row['library']:>5.1f} {row['external']:>4.0f} "
                   f"{row['data']:>6.1f} {number(row['data_derate']):>5} {len(row['data_cells']):>4d} {number(row.get('routed'), 2):>7} {number(row.get('chain'), 0):>6}")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Split the worst hold paths of each cause into their parts.")
    parser.add_argument("--reading", required=True, help="folder with the sessions' reports")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--arrivals", required=True, help="register clock arrivals at FF")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()
    out = []
    try:
        sessions = {}
        for mode in ("func", "shift"):
            for side in ("with", "without"):
                folder = f"{arguments.reading}/{mode}_{side}"
                sessions[(mode, side)] = {
                    "nominal": {cause: read_paths(f"{folder}/{cause}.nominal.rpt") for cause in CAUSES},
                    "ends": read_ends(f"{folder}/ends.tsv"),
                    "paths": {cause: read_paths(f"{folder}/{cause}.rpt") for cause in CAUSES},
                    "paired": {cause: read_paths(f"{folder}/{cause}.paired.rpt") if side == "with" else []
                               for cause in CAUSES},
                    "short": {cause: read_short(f"{folder}/{cause}.short") for cause in CAUSES},
                }
        places = read_places(arguments.def_file)
        driver, inputs, cells, clock_net, scan_net = read_clock_tree(arguments.netlist)
    except (OSError, ValueError, StopIteration) as error:
        print(f"hold_reading: FAIL {error}")
        return 1

    # Worst paths of each cause, with and without the hold buffers
    out.append("1. Worst hold paths at FF by cause (ps)")
    out.append("launch: early clock arrival at the launch register, or at the reference register for ports")
    out.append("capture: late clock arrival at the capture pin; shared: clock cells common to both paths")
    out.append("l.unc, c.unc: launch and capture arrival after the last shared cell")
    out.append("skew: capture less launch less CRPR without the derates; derate: what the derates add to it")
    out.append("unc: uncertainty; lib: library hold time; ext: minimum port delay; data: data path delay")
    out.append("d.der: data path delay that the early derate takes off; hold: hold<N> cells on the path")
    out.append("need = skew + derate + unc + lib - ext - data = -slack")
    out.append("routed, r.hold: for the paths read without hold buffers, the same path's slack in the routed layout")
    out.append("and the hold<N> cells on it there")
    out.append("")
    for cause in CAUSES:
        for mode in ("func", "shift"):
            for side in ("without", "with"):
                session = sessions[(mode, side)]
                pairs = list(zip(session["paths"][cause], session["nominal"][cause]))
                pairs = sorted(pairs, key=lambda pair: pair[0]["slack"])[:arguments.count]
                if not pairs:
                    out.append(f"{cause}, {mode}, {side} hold buffers: no path")
                    out.append("")
                    continue
                rows = [decompose(path, nominal) for path, nominal in pairs]
                if side == "without":
                    routed = {(path["start"], path["end"]): path for path in sessions[(mode, "with")]["paired"][cause]}
                    for row in rows:
                        match = routed.get((row["start"], row["end"]))
                        row["routed"] = match["slack"] if match else None
                        row["chain"] = len(match["data_cells"]) if match else None
                path_table(rows, f"{cause}, {mode}, {side} hold buffers", out)

    # Short ends of each cause without the hold buffers
    out.append("2. Ends under 0 ps and under the repair's 10 ps at FF without the hold buffers (ps)")
    out.append(f"{'cause':<14} {'mode':<6} {'ends < 0':>8} {'need sum':>8} {'mean':>6} {'worst':>6} "
               f"{'ends < 10':>9} {'need sum':>8}")
    for cause in CAUSES:
        for mode in ("func", "shift"):
            slacks = [slack for _, slack in sessions[(mode, "without")]["short"][cause]]
            short = [-slack for slack in slacks if slack < 0]
            margin = [10 - slack for slack in slacks if slack < 10]
            out.append(f"{cause:<14} {mode:<6} {len(short):>8d} {sum(short):>8.0f} "
                       f"{number(statistics.mean(short) if short else None):>6} {number(max(short) if short else None):>6} "
                       f"{len(margin):>9d} {sum(margin):>8.0f}")
    out.append("")

    # Clock tree depth
    depths = Counter()
    leaf_of = {}
    for register in clock_net:
        if cells.get(register, "").startswith(("SDF", "DFF", "fakeram")):
            path, root = clock_path(register, driver, inputs, clock_net)
            buffers = [cell for cell in path if not cells[cell].startswith("ICG")]
            depths[(root, len(buffers), len(path) - len(buffers))] += 1
            leaf_of[register] = path[-1] if path else None
    out.append("3. Clock cells from the port to each register and macro")
    out.append(f"{'root':<10} {'buffers':>7} {'gates':>5} {'sinks':>7}")
    for (root, buffers, gates), number_of in sorted(depths.items(), key=lambda item: (str(item[0][0]), item[0][1], item[0][2])):
        out.append(f"{str(root):<10} {buffers:>7d} {gates:>5d} {number_of:>7d}")
    out.append("")

    # Placement and clock arrival of the header input registers and the worst ends
    arrivals = {}
    with open(arguments.arrivals) as handle:
        for line in handle:
            clock, pin, value = line.split()
            arrivals[pin.rsplit("/", 1)[0]] = (clock, float(value))
    middle = {clock: statistics.mean(value for name, value in arrivals.values() if name == clock)
              for clock in ("core_clk", "axi_clk")}
    out.append("4. Placement and clock arrival of the ends short of hold (func, without hold buffers)")
    root = places["core_clk"]
    out.append(f"   middle of the register arrivals at FF: core_clk {middle['core_clk']:.1f} ps, "
               f"axi_clk {middle['axi_clk']:.1f} ps; core_clk pin at ({root[0]:.1f}, {root[1]:.1f}) um")
    for mode in ("func", "shift"):
        with open(f"{arguments.reading}/{mode}_with/references.tsv") as handle:
            for line in handle:
                clock, pin, early, late = line.split()
                out.append(f"   {mode} reference of {clock}: {pin}, early {float(early):.1f} ps, late {float(late):.1f} ps, "
                           f"middle {(float(early) + float(late)) / 2:.1f} ps")
    out.append("   dist: mean distance from the core_clk pin along x and y; arrival: middle of early and late")
    out.append(f"{'cause':<14} {'ends':>6} {'x mean':>7} {'x min':>6} {'x max':>6} {'y mean':>7} "
               f"{'dist':>6} {'arrival':>7} {'- mid':>6}")
    for cause in CAUSES:
        names = [end for end, slack in sessions[("func", "without")]["short"][cause] if slack < 0]
        instances = [name.rsplit("/", 1)[0] if "/" in name else name for name in names]
        spots = [places[name] for name in instances if name in places]
        times = [arrivals[name] for name in instances if name in arrivals]
        if not spots:
            continue
        xs = [x for x, _ in spots]
        ys = [y for _, y in spots]
        distance = statistics.mean(abs(x - root[0]) + abs(y - root[1]) for x, y in spots)
        arrival = statistics.mean(value for _, value in times) if times else None
        gap = statistics.mean(value - middle[clock] for clock, value in times) if times else None
        out.append(f"{cause:<14} {len(spots):>6d} {statistics.mean(xs):>7.1f} {min(xs):>6.1f} {max(xs):>6.1f} "
                   f"{statistics.mean(ys):>7.1f} {distance:>6.1f} {number(arrival):>7} {number(gap):>6}")
    out.append("")

    # Scan links on one leaf buffer or across two
    links = []
    with open(arguments.chains) as handle:
        next(handle)
        chains = defaultdict(list)
        for line in handle:
            chain, clock, position, instance = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), instance))
    for chain, members in chains.items():
        members.sort()
        for (_, first), (_, second) in zip(members, members[1:]):
            links.append((first, second))
    out.append("5. Scan links by the leaf buffers of their two registers (slack at SI, ps)")
    out.append(f"{'mode':<6} {'hold buffers':<13} {'leaves':<10} {'links':>6} {'short':>6} {'< 10':>6} {'mean slack':>10} "
               f"{'worst':>7} {'need sum':>8}")
    for mode in ("func", "shift"):
        for side in ("without", "with"):
            ends = sessions[(mode, side)]["ends"]
            groups = defaultdict(list)
            for first, second in links:
                same = leaf_of.get(first) is not None and leaf_of.get(first) == leaf_of.get(second)
                slack = ends.get(f"{second}/SI")
                if slack is not None:
                    groups["same leaf" if same else "two leaves"].append(slack[1])
            for group in ("same leaf", "two leaves"):
                values = groups[group]
                if not values:
                    continue
                short = [-value for value in values if value < 0]
                under = sum(1 for value in values if value < 10)
                out.append(f"{mode:<6} {side:<13} {group:<10} {len(values):>6d} {len(short):>6d} {under:>6d} "
                           f"{statistics.mean(values):>10.1f} {min(values):>7.1f} {sum(short):>8.0f}")
    out.append("")

    # Hold buffers per scan link in the routed netlist
    out.append("6. Hold buffers between the two registers of each scan link")
    out.append(f"{'leaves':<10} {'links':>6} {'padded':>6} {'buffers':>7}")
    padding = defaultdict(lambda: [0, 0, 0])
    for first, second in links:
        same = leaf_of.get(first) is not None and leaf_of.get(first) == leaf_of.get(second)
        net = scan_net.get(second)
        added = 0
        while net in driver and HOLD_CELL.match(driver[net]):
            added += 1
            net = inputs.get(driver[net])
        entry = padding["same leaf" if same else "two leaves"]
        entry[0] += 1
        entry[1] += added > 0
        entry[2] += added
    for group, (count, padded, added) in sorted(padding.items()):
        out.append(f"{group:<10} {count:>6d} {padded:>6d} {added:>7d}")
    out.append("")

    # Padding against need at each register, macro and clock gate input
    out.append("7. Slack at register, macro and gate inputs without and with the hold buffers (func, ps)")
    out.append(f"{'kind':<6} {'ends':>6} {'< 10 w/o':>8} {'routed mean':>11} {'routed min':>10} {'routed max':>10} "
               f"{'>= 10 w/o, raised':>17}")
    without = sessions[("func", "without")]["ends"]
    routed = sessions[("func", "with")]["ends"]
    for kind in ("data", "scan", "macro", "gate"):
        names = [name for name, (end_kind, _) in without.items() if end_kind == kind and name in routed]
        short = [routed[name][1] for name in names if without[name][1] < 10]
        raised = [name for name in names if without[name][1] >= 10 and routed[name][1] > without[name][1] + 5]
        out.append(f"{kind:<6} {len(names):>6d} {len(short):>8d} {number(statistics.mean(short) if short else None):>11} "
                   f"{number(min(short) if short else None):>10} {number(max(short) if short else None):>10} {len(raised):>17d}")
    out.append("")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
