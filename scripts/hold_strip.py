#!/usr/bin/env python3
# ==============================================================================
# hold_strip.py : routed netlist without the repair's hold buffers
# ==============================================================================

import argparse
import re
import sys

HOLD_NAME = re.compile(r"^hold[0-9]+$")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Signal wire capacitance of the ASAP7 platform's estimate, fF per um
WIRE_CAP_PER_UM = 0.173323


def plain(name):
    return name.strip().lstrip("\\")


def read_statements(path):
    with open(path) as handle:
        text = handle.read()
    return text.split(";")


def read_netlist(statements):
    ports = set()
    holds = {}
    instances = []
    for index, statement in enumerate(statements):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            body = statement.split(None, 1)[1].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), plain(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(plain(body))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = plain(match.group(2))
        pins = {pin: (plain(net), net.strip()) for pin, net in CONNECTION.findall(match.group(3)) if net}
        if HOLD_NAME.match(name):
            if set(pins) != {"A", "Y"}:
                raise ValueError(f"hold buffer {name} has pins {sorted(pins)}, not A and Y")
            holds[name] = (pins["A"][0], pins["Y"][0])
        instances.append((index, name, match.group(1), pins))
    return ports, holds, instances


def join_groups(ports, holds):
    driver_net = {output: source for source, output in holds.values()}

    def root(net):
        seen = set()
        while net in driver_net:
            if net in seen:
                raise ValueError(f"hold buffers form a loop at {net}")
            seen.add(net)
            net = driver_net[net]
        return net

    groups = {}
    for source, output in holds.values():
        for net in (source, output):
            groups.setdefault(root(net), set()).add(net)
    representative = {}
    for top, members in groups.items():
        named_ports = sorted(members & ports)
        if len(named_ports) > 1:
            raise ValueError(f"hold buffers join the ports {', '.join(named_ports)}")
        chosen = named_ports[0] if named_ports else top
        for net in members:
            representative[net] = chosen
    return groups, representative


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", net) else "\\" + net + " "


def write_netlist(statements, instances, holds, representative, path):
    hold_index = {index for index, name, _, _ in instances if name in holds}
    renamed = {}
    for index, name, cell, pins in instances:
        if index in hold_index:
            continue
        changed = {pin for pin, (net, _) in pins.items() if representative.get(net, net) != net}
        if changed:
            connections = ",\n    ".join(f".{pin}({escape(representative[net]) if pin in changed else raw})"
                                         for pin, (net, raw) in pins.items())
            renamed[index] = f"\n {cell} {escape(name)} ({connections})"
    with open(path, "w") as handle:
        for index, statement in enumerate(statements):
            if index in hold_index:
                continue
            text = renamed.get(index, statement)
            handle.write(text)
            if index < len(statements) - 1:
                handle.write(";")


def read_def(path):
    places = {}
    pins = {}
    section = None
    dbu = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
                pin = None
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[plain(match.group(1).replace("\\", ""))] = (int(match.group(2)), int(match.group(3)))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = plain(match.group(1).replace("\\", ""))
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pins[pin] = (int(match.group(1)), int(match.group(2)))
    if dbu is None:
        raise ValueError(f"{path} gives no database units")
    return places, pins, dbu


def write_loads(groups, representative, instances, holds, places, pins, dbu, path):
    points = {}
    for _, name, _, connections in instances:
        if name in holds or name not in places:
            continue
        for net, _ in connections.values():
            if net in representative:
                points.setdefault(representative[net], []).append(places[name])
    lengths = []
    with open(path, "w") as handle:
        handle.write("# generated-by: scripts/hold_strip.py\n")
        for net in sorted(set(representative.values())):
            spots = points.get(net, []) + ([pins[net]] if net in pins else [])
            if len(spots) < 2:
                length = 0.0
            else:
                xs = [x for x, _ in spots]
                ys = [y for _, y in spots]
                length = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
            lengths.append(length)
            handle.write(f"set_load {length * WIRE_CAP_PER_UM:.4f} [get_nets {{{net}}}]\n")
    return lengths


def filter_spef(source, target, dropped):
    names = {}
    keep = True
    kept = removed = 0
    with open(source) as reader, open(target, "w") as writer:
        in_map = False
        for line in reader:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                match = re.match(r"\*(\d+) (\S+)", line)
                if match:
                    names["*" + match.group(1)] = plain(match.group(2).replace("\\", ""))
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                net = names.get(line.split()[1], plain(line.split()[1].replace("\\", "")))
                keep = net not in dropped
                if keep:
                    kept += 1
                else:
                    removed += 1
            if keep:
                writer.write(line)
            if line.startswith("*END"):
                keep = True
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description="Remove the hold<N> buffers of a routed netlist by joining their nets.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist, SPEF and loads")
    arguments = parser.parse_args()
    try:
        statements = read_statements(arguments.netlist)
        ports, holds, instances = read_netlist(statements)
        if not holds:
            raise ValueError(f"{arguments.netlist} holds no hold<N> buffer")
        groups, representative = join_groups(ports, holds)
        write_netlist(statements, instances, holds, representative, f"{arguments.out}/bfer_no_hold.v")
        places, pins, dbu = read_def(arguments.def_file)
        if not places:
            raise ValueError(f"{arguments.def_file} places no component")
        lengths = write_loads(groups, representative, instances, holds, places, pins, dbu, f"{arguments.out}/joined_loads.tcl")
        kept, removed = filter_spef(arguments.spef, f"{arguments.out}/bfer_no_hold.spef", set(representative))
        if removed != len(representative):
            raise ValueError(f"{removed} SPEF nets dropped, against {len(representative)} joined nets")
    except (OSError, ValueError) as error:
        print(f"hold_strip: FAIL {error}")
        return 1
    print(f"hold_strip: {len(holds)} hold buffers removed, {len(groups)} joined nets, "
          f"{kept} SPEF nets kept, {removed} dropped, mean estimated length {sum(lengths) / len(lengths):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
