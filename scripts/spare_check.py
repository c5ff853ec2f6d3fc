#!/usr/bin/env python3
# ==============================================================================
# spare_check.py : spare clusters of a layout against their plan
# ==============================================================================

import argparse
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_wiring  # noqa: E402
from clock_wiring import ReadError  # noqa: E402

RULES          = ("names", "ties", "outputs", "scan", "distance", "counts", "wiring")
USED_RULES     = ("names", "ties", "used", "outputs", "scan", "distance", "counts", "wiring")
FILL_PREFIXES  = ("FILLER", "DECAP")
FLOP_PREFIXES  = ("SDFH",)
SPARE_PREFIX   = "spare_"
SPARE_NAME     = re.compile(r"spare_(c\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
PLAN_HEADER    = ["cluster", "instance", "master", "function", "x_um", "y_um", "orient", "region"]
CHAIN_HEADER   = ["chain", "clock", "position", "instance"]
USED_HEADER    = ["cell", "pin", "connection", "purpose"]
NEW_NET        = "new:"
TIE_NET        = re.compile(r"spare_c\d+_low$")
SCAN_INPUT     = "SI"
WIRING_START   = re.compile(r"^\s*\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")
WIRING_WORD    = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")
UNPLANNED_NET  = "metal_net_unplanned"
WIRING_STATUS  = {"ROUTED", "FIXED", "COVER", "SHIELD"}
TURNED         = {"E", "W", "FE", "FW"}
EXAMPLES       = 3
# M2 runs horizontally in the kit, on tracks 36 nm apart in y
M2_TRACK       = 36

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?"
                       r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def plain(name):
    return name.replace("\\", "")


def listed(items, count=EXAMPLES):
    items = list(items)
    text = ", ".join(items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


# ==============================================================================
# Reading
# ==============================================================================

def read_sizes(folder):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ReadError(f"{path}: unparsed SIZE of {macro}")
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        raise ReadError(f"no cell sizes in the LEF files of {folder}")
    return sizes


class Placement:
    def __init__(self):
        self.cells = {}
        self.special = {}


# Placement of every component and the wiring of every special net, read
# beside the net reader of clock_wiring, which keeps neither.
def read_placement(path):
    placement = Placement()
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith(("COMPONENTS ", "SPECIALNETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                if statement:
                    raise ReadError(f"{path}:{number}: statement not closed before END {section}")
                section = None
                continue

            if section == "COMPONENTS":
                if not line.strip():
                    continue
                if not line.rstrip().endswith(";"):
                    raise ReadError(f"{path}:{number}: component statement over several lines")
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    placement.cells[name] = (master, status, int(x), int(y), orient)
                elif "+ UNPLACED" in line or len(line.split()) == 4:
                    words = line.split()
                    placement.cells[words[1]] = (words[2], "UNPLACED", None, None, None)
                else:
                    raise ReadError(f"{path}:{number}: unparsed component {line.strip()[:80]}")
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = "".join(statement).split()
            statement = []
            if words[0] != "-":
                raise ReadError(f"{path}:{number}: unparsed special net")
            placement.special[words[1]] = special_elements(words)
    if section is not None:
        raise ReadError(f"{path}: section {section} not closed")
    if not placement.cells:
        raise ReadError(f"{path}: no components")
    return placement


# Special wiring compares as a multiset of its elements, each element the
# text from one NEW, or from the wiring status, to the next.
def special_elements(words):
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    elements = Counter()
    current = []
    body = words[index:-1]
    for position, word in enumerate(body):
        starts = word == "NEW" or (word == "+" and position + 1 < len(body) and body[position + 1] in WIRING_STATUS)
        if starts and current:
            elements[" ".join(current)] += 1
            current = []
        if word != "NEW":
            current.append(word)
    if current:
        elements[" ".join(current)] += 1
    return elements


def read_plan(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != PLAN_HEADER:
        raise ReadError(f"{path}: the header is not {' '.join(PLAN_HEADER)}")
    plan = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PLAN_HEADER):
            raise ReadError(f"{path}:{number}: expected {len(PLAN_HEADER)} fields")
        cluster, name, master, function, x, y, orient, _ = fields
        if name in plan:
            raise ReadError(f"{path}:{number}: {name} planned twice")
        try:
            plan[name] = (cluster, master, function, float(x), float(y), orient)
        except ValueError:
            raise ReadError(f"{path}:{number}: unparsed site")
    if not plan:
        raise ReadError(f"{path} plans no cells")
    return plan


def read_mix(path):
    mix = Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit():
                raise ReadError(f"{path}:{number}: expected function, master and count")
            mix[(words[0], words[1])] += int(words[2])
    if sum(count for (function, _), count in mix.items() if function == "tie") != 1:
        raise ReadError(f"{path} must hold exactly one tie cell")
    return mix


def read_chains(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != CHAIN_HEADER:
        raise ReadError(f"{path}: the header is not {' '.join(CHAIN_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_HEADER) or not fields[2].isdigit():
            raise ReadError(f"{path}:{number}: unparsed chain entry")
        rows.append(fields)
    if not rows:
        raise ReadError(f"{path} lists no registers")
    return rows


def read_used(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} not found")
    rows = []
    seen = set()
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if not header:
                if fields != USED_HEADER:
                    raise ReadError(f"{path}:{number}: the header is not {' '.join(USED_HEADER)}")
                header = True
                continue
            if len(fields) != len(USED_HEADER) or not all(fields[:3]):
                raise ReadError(f"{path}:{number}: expected {len(USED_HEADER)} fields")
            cell, pin, connection, _ = fields
            if (cell, pin) in seen:
                raise ReadError(f"{path}:{number}: {cell}/{pin} listed twice")
            if not connection.startswith(NEW_NET) and "/" not in connection:
                raise ReadError(f"{path}:{number}: connection {connection} is neither INSTANCE/PIN nor {NEW_NET}NAME")
            seen.add((cell, pin))
            rows.append((cell, pin, connection))
    if not header:
        raise ReadError(f"{path}: no header {' '.join(USED_HEADER)}")
    if not any(cell.startswith(SPARE_PREFIX) for cell, _, _ in rows):
        raise ReadError(f"{path} uses no spare")
    return rows


def pins_on_nets(layout, wanted):
    found = defaultdict(list)
    for name, net in layout.nets.items():
        for conn in net.conns:
            if conn in wanted:
                found[conn].append(name)
    return found


class Change:
    """A metal plan resolved on the base layout, with cells by DEF name."""

    def __init__(self, rows, base_layout, library):
        names = {plain(name): name for name in base_layout.components}
        self.rows = []
        self.masters = {}
        for cell, pin, connection in rows:
            if cell not in names:
                raise ReadError(f"{cell} of the metal plan is no cell of the base layout")
            master = base_layout.components[names[cell]]
            if pin not in library.master(master):
                raise ReadError(f"{cell} has no pin {pin}")
            self.rows.append((names[cell], pin, connection))
            self.masters[names[cell]] = master

        # INSTANCE/PIN is the net on that pin before the change
        references = {}
        for _, _, connection in self.rows:
            if not connection.startswith(NEW_NET):
                cell, pin = connection.rsplit("/", 1)
                if cell not in names:
                    raise ReadError(f"connection {connection}: {cell} is no cell of the base layout")
                references[connection] = (names[cell], pin)
        self.moved = {(cell, pin) for cell, pin, _ in self.rows if not cell.startswith(SPARE_PREFIX)}
        base_nets = pins_on_nets(base_layout, set(references.values()) | self.moved)

        self.targets = {}
        self.new_nets = set()
        self.touched = set()
        for cell, pin, connection in self.rows:
            if connection.startswith(NEW_NET):
                net = connection[len(NEW_NET):]
                if not net or net in base_layout.nets:
                    raise ReadError(f"new net {net} of {plain(cell)}/{pin} is a net of the base layout")
                self.new_nets.add(net)
            else:
                nets = base_nets.get(references[connection], [])
                if len(nets) != 1:
                    raise ReadError(f"connection {connection} is on {len(nets)} nets of the base layout")
                net = nets[0]
                self.touched.add(net)
            self.targets[(cell, pin)] = net

        self.left = {}
        for conn in sorted(self.moved):
            nets = base_nets.get(conn, [])
            if len(nets) > 1:
                raise ReadError(f"{plain(conn[0])}/{conn[1]} is on {len(nets)} nets of the base layout")
            self.left[conn] = nets[0] if nets else None
        self.touched |= {net for net in self.left.values() if net}

        self.used = sorted({cell for cell, _, _ in self.rows if cell.startswith(SPARE_PREFIX)})
        self.touched |= {f"spare_{cluster_of(name)[0]}_low" for name in self.used}
        self.flops = [name for name in self.used if self.masters[name].startswith(FLOP_PREFIXES)]


# ==============================================================================
# Geometry
# ==============================================================================

def box(cell, sizes, units):
    master, status, x, y, orient = cell
    if master not in sizes:
        raise ReadError(f"cell {master} has no size in the LEF files")
    width, height = (round(value * units) for value in sizes[master])
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def cluster_of(name):
    match = SPARE_NAME.match(name)
    if not match:
        return None, None
    return match.group(1), match.group(2) or match.group(3)


def cluster_centres(cells, mix, sizes, units):
    """Centres of the clusters that hold the whole mix."""
    members = defaultdict(list)
    for name, cell in cells.items():
        cluster, function = cluster_of(name)
        if cluster and cell[1] != "UNPLACED":
            members[cluster].append((function, cell))
    centres = {}
    for cluster, cluster_cells in sorted(members.items()):
        held = Counter((function, cell[0]) for function, cell in cluster_cells)
        if any(held[key] < count for key, count in mix.items()):
            continue
        boxes = [box(cell, sizes, units) for _, cell in cluster_cells]
        centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return centres, sorted(members)


def flip_flops(cells, sizes, units, control, distance, control_distance):
    flops = []
    for name, cell in sorted(cells.items()):
        if not cell[0].startswith(FLOP_PREFIXES) or name.startswith(SPARE_PREFIX) or cell[1] == "UNPLACED":
            continue
        x1, y1, x2, y2 = box(cell, sizes, units)
        is_control = plain(name).startswith(control)
        flops.append((plain(name), (x1 + x2) / 2, (y1 + y2) / 2,
                      (control_distance if is_control else distance) * units, is_control))
    return flops


def nearest(flops, centres):
    """Distance of every flip-flop to its nearest complete cluster, and that
    cluster."""
    points = sorted(centres.items())
    result = []
    for _, x, y, _, _ in flops:
        best = (float("inf"), None)
        for cluster, (cx, cy) in points:
            distance = abs(x - cx) + abs(y - cy)
            if distance < best[0]:
                best = (distance, cluster)
        result.append(best)
    return result


# ==============================================================================
# Rules
# ==============================================================================

def rule_names(spare, plan, placement, units):
    unplanned = sorted(name for name in spare if name not in plan)
    missing = sorted(name for name in plan if name not in spare)
    other_master = []
    moved = []
    for name in sorted(set(spare) & set(plan)):
        _, master, _, x_um, y_um, orient = plan[name]
        if spare[name] != master:
            other_master.append(f"{name} {spare[name]} for {master}")
        _, status, x, y, turned = placement.cells[name]
        if status == "UNPLACED" or (x, y, turned) != (round(x_um * units), round(y_um * units), orient):
            moved.append(name)
    ok = not (unplanned or missing or other_master or moved)
    text = (f"{len(spare)} spare and tie cells in the layout, {len(plan)} in the plan; "
            f"{counted(len(unplanned), 'cell')} not in the plan, {len(missing)} missing, "
            f"{len(other_master)} of another master, {len(moved)} off the planned site")
    details = []
    for label, items in (("not in the plan", unplanned), ("missing", missing),
                         ("of another master", other_master), ("off their site", moved)):
        if items:
            details.append(f"{label}: {listed(items)}")
    return ok, text, details


# Pins of used spares are left to the used rule.
def rule_ties(spare, layout, library, used=()):
    pin_nets = defaultdict(list)
    for net_name, net in layout.nets.items():
        for instance, pin in net.conns:
            if instance.startswith(SPARE_PREFIX):
                pin_nets[(instance, pin)].append(net_name)

    clusters = defaultdict(list)
    for name in spare:
        clusters[cluster_of(name)[0]].append(name)

    tied = 0
    cells = 0
    wrong = []
    open_inputs = []
    foreign = []
    undriven = []
    for cluster in sorted(clusters, key=str):
        tie = f"spare_{cluster}_tie"
        tie_net = f"spare_{cluster}_low"
        expected = set()
        for name in sorted(clusters[cluster]):
            if name == tie or name in used:
                continue
            cells += 1
            for pin in library.inputs(spare[name]):
                expected.add((name, pin))
                nets = pin_nets.get((name, pin), [])
                if not nets:
                    open_inputs.append(f"{name}/{pin}")
                elif nets != [tie_net] or cluster is None:
                    wrong.append(f"{name}/{pin} on {plain(nets[0])}")
                else:
                    tied += 1
        net = layout.nets.get(tie_net)
        drivers = [(tie, pin) for pin in library.outputs(spare[tie])] if tie in spare else []
        if net is None or len(drivers) != 1 or drivers[0] not in net.conns:
            undriven.append(tie_net)
        if net is not None:
            others = sorted(conn for conn in set(net.conns) - expected - set(drivers) if conn[0] not in used)
            foreign += [f"{plain(instance)}/{pin} on {tie_net}" for instance, pin in others]

    ok = not (wrong or open_inputs or foreign or undriven)
    if ok:
        text = (f"{tied} inputs of {cells} {'free ' if used else ''}spare cells on their cluster's tie net, "
                f"{len(clusters)} tie nets each driven by its tie cell and holding no other pin")
    else:
        text = (f"{counted(len(wrong), 'input')} on another net, {len(open_inputs)} open, "
                f"{counted(len(foreign), 'other pin')} on tie nets, "
                f"{counted(len(undriven), 'tie net')} not driven by the cluster's tie cell")
    details = []
    for label, items in (("on another net", wrong), ("open", open_inputs),
                         ("other pins", foreign), ("not driven", undriven)):
        if items:
            details.append(f"{label}: {listed(items)}")
    return ok, text, details, pin_nets


def rule_used(change, spare, layout, library):
    missing = [name for name in change.used if name not in spare]
    unlisted = [f"{name}/{pin}" for name in change.used if name in spare
                for pin in library.inputs(spare[name]) + library.outputs(spare[name])
                if (name, pin) not in change.targets]

    nets = pins_on_nets(layout, set(change.targets))
    off = []
    tied = 0
    moved_off = []
    for (cell, pin), net in sorted(change.targets.items()):
        found = nets.get((cell, pin), [])
        if found == [net]:
            continue
        where = plain(found[0]) if found else "no net"
        text = f"{plain(cell)}/{pin} on {where} for {plain(net)}"
        if (cell, pin) in change.moved:
            moved_off.append(text)
        else:
            off.append(text)
            tied += found == [f"spare_{cluster_of(cell)[0]}_low"]

    spare_pins = len(change.targets) - len(change.moved)
    ok = not (missing or unlisted or off or moved_off)
    if ok:
        text = (f"{spare_pins} pins of {len(change.used)} used spares and "
                f"{counted(len(change.moved), 'moved pin')} of existing cells on their planned nets; "
                f"every signal pin of the used spares listed")
    else:
        text = (f"{counted(len(off), 'pin')} of the used spares off the planned net ({tied} on the tie net), "
                f"{len(unlisted)} unlisted, {counted(len(moved_off), 'moved pin')} off the planned net, "
                f"{counted(len(missing), 'used spare')} not in the layout")
    details = []
    for label, items in (("off the planned net", off), ("unlisted", unlisted),
                         ("moved pins off the planned net", moved_off), ("not in the layout", missing)):
        if items:
            details.append(f"{label}: {listed(items)}")
    return ok, text, details


def rule_outputs(spare, library, pin_nets, used=()):
    count = 0
    connected = []
    for name in sorted(spare):
        if cluster_of(name)[1] == "tie" or name in used:
            continue
        for pin in library.outputs(spare[name]):
            count += 1
            if (name, pin) in pin_nets:
                connected.append(f"{name}/{pin} on {plain(pin_nets[(name, pin)][0])}")
    if connected:
        return False, f"{counted(len(connected), 'output')} of {count} on a net", [f"connected: {listed(connected)}"]
    return True, f"{count} outputs of the {'free ' if used else ''}spare cells open", []


def rule_scan(spare, chains):
    names = {plain(name) for name in spare}
    found = [f"{instance} (chain {chain})" for chain, _, _, instance in chains
             if instance in names or instance.startswith(SPARE_PREFIX)]
    chain_count = len({row[0] for row in chains})
    if found:
        return False, f"{counted(len(found), 'spare')} in the chain table of {len(chains)} registers", \
            [f"in a chain: {listed(found)}"]
    return True, (f"no spare among the {len(chains)} registers of {chain_count} chains; no spare pin reaches "
                  f"a scan input, since the tie and output rules keep spare pins off every other net"), []


# A used flip-flop stands in its chain just before the register whose scan
# input the plan puts on the flip-flop's output, or last when there is none.
def rule_scan_used(change, chains, library):
    used = {plain(name) for name in change.flops}
    found = [f"{instance} (chain {chain})" for chain, _, _, instance in chains
             if instance.startswith(SPARE_PREFIX) and instance not in used]

    order = defaultdict(list)
    for chain, _, position, instance in chains:
        order[chain].append((int(position), instance))
    following = {}
    places = Counter()
    for chain, entries in order.items():
        entries.sort()
        for index, (_, instance) in enumerate(entries):
            places[instance] += 1
            following[instance] = (chain, entries[index + 1][1] if index + 1 < len(entries) else None)

    missing = []
    misplaced = []
    for name in change.flops:
        if places[plain(name)] == 0:
            missing.append(plain(name))
            continue
        outputs = {change.targets[(name, pin)] for pin in library.outputs(change.masters[name])
                   if (name, pin) in change.targets}
        fed = sorted(plain(cell) for cell, pin, _ in change.rows
                     if pin == SCAN_INPUT and change.targets[(cell, pin)] in outputs)
        chain, after = following[plain(name)]
        if places[plain(name)] > 1:
            misplaced.append(f"{plain(name)} in the chain table {places[plain(name)]} times")
        elif len(fed) > 1 or (fed[0] if fed else None) != after:
            misplaced.append(f"{plain(name)} (chain {chain}) before {after or 'the chain end'}, "
                             f"plan {' '.join(fed) or 'the chain end'}")

    chain_count = len(order)
    if found or missing or misplaced:
        text = (f"{counted(len(found), 'spare')} in the chain table of {len(chains)} registers but not used, "
                f"{counted(len(missing), 'used flip-flop')} missing, {len(misplaced)} out of place")
        details = [f"{label}: {listed(items)}" for label, items in
                   (("not used", found), ("missing", missing), ("out of place", misplaced)) if items]
        return False, text, details
    return True, (f"{counted(len(change.flops), 'used flip-flop')} among the {len(chains)} registers of "
                  f"{chain_count} chains, each just before the register that the plan feeds from it; "
                  f"no free spare in a chain"), []


def rule_distance(placement, mix, sizes, units, options, control):
    centres, clusters = cluster_centres(placement.cells, mix, sizes, units)
    flops = flip_flops(placement.cells, sizes, units, control, options.distance_um, options.control_distance_um)
    if not flops:
        raise ReadError("no placed flip-flops in the layout")
    distances = nearest(flops, centres)
    over = []
    worst = {}
    for flop, (distance, cluster) in zip(flops, distances):
        name, _, _, limit, is_control = flop
        if distance > limit:
            over.append((distance / limit, name, distance, limit, cluster))
        if distance > worst.get(is_control, (-1,))[0]:
            worst[is_control] = (distance, name, cluster)
    over.sort(key=lambda item: (-item[0], item[1]))

    def worst_text(is_control, limit):
        count = sum(1 for flop in flops if flop[4] == is_control)
        label = "control flip-flops" if is_control else "other flip-flops"
        if is_control not in worst:
            return f"no {label}"
        distance, name, cluster = worst[is_control]
        return f"{count} {label}, limit {limit:g} um, worst {distance / units:.3f} um at {name} near {cluster}"

    text = (f"{counted(len(over), 'flip-flop')} too far; {len(centres)} of {len(clusters)} clusters complete; "
            f"{worst_text(False, options.distance_um)}; {worst_text(True, options.control_distance_um)}")
    details = [f"too far: {name} {distance / units:.3f} um > {limit / units:g} um"
               for _, name, distance, limit, _ in over[:EXAMPLES]]
    return not over, text, details, worst


# A change on the spares adds no tie net, so its tie nets are those that
# the layout still holds.
def rule_counts(spare, layout, base_layout, placement, base_placement, options, change=None):
    clusters = {cluster_of(name)[0] for name in spare}
    ties = sum(1 for name in spare if cluster_of(name)[1] == "tie")
    removed = [name for name, cell in base_placement.cells.items()
               if is_fill(cell[0]) and name not in placement.cells]
    added = [name for name, cell in placement.cells.items()
             if is_fill(cell[0]) and name not in base_placement.cells]
    if change:
        tie_nets = [name for name in layout.nets if TIE_NET.match(name)]
    else:
        tie_nets = [name for name in layout.nets if name not in base_layout.nets]
    figures = (("clusters", len(clusters), options.clusters),
               ("spare cells", len(spare) - ties, options.spare_cells),
               ("tie cells", ties, options.tie_cells),
               ("fill removed", len(removed), options.fill_removed),
               ("fill added", len(added), options.fill_added),
               ("tie nets", len(tie_nets), options.tie_nets))
    wrong = [f"{label} {found} (plan {planned})" for label, found, planned in figures if found != planned]
    if wrong:
        return False, ", ".join(wrong), []
    return True, ", ".join(f"{label} {found}" for label, found, _ in figures) + ", as planned", []


# The nets of 1.3 are compared shape by shape. Pins of spare cells are
# left out of the pin comparison, because the tie and output rules judge
# them. With a metal plan, the moved pins are left to the used rule, and
# spare cells, fill and tie nets of the base to the names and counts rules.
def rule_wiring(layout, base_layout, library, placement, base_placement, plan, sizes, options, change=None):
    units = layout.units
    moved_pins = change.moved if change else set()
    other_wiring = []
    other_pins = []
    removed_nets = []
    for name, base_net in base_layout.nets.items():
        net = layout.nets.get(name)
        if net is None:
            if not (change and TIE_NET.match(name)):
                removed_nets.append(plain(name))
            continue
        before = clock_wiring.wiring_shapes(base_layout, library, name)
        after = clock_wiring.wiring_shapes(layout, library, name)
        if before != after or base_net.rule != net.rule:
            text, examples = clock_wiring.difference(before, after, units, 1)
            other_wiring.append((plain(name), text, examples))
        pins = {conn for conn in net.conns if not conn[0].startswith(SPARE_PREFIX) and conn not in moved_pins}
        base_pins = set(base_net.conns)
        if change:
            base_pins = {conn for conn in base_pins if not conn[0].startswith(SPARE_PREFIX) and conn not in moved_pins}
        if pins != base_pins:
            other_pins.append(plain(name))

    special = []
    for name, elements in base_placement.special.items():
        if placement.special.get(name) != elements:
            special.append(plain(name))
    special += [plain(name) for name in placement.special if name not in base_placement.special]

    new_nets = sorted(name for name in layout.nets if name not in base_layout.nets)
    wired = sum(1 for name in new_nets if layout.nets[name].wiring)

    # Fill of 1.3 may leave only where a planned spare stands
    spare_boxes = defaultdict(list)
    for name, (_, master, _, x_um, y_um, orient) in plan.items():
        spare_box = box((master, "PLACED", round(x_um * units), round(y_um * units), orient), sizes, units)
        spare_boxes[spare_box[1]].append(spare_box)
    moved = []
    other_master = []
    removed_cells = []
    for name, cell in base_placement.cells.items():
        if change and name.startswith(SPARE_PREFIX):
            continue
        now = placement.cells.get(name)
        if now is None:
            if change and is_fill(cell[0]):
                continue
            if is_fill(cell[0]) and cell[1] != "UNPLACED":
                x1, y1, x2, y2 = box(cell, sizes, units)
                if any(b[0] < x2 and x1 < b[2] and b[1] < y2 and y1 < b[3] for b in spare_boxes.get(y1, [])):
                    continue
            removed_cells.append(plain(name))
        elif now[0] != cell[0]:
            other_master.append(plain(name))
        elif now[1:] != cell[1:]:
            moved.append(plain(name))
    added_cells = [plain(name) for name, cell in placement.cells.items()
                   if name not in base_placement.cells and not name.startswith(SPARE_PREFIX) and not is_fill(cell[0])]

    base_label = "base" if change else "1.3"
    problems = ((f"{base_label} nets removed", removed_nets), ("nets with other pins", other_pins),
                ("special nets with other wiring", special), ("cells moved", moved),
                ("cells of another master", other_master), ("cells removed", removed_cells),
                ("cells added", added_cells))
    faults = [f"{len(items)} {label}" for label, items in problems if items]
    text = (f"{counted(len(other_wiring), 'existing net')} with other wiring (plan {options.nets_changed}) of "
            f"{len(base_layout.nets)} compared")

    # clock_wiring calls the two layouts base and eco
    def named(text):
        if change:
            return text.replace("only in eco", "only in layout")
        return text.replace("only in base", "only in 1.3").replace("only in eco", "only in spares")

    if change:
        changed = {name for name, _, _ in other_wiring}
        touched = {plain(net) for net in change.touched}
        outside = [entry for entry in other_wiring if entry[0] not in touched]
        unchanged = sorted(touched - changed)
        unplanned = [plain(name) for name in new_nets if name not in change.new_nets]
        missing = sorted(plain(name) for name in change.new_nets if name not in layout.nets)
        unwired = sorted(plain(name) for name in change.new_nets if name in layout.nets and not layout.nets[name].wiring)
        planned = (("unchanged touched nets", unchanged), ("new nets not in the plan", unplanned),
                   ("new nets of the plan missing", missing), ("new nets unwired", unwired))
        ok = (len(other_wiring) == options.nets_changed and not outside
              and not any(items for _, items in problems + planned))
        text += (f", {len(outside)} outside the {len(change.touched)} touched nets of the plan, "
                 f"{len(unchanged)} of these unchanged; {len(new_nets)} new nets, {len(unplanned)} not in the plan, "
                 f"{len(missing)} of the plan missing, {len(unwired)} unwired; ")
        text += ", ".join(faults) if faults else (
            f"{len(base_placement.special)} special nets and the pins of every net as in the base but the "
            f"moved pins; no cell moved, resized, removed or added")
        shown = outside
    else:
        planned = ()
        ok = len(other_wiring) == options.nets_changed and not any(items for _, items in problems)
        text += f"; {len(new_nets)} new nets apart, {wired} of them wired; "
        text += ", ".join(faults) if faults else (
            f"{len(base_placement.special)} special nets and the pins of every net as in 1.3; "
            f"no 1.3 cell moved, resized or removed but fill under spares")
        shown = other_wiring

    details = []
    for name, difference, examples in shown[:EXAMPLES]:
        details.append(f"other wiring: {name} {named(difference)}")
        details += [f"  {named(line.strip())}" for line in examples]
    details += [f"{label}: {listed(items)}" for label, items in problems + planned if items]
    return ok, text, details


# ==============================================================================
# Check
# ==============================================================================

def load(options):
    for path in (options.def_file, options.base, options.plan, options.mix, options.chains):
        if not os.path.isfile(path):
            raise ReadError(f"{path} not found")
    library = clock_wiring.Library(options.lef)
    sizes = read_sizes(options.lef)
    layout = clock_wiring.read_def(options.def_file)
    base_layout = clock_wiring.read_def(options.base)
    if layout.units != base_layout.units:
        raise ReadError(f"the layouts have {layout.units} and {base_layout.units} units per micron")
    placement = read_placement(options.def_file)
    base_placement = read_placement(options.base)
    return library, sizes, layout, base_layout, placement, base_placement


def check(options, say):
    started = time.time()
    library, sizes, layout, base_layout, placement, base_placement = load(options)
    plan = read_plan(options.plan)
    mix = read_mix(options.mix)
    chains = read_chains(options.chains)
    units = layout.units
    control = tuple(prefix + "." for prefix in options.control.split())
    if not control:
        raise ReadError("no control modules given")
    change = Change(read_used(options.used), base_layout, library) if options.used else None
    rules = USED_RULES if change else RULES
    say(f"spare_check: layout {options.def_file}, {len(layout.components)} cells, {len(layout.nets)} nets")
    say(f"spare_check: {'base' if change else '1.3 '}   {options.base}, "
        f"{len(base_layout.components)} cells, {len(base_layout.nets)} nets")
    if change:
        say(f"spare_check: used   {options.used}, {len(change.used)} spares used, "
            f"{counted(len(change.moved), 'pin')} of existing cells moved, {len(change.new_nets)} new nets")

    spare = {name: master for name, master in layout.components.items() if name.startswith(SPARE_PREFIX)}
    for master in set(spare.values()):
        library.master(master)
    used = set(change.used) if change else set()

    results = {}
    results["names"] = rule_names(spare, plan, placement, units)
    ok, text, details, pin_nets = rule_ties(spare, layout, library, used)
    results["ties"] = (ok, text, details)
    if change:
        results["used"] = rule_used(change, spare, layout, library)
        results["scan"] = rule_scan_used(change, chains, library)
    else:
        results["scan"] = rule_scan(spare, chains)
    results["outputs"] = rule_outputs(spare, library, pin_nets, used)
    ok, text, details, worst = rule_distance(placement, mix, sizes, units, options, control)
    results["distance"] = (ok, text, details)
    results["counts"] = rule_counts(spare, layout, base_layout, placement, base_placement, options, change)
    results["wiring"] = rule_wiring(layout, base_layout, library, placement, base_placement, plan, sizes,
                                    options, change)

    say("")
    for rule in rules:
        ok, text, details = results[rule]
        say(f"spare_check: {'PASS' if ok else 'FAIL'} {rule:<8} {text}")
        for line in details:
            say(f"    {line}")
    say("")

    # Summary
    spare_area = 0.0
    tie_area = 0.0
    for name, master in spare.items():
        width, height = sizes[master]
        if cluster_of(name)[1] == "tie":
            tie_area += width * height
        else:
            spare_area += width * height
    clusters = {cluster_of(name)[0] for name in spare}
    ties = sum(1 for name in spare if cluster_of(name)[1] == "tie")
    say(f"spare_check: clusters {len(clusters)}, spare cells {len(spare) - ties}, "
        f"spare area {spare_area:.2f} um2, tie area {tie_area:.2f} um2")
    for is_control, label, limit in ((False, "worst distance        ", options.distance_um),
                                     (True, "worst control distance", options.control_distance_um)):
        if is_control in worst:
            distance, name, _ = worst[is_control]
            say(f"spare_check: {label} {distance / units:6.3f} um, limit {limit:g} um, at {name}")
    if change:
        for line in spare_use(spare, used, mix):
            say(line)

    failed = [rule for rule in rules if not results[rule][0]]
    seconds = time.time() - started
    if failed:
        say(f"spare_check: FAIL {len(failed)} of {len(rules)} rules ({', '.join(failed)}), {seconds:.0f} s")
        return 1
    say(f"spare_check: PASS all {len(rules)} rules, {seconds:.0f} s")
    return 0


# Clusters that still hold their whole mix free are counted, not listed.
def spare_use(spare, used, mix):
    functions = list(dict.fromkeys(function for function, _ in mix if function != "tie"))
    whole = Counter()
    for (function, _), count in mix.items():
        whole[function] += count
    free = defaultdict(Counter)
    taken = Counter()
    for name in spare:
        cluster, function = cluster_of(name)
        if function == "tie":
            continue
        counts = free[cluster]
        if name in used:
            taken[function] += 1
        else:
            counts[function] += 1
    free_total = Counter()
    for counts in free.values():
        free_total.update(counts)

    def by_function(counts):
        return ", ".join(f"{function} {counts[function]}" for function in functions if counts[function])

    lines = [f"spare_check: used spares {sum(taken.values())}: {by_function(taken) or 'none'}",
             f"spare_check: free spares {sum(free_total.values())}: {by_function(free_total)}"]
    partial = sorted(cluster for cluster, counts in free.items()
                     if any(counts[function] != whole[function] for function in functions))
    lines.append(f"spare_check: free spares by cluster, {len(free) - len(partial)} clusters with the whole "
                 f"mix of {sum(whole[function] for function in functions)} free and these:")
    lines.append("    cluster " + " ".join(f"{function:>6}" for function in functions))
    lines += [f"    {cluster:<7} " + " ".join(f"{free[cluster][function]:6d}" for function in functions)
              for cluster in partial]
    return lines


# ==============================================================================
# Bad copies
# ==============================================================================

class Text:
    """Lines of a DEF with the statements of its components and nets."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.components = {}
        self.nets = {}
        self.heads = {}
        self.units = None
        section = None
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    self.heads[section] = index
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if start is None and words and words[0] == "-":
                start = index
            if start is not None and line.rstrip().endswith(";"):
                name = self.lines[start].split()[1]
                (self.components if section == "COMPONENTS" else self.nets)[name] = (start, index)
                start = None
        if set(self.heads) != {"COMPONENTS", "NETS"} or not self.units:
            raise ReadError(f"{path}: no units, COMPONENTS or NETS section")

    def write(self, path, edits, dropped_components=0, dropped_nets=0):
        counts = {"COMPONENTS": dropped_components, "NETS": dropped_nets}
        for section, dropped in counts.items():
            if dropped:
                index = self.heads[section]
                words = self.lines[index].split()
                edits[index] = f"{section} {int(words[1]) - dropped} ;\n"
        with open(path, "w") as handle:
            for index, line in enumerate(self.lines):
                handle.write(edits.get(index, line))


def link(target, path):
    if os.path.lexists(path):
        os.remove(path)
    os.symlink(os.path.abspath(target), path)


def move_pin(text, edits, conn, source, target):
    start, end = text.nets[source]
    for index in range(start, end + 1):
        line = edits.get(index, text.lines[index])
        if conn in line:
            edits[index] = line.replace(conn + " ", "").replace(conn, "")
            break
    else:
        raise ReadError(f"{conn} is not on {source}")
    start, _ = text.nets[target]
    line = edits.get(start, text.lines[start])
    head, rest = line.split(f"- {target}", 1)
    edits[start] = f"{head}- {target} {conn}{rest}"


# A net statement as its connection lines and its wiring lines, which in
# the flow's DEF start on a line of their own
def net_parts(text, name):
    start, end = text.nets[name]
    lines = text.lines[start:end + 1]
    split = next((index for index, line in enumerate(lines) if WIRING_START.match(line)), len(lines))
    if split == len(lines) and any(WIRING_WORD.search(line) for line in lines):
        raise ReadError(f"net {plain(name)}: wiring not on a line of its own")
    return start, end, lines[:split], lines[split:]


def set_wiring(text, edits, name, wiring):
    start, end, head, _ = net_parts(text, name)
    last = re.sub(r"\s*;\s*$", "", head[-1].rstrip("\n"))
    lines = head[:-1] + ([last + "\n"] + wiring if wiring else [last + " ;\n"])
    edits[start] = "".join(lines)
    for index in range(start + 1, end + 1):
        edits[index] = ""


# Each copy carries one small edit aimed at one rule. The distance copy
# drops the complete cluster that alone serves the most flip-flops, and
# where no cluster serves any flip-flop alone it drops, one at a time, the
# cluster nearest the flip-flop with the least margin until one does.
def write_bad_copies(options, say):
    library = clock_wiring.Library(options.lef)
    sizes = read_sizes(options.lef)
    text = Text(options.def_file)
    placement = read_placement(options.def_file)
    plan = read_plan(options.plan)
    mix = read_mix(options.mix)
    units = text.units
    control = tuple(prefix + "." for prefix in options.control.split())
    change = None
    if options.used:
        base_layout = clock_wiring.read_def(options.base)
        change = Change(read_used(options.used), base_layout, library)
    used = set(change.used) if change else set()
    cases = {}

    first = sorted(plan, key=lambda name: (plan[name][0], name))
    flop = next(name for name in first if plan[name][2] != "tie" and plan[name][1].startswith(FLOP_PREFIXES)
                and name not in used)
    cluster = plan[flop][0]
    other_cluster = sorted({entry[0] for entry in plan.values()} - {cluster})[0]

    # names: a spare renamed in the components and the nets
    function = plan[flop][2]
    count = sum(number for (mix_function, _), number in mix.items() if mix_function == function)
    renamed = f"spare_{cluster}_{function}_{count}"
    edits = {}
    start, _ = text.components[flop]
    edits[start] = text.lines[start].replace(f" {flop} ", f" {renamed} ", 1)
    for net_start, net_end in text.nets.values():
        for index in range(net_start, net_end + 1):
            if f"( {flop} " in text.lines[index]:
                edits[index] = text.lines[index].replace(f"( {flop} ", f"( {renamed} ")
    cases["names"] = (edits, 0, 0, f"{flop} renamed {renamed}")

    # ties: the flip-flop's clock moved to the next cluster's tie net
    flop_master = placement.cells[flop][0]
    pin = next(pin for pin in library.inputs(flop_master) if library.is_sink(flop_master, pin))
    edits = {}
    conn = f"( {flop} {pin} )"
    start, end = text.nets[f"spare_{cluster}_low"]
    index = next(index for index in range(start, end + 1) if conn in text.lines[index])
    edits[index] = text.lines[index].replace(conn + " ", "").replace(conn, "")
    start, _ = text.nets[f"spare_{other_cluster}_low"]
    edits[start] = text.lines[start].replace(f" spare_{other_cluster}_low ", f" spare_{other_cluster}_low {conn} ", 1)
    cases["ties"] = (edits, 0, 0, f"{flop}/{pin} moved to spare_{other_cluster}_low")

    # outputs: the flip-flop's output put on the first net of 1.3
    output = library.outputs(flop_master)[0]
    net_name = next(name for name in text.nets if not name.startswith(SPARE_PREFIX))
    start, _ = text.nets[net_name]
    edits = {start: text.lines[start].replace(f" {net_name} ", f" {net_name} ( {flop} {output} ) ", 1)}
    cases["outputs"] = (edits, 0, 0, f"{flop}/{output} put on {plain(net_name)}")

    # counts: the first new fill cell dropped
    fill = next(name for name in text.components if name.startswith("fill_for_spare_"))
    start, _ = text.components[fill]
    cases["counts"] = ({start: ""}, 1, 0, f"fill {fill} dropped")

    # wiring: the first horizontal M2 segment of an existing net one track up
    segment = re.compile(r"^(\s+(?:NEW|\+ ROUTED) M2 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \)\s*)$")
    planned_nets = (change.touched | change.new_nets) if change else set()
    edits = {}
    for name, (start, end) in text.nets.items():
        if name.startswith(SPARE_PREFIX) or name in planned_nets:
            continue
        for index in range(start, end + 1):
            match = segment.match(text.lines[index])
            if match:
                edits[index] = f"{match.group(1)}{int(match.group(2)) + M2_TRACK}{match.group(3)}"
                break
        if edits:
            break
    if not edits:
        raise ReadError(f"{options.def_file}: no horizontal M2 segment to move")
    cases["wiring"] = (edits, 0, 0, f"one M2 segment of {plain(name)} moved up by {M2_TRACK} nm")

    # distance: whole clusters dropped
    centres, _ = cluster_centres(placement.cells, mix, sizes, units)
    flops = flip_flops(placement.cells, sizes, units, control, options.distance_um, options.control_distance_um)
    dropped = []
    kept = {cluster_of(name)[0] for name in used}
    while centres:
        alone = Counter()
        for _, x, y, limit, _ in flops:
            near = [key for key, (cx, cy) in centres.items() if abs(x - cx) + abs(y - cy) <= limit]
            if len(near) == 1 and near[0] not in kept:
                alone[near[0]] += 1
        if alone:
            dropped.append(min(alone, key=lambda key: (-alone[key], key)))
            break
        distances = nearest(flops, centres)
        free = [index for index in range(len(flops)) if distances[index][1] not in kept]
        if not free:
            raise ReadError("every cluster that is nearest a flip-flop holds a used spare")
        margin = max(free, key=lambda index: (distances[index][0] / flops[index][3], flops[index][0]))
        dropped.append(distances[margin][1])
        del centres[distances[margin][1]]
    edits = {}
    cells_dropped = 0
    for name, (start, _) in text.components.items():
        if cluster_of(name)[0] in dropped:
            edits[start] = ""
            cells_dropped += 1
    for name in dropped:
        start, end = text.nets[f"spare_{name}_low"]
        for index in range(start, end + 1):
            edits[index] = ""
    cases["distance"] = (edits, cells_dropped, len(dropped), f"clusters {' '.join(dropped)} dropped, {cells_dropped} cells")

    tables = {}
    lists = {}
    if change:
        used_cases(options, text, change, library, cases, tables, lists)

    # Folders of the copies
    names = list(RULES) + [case for case in list(cases) + list(tables) + list(lists) if case not in RULES]
    names = list(dict.fromkeys(names))
    for case in names:
        folder = os.path.join(options.bad_copies, case)
        os.makedirs(folder, exist_ok=True)
        for name in ("spare.def", "plan.tsv", "scan_chains.tsv", "used.tsv"):
            path = os.path.join(folder, name)
            if os.path.lexists(path):
                os.remove(path)

    # scan: the flip-flop appended to the last chain
    folder = os.path.join(options.bad_copies, "scan")
    rows = read_chains(options.chains)
    chain, clock = rows[-1][0], rows[-1][1]
    position = 1 + max(int(row[2]) for row in rows if row[0] == chain)
    with open(options.chains) as source, open(os.path.join(folder, "scan_chains.tsv"), "w") as handle:
        handle.write(source.read().rstrip("\n") + f"\n{chain}\t{clock}\t{position}\t{flop}\n")
    link(options.def_file, os.path.join(folder, "spare.def"))
    link(options.plan, os.path.join(folder, "plan.tsv"))
    notes = {"scan": f"{flop} appended to chain {chain}"}

    for case, (lines, note) in list(tables.items()) + list(lists.items()):
        folder = os.path.join(options.bad_copies, case)
        name = "scan_chains.tsv" if case in tables else "used.tsv"
        with open(os.path.join(folder, name), "w") as handle:
            handle.writelines(lines)
        link(options.def_file, os.path.join(folder, "spare.def"))
        notes[case] = note
    for case, (edits, components_dropped, nets_dropped, note) in cases.items():
        folder = os.path.join(options.bad_copies, case)
        text.write(os.path.join(folder, "spare.def"), edits, components_dropped, nets_dropped)
        notes[case] = note
    width = max(8, *(len(case) for case in names))
    for case in names:
        folder = os.path.join(options.bad_copies, case)
        for name, source in (("plan.tsv", options.plan), ("scan_chains.tsv", options.chains),
                             ("used.tsv", options.used)):
            if source and not os.path.lexists(os.path.join(folder, name)):
                link(source, os.path.join(folder, name))
        with open(os.path.join(folder, "edit.txt"), "w") as handle:
            handle.write(notes[case] + "\n")
        say(f"spare_check: bad copy {case:<{width}} {notes[case]}")
    return 0


# The copies for a metal plan, each with one edit aimed at one part of the
# used, scan or wiring rule. The unrouted and unwired copies are edits of
# routed wiring, which a layout without it already lacks.
def used_cases(options, text, change, library, cases, tables, lists):
    inputs = [(cell, pin) for cell, pin, _ in change.rows
              if cell in change.used and pin in library.inputs(change.masters[cell])]
    if not inputs:
        raise ReadError(f"{options.used} wires no input of a used spare")

    # used-tied: a used spare input left on its cluster's tie net
    cell, pin = inputs[0]
    tie_net = f"spare_{cluster_of(cell)[0]}_low"
    edits = {}
    move_pin(text, edits, f"( {cell} {pin} )", change.targets[(cell, pin)], tie_net)
    cases["used-tied"] = (edits, 0, 0, f"{cell}/{pin} left on {tie_net}")

    # used-rewired: a used spare input put on the net of another input of its cell
    wrong = [(cell, pin, change.targets[(cell, other)]) for cell, pin in inputs for other in
             library.inputs(change.masters[cell])
             if (cell, other) in change.targets and change.targets[(cell, other)] != change.targets[(cell, pin)]]
    if not wrong:
        raise ReadError(f"{options.used} puts no two inputs of a used spare on different nets")
    cell, pin, net = wrong[0]
    edits = {}
    move_pin(text, edits, f"( {cell} {pin} )", change.targets[(cell, pin)], net)
    cases["used-rewired"] = (edits, 0, 0, f"{cell}/{pin} put on {plain(net)} for {plain(change.targets[(cell, pin)])}")

    # used-unmoved: the first moved pin of an existing cell left on its base net
    moved = [(cell, pin) for cell, pin, _ in change.rows if (cell, pin) in change.moved and change.left[(cell, pin)]]
    if not moved:
        raise ReadError(f"{options.used} moves no pin of an existing cell off a net")
    cell, pin = moved[0]
    edits = {}
    move_pin(text, edits, f"( {cell} {pin} )", change.targets[(cell, pin)], change.left[(cell, pin)])
    cases["used-unmoved"] = (edits, 0, 0, f"{plain(cell)}/{pin} left on {plain(change.left[(cell, pin)])}")

    # used-unlisted: the row of a used spare input dropped from the plan,
    # one on a new net that another row names, so that no net leaves the plan
    named = Counter(connection for _, _, connection in change.rows)
    row = next((row for row in change.rows if (row[0], row[1]) in inputs and row[2].startswith(NEW_NET)
                and named[row[2]] > 1 and sum(1 for other in change.rows if other[0] == row[0]) > 1), None)
    if row is None:
        raise ReadError(f"{options.used} has no used spare input on a new net that another row names")
    with open(options.used) as handle:
        lines = handle.readlines()
    key = "\t".join(row) + "\t"
    kept = [line for line in lines if not line.startswith(key)]
    if len(kept) != len(lines) - 1:
        raise ReadError(f"{options.used}: no single row {key.strip()}")
    lists["used-unlisted"] = (kept, f"row {row[0]} {row[1]} dropped from the plan")

    # scan-unchained and scan-reordered: the used flip-flop dropped from the
    # chain table, and swapped with the register after it
    if not change.flops:
        raise ReadError(f"{options.used} uses no spare flip-flop")
    flop = plain(change.flops[0])
    with open(options.chains) as handle:
        lines = handle.readlines()
    index = next((index for index, line in enumerate(lines) if line.rstrip("\n").split("\t")[-1] == flop), None)
    if index is None:
        raise ReadError(f"{options.chains}: the used flip-flop {flop} is in no chain")
    tables["scan-unchained"] = (lines[:index] + lines[index + 1:], f"{flop} dropped from the chain table")
    here = lines[index].rstrip("\n").split("\t")
    after = next((number for number in range(index + 1, len(lines)) if lines[number].split("\t")[0] == here[0]), None)
    if after is None:
        raise ReadError(f"{options.chains}: no register after {flop} in chain {here[0]}")
    there = lines[after].rstrip("\n").split("\t")
    swapped = list(lines)
    swapped[index] = "\t".join(here[:3] + there[3:]) + "\n"
    swapped[after] = "\t".join(there[:3] + here[3:]) + "\n"
    tables["scan-reordered"] = (swapped, f"{flop} swapped with {there[3]}")

    # wiring-extra: a net that the plan does not name, without pins
    if UNPLANNED_NET in text.nets or UNPLANNED_NET in change.new_nets:
        raise ReadError(f"{UNPLANNED_NET} is a net of the layout or the plan")
    last = max(end for _, end in text.nets.values())
    cases["wiring-extra"] = ({last: text.lines[last] + f"    - {UNPLANNED_NET} ;\n"}, 0, -1,
                             f"net {UNPLANNED_NET} added")

    # wiring-unrouted: the first touched net of the plan given its base wiring
    net = next(change.targets[(cell, pin)] for cell, pin, connection in change.rows
               if not connection.startswith(NEW_NET))
    base_text = Text(options.base)
    wiring = net_parts(base_text, net)[3]
    if not wiring:
        raise ReadError(f"{options.base}: net {plain(net)} has no wiring")
    edits = {}
    set_wiring(text, edits, net, wiring)
    cases["wiring-unrouted"] = (edits, 0, 0, f"net {plain(net)} given its base wiring")

    # wiring-unwired: the first new net of the plan without wiring
    net = next(connection[len(NEW_NET):] for _, _, connection in change.rows if connection.startswith(NEW_NET))
    if net not in text.nets:
        raise ReadError(f"{options.def_file}: no new net {net}")
    edits = {}
    set_wiring(text, edits, net, [])
    cases["wiring-unwired"] = (edits, 0, 0, f"wiring of the new net {net} dropped")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the spare clusters of a layout against their plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with spares")
    parser.add_argument("--base", required=True, help="layout before the change, 1.3 for the spares")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--chains", required=True, help="scan chain table")
    parser.add_argument("--lef", required=True, help="folder of LEF files")
    parser.add_argument("--report")
    parser.add_argument("--distance-um", type=float, required=True)
    parser.add_argument("--control-distance-um", type=float, required=True)
    parser.add_argument("--control", required=True, help="control module prefixes")
    for name in ("clusters", "spare-cells", "tie-cells", "fill-removed", "fill-added", "tie-nets", "nets-changed"):
        parser.add_argument(f"--{name}", type=int, required=True, help="planned count")
    parser.add_argument("--used", metavar="PLAN", help="metal plan of the spares that a change uses: "
                        "cell, pin, connection, purpose; INSTANCE/PIN connections are read in the base layout")
    parser.add_argument("--bad-copies", metavar="FOLDER", help="write a bad copy for each rule instead")
    options = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        if options.bad_copies:
            status = write_bad_copies(options, say)
        else:
            status = check(options, say)
    # Whatever stops the check fails it
    except ReadError as error:
        say(f"spare_check: ERROR {error}")
        status = 2
    except Exception as error:
        say(f"spare_check: ERROR {type(error).__name__} {error}")
        status = 2
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
