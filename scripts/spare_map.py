#!/usr/bin/env python3
# ==============================================================================
# spare_map.py : spare cells of a layout by cluster
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"spare_(c\d+)_([a-z0-9]+)_(\d+)$")
TIE_NAME   = re.compile(r"spare_(c\d+)_tie(_\d+)?$")
MASTER     = re.compile(r"([A-Z][A-Z0-9]*?)x")

# Function of a master by its base name, and the function that each word in
# a spare's name calls for
FUNCTIONS = (
    (r"SDF[HL]|DFF[HL]Q?N?", "flip-flop"),
    (r"INV",                 "inverter"),
    (r"NAND2",               "NAND2"),
    (r"NOR2",                "NOR2"),
    (r"AOI21",               "AOI21"),
    (r"OAI21",               "OAI21"),
    (r"XOR2",                "XOR2"),
    (r"HB[1-4]",             "hold delay"),
    (r"BUF",                 "buffer"),
    (r"TIELO",               "tie low"),
    (r"TIEHI",               "tie high"),
)
NAMED = {
    "sdfh":   "flip-flop",
    "inv":    "inverter",
    "nand2":  "NAND2",
    "nor2":   "NOR2",
    "aoi21":  "AOI21",
    "oai21":  "OAI21",
    "xor2":   "XOR2",
    "hold":   "hold delay",
    "buffer": "buffer",
    "branch": "buffer",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ATTRIBUTES = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "GENERATE": 2,
              "HALO": 4, "ROUTEHALO": 3, "UNPLACED": 0}
ORIENTS    = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COLUMNS    = ("instance", "master", "function", "cluster", "x_um", "y_um", "orient", "tie_cell", "tie_net")
USE_COLUMN = "use"
PLAN_HEAD  = ["cell", "pin", "connection", "purpose"]


class MapError(Exception):
    pass


# ==============================================================================
# LEF sizes and pins
# ==============================================================================

def read_lef(folder):
    sizes = {}
    pins = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        raise MapError(f"no LEF files in {folder}")
    for path in files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise MapError(f"{path}: unparsed SIZE of {macro}")
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = ["", "SIGNAL"]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin][1] = words[1]
    return sizes, pins


def signal_pins(pins, direction):
    return sorted(name for name, (way, use) in pins.items()
                  if way == direction and use not in ("POWER", "GROUND"))


def function_of(master):
    match = MASTER.match(master)
    if match:
        for pattern, function in FUNCTIONS:
            if re.fullmatch(pattern, match.group(1)):
                return function
    return None


# ==============================================================================
# DEF components and the nets of spare pins
# ==============================================================================

# Only spare components are kept, and of the nets only their connections,
# which is what keeps an 86 MB layout within seconds. Every component and
# every connection list is still parsed, and the counts are compared with
# those that the sections declare.
def read_def(path):
    units = None
    spares = {}
    pin_nets = {}
    section = None
    declared = 0
    count = 0
    statement = []
    start = 0
    net = None
    header = False
    seen = set()

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                        raise MapError(f"{path}:{number}: unparsed UNITS line")
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise MapError(f"{path}:{number}: unparsed {words[0]} line")
                    section, declared, count = words[0], int(words[1]), 0
                    seen.add(section)
                continue

            if line.startswith("END ") and line.split()[:2] == ["END", section]:
                if statement or net is not None:
                    raise MapError(f"{path}:{start}: statement not closed before END {section}")
                if count != declared:
                    raise MapError(f"{path}: {section} declares {declared} entries, {count} read")
                section = None
                continue

            if section == "COMPONENTS":
                if not statement:
                    start = number
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 4 or words[0] != "-" or words[-1] != ";":
                    raise MapError(f"{path}:{start}: unparsed component")
                count += 1
                master, place = component(words, path, start)
                if words[1].startswith("spare_"):
                    if place is None:
                        raise MapError(f"{path}:{start}: spare {words[1]} is not placed")
                    if words[1] in spares:
                        raise MapError(f"{path}:{start}: spare {words[1]} is placed twice")
                    spares[words[1]] = (master, place)
                continue

            # NETS: the connections come first, then attributes and wiring
            if net is None:
                words = line.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise MapError(f"{path}:{number}: unparsed net")
                net, header, start = words[1], True, number
                count += 1
                words = words[2:]
            elif header:
                words = line.split()
            else:
                words = None
            if words is not None:
                header = connections(words, net, spares, pin_nets, path, number)
            if line.rstrip().endswith(";"):
                net = None

    if section is not None:
        raise MapError(f"{path}: section {section} not closed")
    if units is None:
        raise MapError(f"{path}: no UNITS DISTANCE MICRONS line")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise MapError(f"{path}: no {needed} section")
    return units, spares, pin_nets


def component(words, path, line):
    index = 3
    place = None
    try:
        while words[index] != ";":
            if words[index] != "+":
                raise ValueError(words[index])
            key = words[index + 1]
            if key in PLACEMENTS:
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                    raise ValueError(key)
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif key in ATTRIBUTES:
                index += 2 + ATTRIBUTES[key] + (key == "HALO" and words[index + 2] == "SOFT")
            else:
                raise ValueError(key)
    except (IndexError, ValueError):
        raise MapError(f"{path}:{line}: component {words[1]}: unparsed attributes") from None
    if index != len(words) - 1:
        raise MapError(f"{path}:{line}: component {words[1]}: tokens after the closing semicolon")
    return words[2], place


# Returns whether the connection list goes on past this line.
def connections(words, net, spares, pin_nets, path, line):
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return False
        if word != "(":
            raise MapError(f"{path}:{line}: net {net}: unparsed connection")
        end = index + 3
        if words[end:end + 2] == ["+", "SYNTHESIZED"]:
            end += 2
        if end >= len(words) or words[end] != ")":
            raise MapError(f"{path}:{line}: net {net}: unparsed connection")
        if words[index + 1] in spares:
            pin_nets[(words[index + 1], words[index + 2])] = net
        index = end + 1
    return True


# ==============================================================================
# Used spares
# ==============================================================================

# The spares that a metal plan names, of its rows cell, pin, connection and
# purpose. Other cells of the plan are existing cells whose pins it moves.
def read_used(path):
    if not os.path.isfile(path):
        raise MapError(f"cannot read {path}")
    used = set()
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if not header:
                if fields != PLAN_HEAD:
                    raise MapError(f"{path}:{number}: the header is not {' '.join(PLAN_HEAD)}")
                header = True
            elif len(fields) != len(PLAN_HEAD) or not all(fields[:3]):
                raise MapError(f"{path}:{number}: expected {len(PLAN_HEAD)} fields")
            elif fields[0].startswith("spare_"):
                used.add(fields[0])
    if not used:
        raise MapError(f"{path} uses no spare")
    return used


# ==============================================================================
# Map
# ==============================================================================

# With a list of used spares, each row gains its use: free, the net that a
# used spare drives, or a tie cell's tie net. Inputs of used spares are no
# longer counted against the tie net.
def build_map(units, spares, pin_nets, sizes, pins, used=None):
    if not spares:
        raise MapError("no spare cell (spare_*) in the layout")
    if used:
        absent = sorted(used - set(spares))
        if absent:
            raise MapError(f"used spare {absent[0]} is not in the layout")

    clusters = defaultdict(lambda: {"spares": [], "ties": []})
    for name, (master, _) in spares.items():
        if master not in sizes or master not in pins:
            raise MapError(f"{name}: master {master} is in no LEF file")
        function = function_of(master)
        if function is None:
            raise MapError(f"{name}: master {master} is no known spare function")
        tie = TIE_NAME.match(name)
        spare = SPARE_NAME.match(name)
        if tie:
            if not function.startswith("tie"):
                raise MapError(f"{name}: master {master} is no tie cell")
            clusters[tie.group(1)]["ties"].append(name)
        elif spare:
            if spare.group(2) not in NAMED:
                raise MapError(f"{name}: function {spare.group(2)} of the name is unknown")
            if NAMED[spare.group(2)] != function:
                raise MapError(f"{name}: named {spare.group(2)}, but master {master} is a {function}")
            clusters[spare.group(1)]["spares"].append(name)
        else:
            raise MapError(f"{name}: name is neither spare_cNNN_<function>_<k> nor spare_cNNN_tie")

    rows = []
    inputs = 0
    tied = 0
    loose = []
    for cluster in sorted(clusters):
        members = clusters[cluster]
        if not members["ties"]:
            raise MapError(f"cluster {cluster} has no tie cell")
        if len(members["ties"]) > 1:
            raise MapError(f"cluster {cluster} has {len(members['ties'])} tie cells: {' '.join(sorted(members['ties']))}")
        if not members["spares"]:
            raise MapError(f"cluster {cluster} has a tie cell but no spare")
        tie = members["ties"][0]
        outputs = signal_pins(pins[spares[tie][0]], "OUTPUT")
        tie_net = pin_nets.get((tie, outputs[0])) if len(outputs) == 1 else None
        if tie_net is None:
            raise MapError(f"tie cell {tie} drives no net")

        for name in sorted(members["spares"], key=spare_order) + [tie]:
            master, (x, y, orient) = spares[name]
            row = (name, master, function_of(master), cluster,
                   f"{x / units:.3f}", f"{y / units:.3f}", orient, tie, tie_net)
            if used is not None:
                row += (tie_net if name == tie else use_of(name, master, used, pin_nets, pins),)
            rows.append(row)
            if name == tie or (used and name in used):
                continue
            for pin in signal_pins(pins[master], "INPUT"):
                inputs += 1
                if pin_nets.get((name, pin)) == tie_net:
                    tied += 1
                else:
                    loose.append(f"{name}/{pin}")
    return rows, clusters, inputs, tied, loose


def use_of(name, master, used, pin_nets, pins):
    driven = [pin_nets[(name, pin)] for pin in signal_pins(pins[master], "OUTPUT") if (name, pin) in pin_nets]
    if name in used:
        if not driven:
            raise MapError(f"used spare {name} drives no net")
        return " ".join(driven)
    if driven:
        raise MapError(f"{name} drives {driven[0]} but is not in the list of used spares")
    return "free"


def spare_order(name):
    match = SPARE_NAME.match(name)
    return match.group(2), int(match.group(3))


def summary(path, rows, clusters, inputs, tied, loose, sizes, used_path=None):
    spare_rows = [row for row in rows if not row[2].startswith("tie")]
    tie_rows = [row for row in rows if row[2].startswith("tie")]
    functions = Counter(row[2] for row in spare_rows)
    free = Counter(row[2] for row in spare_rows if used_path and row[-1] == "free")
    lines = [f"layout           {path}"]
    if used_path:
        lines.append(f"metal plan       {used_path}")
    lines += [
        f"clusters         {len(clusters):6d}",
        f"spare cells      {len(spare_rows):6d}  {sum(sizes[row[1]] for row in spare_rows):10.2f} um2",
    ]
    if used_path:
        lines += [f"  used           {len(spare_rows) - sum(free.values()):6d}",
                  f"  free           {sum(free.values()):6d}"]
    lines += [
        f"tie cells        {len(tie_rows):6d}  {sum(sizes[row[1]] for row in tie_rows):10.2f} um2",
        f"inputs tied      {tied:6d}  of {inputs} {'free ' if used_path else ''}spare inputs on their cluster's tie net",
        "",
    ]
    if used_path:
        lines.append(f"{'function':<16} {'cells':>6} {'used':>6} {'free':>6}")
        lines += [f"{function:<16} {functions[function]:6d} {functions[function] - free[function]:6d} "
                  f"{free[function]:6d}" for function in sorted(functions)]
    else:
        lines.append(f"{'function':<16} {'cells':>6}")
        lines += [f"{function:<16} {functions[function]:6d}" for function in sorted(functions)]
    if loose:
        lines += ["", "inputs off their tie net"] + [f"  {pin}" for pin in loose]
    return lines


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the spare map of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--used", metavar="PLAN", help="metal plan whose spare rows are the used spares")
    arguments = parser.parse_args()
    summary_file = arguments.summary or re.sub(r"(\.tsv)?$", "_summary.txt", arguments.out, count=1)

    try:
        if not os.path.isfile(arguments.def_file):
            raise MapError(f"cannot read {arguments.def_file}")
        sizes, pins = read_lef(arguments.lef)
        used = read_used(arguments.used) if arguments.used else None
        units, spares, pin_nets = read_def(arguments.def_file)
        rows, clusters, inputs, tied, loose = build_map(units, spares, pin_nets, sizes, pins, used)
    except (MapError, OSError, UnicodeDecodeError) as error:
        print(f"spare_map: FAIL {error}")
        # An older map would otherwise stand as if it were of this layout.
        for path in (arguments.out, summary_file):
            if os.path.exists(path):
                os.remove(path)
        return 1

    lines = summary(arguments.def_file, rows, clusters, inputs, tied, loose, sizes, arguments.used)
    columns = COLUMNS + (USE_COLUMN,) if used is not None else COLUMNS
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w") as handle:
        handle.write("\t".join(columns) + "\n")
        handle.writelines("\t".join(row) + "\n" for row in rows)
    with open(summary_file + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    os.replace(summary_file + ".new", summary_file)
    print("\n".join(lines))
    print(f"spare_map: {len(rows)} cells in {len(clusters)} clusters written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
