#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : census of the spare cells in a flat netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

KEYWORDS   = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
              "supply0", "supply1"}
INSTANCE   = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_\w+$")
REPORTED   = 20


class CensusError(Exception):
    pass


# ============================================================================
# Library
# ============================================================================

class Cell:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.register = False


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell"):
                    match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                    if match:
                        cell = cells.setdefault(match.group(1), Cell())
                        pin = None
                elif cell is None:
                    continue
                elif text.startswith(("pin", "bus")):
                    match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                    pin = match.group(1) if match else None
                elif text.startswith("direction") and pin:
                    direction = text.split(":")[1].strip(" ;\"")
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.append(pin)
                elif re.match(r"clock\s*:\s*true", text) and pin:
                    cell.clocks.add(pin)
                elif re.match(r"ff\s*\(", text):
                    cell.register = True
    return cells


# ============================================================================
# Netlist
# ============================================================================

class Instance:
    def __init__(self, match):
        self.cell = match.group(1)
        self.written_name = match.group(2)
        self.name = self.written_name.lstrip("\\")
        self.span = match.span()
        self.pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            self.pins[pin] = net.strip()

    # Escaped names end at a space
    def render(self, pins):
        connections = ",\n    ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
                                      for pin, net in pins.items())
        return f" {self.cell} {self.written_name} ({connections});"

    @property
    def spare(self):
        return self.name.startswith("spare_")

    @property
    def cluster(self):
        match = SPARE_NAME.match(self.name)
        return match.group(1) if match else None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if text.count("endmodule") != 1:
        raise CensusError(f"{path} must hold one flat module")
    instances = [Instance(match) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    if not instances:
        raise CensusError(f"{path} holds no cell instances")
    return text, instances


def library_cell(cells, instance):
    if instance.cell not in cells:
        raise CensusError(f"{instance.name} is a {instance.cell}, which no library holds")
    return cells[instance.cell]


# ============================================================================
# Census
# ============================================================================

def census(instances, cells, used=()):
    spares = [instance for instance in instances if instance.spare]
    if not spares:
        raise CensusError("no spare_* cell in the netlist")

    ties = [spare for spare in spares
            if not library_cell(cells, spare).inputs and library_cell(cells, spare).outputs]
    tie_nets = {}
    for tie in ties:
        for pin in library_cell(cells, tie).outputs:
            if tie.pins.get(pin):
                tie_nets[tie.pins[pin]] = tie.cluster

    problems = []
    gates = [spare for spare in spares if spare not in ties]
    for spare in spares:
        if spare.cluster is None:
            problems.append(f"{spare.name} is not named spare_CLUSTER_NAME")

    # Spares in use, off their tie nets
    by_name = {gate.name: gate for gate in gates}
    in_use = []
    for name in used:
        if name not in by_name:
            problems.append(f"{name} is in use, but no spare gate of the netlist has that name")
        elif by_name[name] in in_use:
            problems.append(f"{name} is named in use twice")
        else:
            in_use.append(by_name[name])
    for gate in in_use:
        cell = library_cell(cells, gate)
        if not any(gate.pins.get(pin) for pin in cell.outputs):
            problems.append(f"{gate.name} is in use with no output on a net")
        for pin in cell.inputs:
            net = gate.pins.get(pin)
            if not net:
                problems.append(f"{gate.name} is in use with input {pin} open")
            elif net in tie_nets:
                problems.append(f"{gate.name} is in use with input {pin} on {net}, the tie net of cluster {tie_nets[net]}")
    gates = [gate for gate in gates if gate not in in_use]

    for gate in gates:
        cell = library_cell(cells, gate)
        for pin in cell.outputs:
            if gate.pins.get(pin):
                problems.append(f"{gate.name} drives net {gate.pins[pin]} from {pin}")
        for pin in cell.inputs:
            net = gate.pins.get(pin)
            if not net:
                problems.append(f"{gate.name} has input {pin} open")
            elif net not in tie_nets:
                problems.append(f"{gate.name} has input {pin} on {net}, which no spare tie cell drives")
            elif tie_nets[net] != gate.cluster:
                problems.append(f"{gate.name} has input {pin} on {net}, the tie net of cluster {tie_nets[net]}")
    if problems:
        shown = problems[:REPORTED]
        if len(problems) > REPORTED:
            shown.append(f"and {len(problems) - REPORTED} more")
        raise CensusError("\n".join(shown))

    registers = [gate for gate in gates if library_cell(cells, gate).register]
    lines = [
        f"spare cells     {len(gates)}",
        f"tie cells       {len(ties)}",
        f"flip-flops      {len(registers)}",
        f"clusters        {len({spare.cluster for spare in spares})}",
    ]
    for cell, number in sorted(Counter(gate.cell for gate in gates).items()):
        lines.append(f"  {cell:<28} {number}")
    lines.append("outputs unconnected, inputs on the tie net of their own cluster")
    if in_use:
        lines.append(f"in use          {len(in_use)}")
        for gate in in_use:
            if library_cell(cells, gate).register:
                lines.append(f"  flip-flop      {gate.name}")
        for cell, number in sorted(Counter(gate.cell for gate in in_use).items()):
            lines.append(f"  {cell:<28} {number}")
        lines.append("in use: outputs on nets, inputs off the tie nets")
    return lines


# ============================================================================
# Load moved onto a spare output
# ============================================================================

# The first register that is not a spare gives up its first input that is
# not a clock, and the first spare gate drives it from its open output.
def move_load(text, instances, cells):
    load = next((instance for instance in instances
                 if not instance.spare and library_cell(cells, instance).register), None)
    gate = next((instance for instance in instances
                 if instance.spare and library_cell(cells, instance).inputs
                 and not library_cell(cells, instance).register), None)
    if load is None or gate is None:
        raise CensusError("no register or no spare gate to move a load onto")

    load_cell = library_cell(cells, load)
    pin = next((pin for pin in load.pins
                if pin in load_cell.inputs and pin not in load_cell.clocks and load.pins[pin]), None)
    output = next((pin for pin in library_cell(cells, gate).outputs if not gate.pins.get(pin)), None)
    if pin is None or output is None:
        raise CensusError(f"no input of {load.name} or no open output of {gate.name}")
    net = f"{gate.name}_{output}"

    load_text = load.render({**load.pins, pin: net})
    gate_text = gate.render({**gate.pins, output: net})
    edits = sorted([(load.span, load_text), (gate.span, gate_text)], reverse=True)
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]

    first = min(instance.span[0] for instance in instances)
    text = text[:first] + f" wire {net};\n" + text[first:]
    note = f"{load.name} pin {pin} moved from {load.pins[pin]} to {net}, the output {output} of {gate.name}"
    return text, note


# ============================================================================
# Input of a spare in use put back on its tie net
# ============================================================================

def tie_input(text, instances, cells, target):
    cell_name, _, pin = target.rpartition("/")
    gate = next((instance for instance in instances if instance.name == cell_name), None)
    if gate is None or not gate.spare or gate.cluster is None:
        raise CensusError(f"{cell_name} is no spare cell of the netlist")
    if pin not in library_cell(cells, gate).inputs:
        raise CensusError(f"{gate.cell} has no input {pin}")
    ties = [instance for instance in instances if instance.cluster == gate.cluster and instance.spare
            and not library_cell(cells, instance).inputs and library_cell(cells, instance).outputs]
    nets = [tie.pins[output] for tie in ties for output in library_cell(cells, tie).outputs if tie.pins.get(output)]
    if not nets:
        raise CensusError(f"cluster {gate.cluster} has no tie net")
    net = nets[0]
    if gate.pins.get(pin) == net:
        raise CensusError(f"{gate.name} pin {pin} is on {net} already")

    start, end = gate.span
    text = text[:start] + gate.render({**gate.pins, pin: net}) + text[end:]
    note = f"{gate.name} pin {pin} moved from {gate.pins.get(pin) or 'no net'} back to {net}, the tie net of cluster {gate.cluster}"
    return text, note


# ============================================================================
# Spare flip-flop renamed as a register of the reference
# ============================================================================

# The checker pairs registers by name before it tries behaviour, so a spare
# flip-flop that a metal change takes into use gets the reference's name.
def rename_registers(text, instances, cells, pairs, reference):
    _, reference_instances = read_netlist(reference)
    registers = {instance.name for instance in reference_instances if library_cell(cells, instance).register}
    names = {instance.name for instance in instances}
    notes = []
    edits = []
    for pair in pairs:
        spare_name, _, register = pair.partition("=")
        spare = next((instance for instance in instances if instance.name == spare_name), None)
        if spare is None or not spare.spare or not library_cell(cells, spare).register:
            raise CensusError(f"{spare_name} is no spare flip-flop of the netlist")
        if register not in registers:
            raise CensusError(f"{register} is no register of {reference}")
        if register in names:
            raise CensusError(f"{register} is in the netlist already")
        names.add(register)
        spare.written_name = register if re.fullmatch(r"[A-Za-z_][\w$]*", register) else f"\\{register}"
        edits.append((spare.span, spare.render(spare.pins)))
        notes.append(f"{spare_name} renamed {register}")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, notes


def main():
    parser = argparse.ArgumentParser(description="Census of the spare_* cells of a flat netlist.")
    parser.add_argument("action", choices=["census", "move", "tie", "rename"])
    parser.add_argument("netlist")
    parser.add_argument("target", nargs="?", help="copy written by move, tie or rename")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--used", default="", help="spare gates in use, separated by spaces")
    parser.add_argument("--pin", help="CELL/PIN that tie puts back on its tie net")
    parser.add_argument("--pair", action="append", default=[], help="SPARE=REGISTER for rename")
    parser.add_argument("--reference", help="netlist that holds the registers of rename")
    arguments = parser.parse_args()
    if (arguments.action != "census") != bool(arguments.target):
        parser.error("move, tie and rename take a target, census none")
    if (arguments.action == "tie") != bool(arguments.pin):
        parser.error("--pin goes with tie alone")
    if (arguments.action == "rename") != bool(arguments.pair and arguments.reference):
        parser.error("--pair and --reference go with rename alone")
    if arguments.used and arguments.action != "census":
        parser.error("--used goes with census alone")

    try:
        cells = read_cells(arguments.libs.split())
        text, instances = read_netlist(arguments.netlist)
        if arguments.action == "census":
            lines = census(instances, cells, arguments.used.split())
        else:
            if arguments.action == "move":
                text, note = move_load(text, instances, cells)
                lines = [note]
            elif arguments.action == "tie":
                text, note = tie_input(text, instances, cells, arguments.pin)
                lines = [note]
            else:
                text, lines = rename_registers(text, instances, cells, arguments.pair, arguments.reference)
            with open(arguments.target, "w") as handle:
                handle.write(text)
    except (OSError, CensusError) as error:
        for line in str(error).splitlines():
            print(f"spares: FAIL {line}")
        return 1
    for line in lines:
        print(f"spares: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
