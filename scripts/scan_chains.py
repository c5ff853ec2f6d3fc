#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain table and broken copy for scan checks
# ============================================================================
"""Usage:
  scan_chains.py table CHAINS.tsv NETLIST.v OUT.svh
  scan_chains.py break CHAINS.tsv NETLIST.v OUT.v CHAIN POSITION

table writes each chain's clock, length and link inverters as SystemVerilog
parameters. The inverters are counted by following each SI pin, and the
scan_out port, back through buffers and inverters to the stage before; a
link that ends elsewhere is counted as untraced.

break copies the netlist with the SI pin of one flop moved onto the net
that feeds the flop before it, so that one stage drops out of the chain.
"""

import re
import sys
from collections import defaultdict

CLOCKS = ("core_clk", "axi_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]+?)\s*\)")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_text(path, what):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# Chain file
def read_chains(path):
    lines = read_text(path, "chain file").splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "instance"]:
        fail(f"{path} lacks the header chain, clock, position, instance")
    chains = defaultdict(dict)
    clocks = {}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: malformed row")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if clock not in CLOCKS:
            fail(f"{path}:{number}: clock {clock} is neither {' nor '.join(CLOCKS)}")
        if clocks.setdefault(chain, clock) != clock:
            fail(f"{path}:{number}: chain {chain} on two clocks")
        if position in chains[chain]:
            fail(f"{path}:{number}: position {position} of chain {chain} twice")
        if instance in seen:
            fail(f"{path}:{number}: {instance} on two positions")
        seen.add(instance)
        chains[chain][position] = instance
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} numbers its chains with gaps")
    ordered = []
    for chain in range(len(chains)):
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        ordered.append((clocks[chain], [positions[p] for p in range(len(positions))]))
    return ordered


# Netlist cells and drivers
def bare(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = read_text(path, "netlist")
    cells = {}
    drivers = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {pin: bare(net) for pin, net in PIN.findall(body)}
        cells[bare(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = bare(name)
    if not cells:
        fail(f"{path} holds no cell")
    return text, cells, drivers


# Link to the stage before
def trace(net, source, cells, drivers):
    inverters = 0
    for _ in range(256):
        if net == source:
            return inverters, True
        driver = drivers.get(net)
        if driver is None or not REPEATER.match(cells[driver][0]):
            return inverters, False
        if INVERTER.match(cells[driver][0]):
            inverters += 1
        net = cells[driver][1].get("A")
        if net is None:
            return inverters, False
    return inverters, False


# Table as parameters
def table(chains_path, netlist_path, out_path):
    chains = read_chains(chains_path)
    _, cells, drivers = read_netlist(netlist_path)
    rows = []
    for index, (clock, flops) in enumerate(chains):
        source = f"scan_in[{index}]"
        inverters = untraced = 0
        for instance in flops:
            if instance not in cells:
                fail(f"{instance} of chain {index} is not in {netlist_path}")
            cell, pins = cells[instance]
            if not cell.startswith("SDFH") or "SI" not in pins or "QN" not in pins:
                fail(f"{instance} of chain {index} is a {cell}, not a scan flop with SI and QN")
            count, reached = trace(pins["SI"], source, cells, drivers)
            inverters += count
            untraced += not reached
            source = pins["QN"]
        count, reached = trace(f"scan_out[{index}]", source, cells, drivers)
        inverters += count
        untraced += not reached
        rows.append((clock, len(flops), inverters, untraced))

    unchained = sum(1 for name, (cell, _) in cells.items() if cell.startswith("SDF")) - \
        sum(length for _, length, _, _ in rows)

    def pattern(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(out_path, "w", encoding="utf-8") as out:
        out.write(f"// chain table of {chains_path} on {netlist_path}\n")
        out.write(f"localparam int SCAN_CHAINS = {len(rows)};\n")
        out.write(f"localparam int SCAN_UNCHAINED = {unchained};\n")
        out.write(f"localparam bit SCAN_ON_AXI [SCAN_CHAINS] = {pattern(int(r[0] == 'axi_clk') for r in rows)};\n")
        out.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = {pattern(r[1] for r in rows)};\n")
        out.write(f"localparam int SCAN_INVERTERS [SCAN_CHAINS] = {pattern(r[2] for r in rows)};\n")
        out.write(f"localparam int SCAN_UNTRACED [SCAN_CHAINS] = {pattern(r[3] for r in rows)};\n")
    print(f"scan_chains: {len(rows)} chains, {sum(r[1] for r in rows)} flops, "
          f"{unchained} scan flops on no chain, {sum(r[3] for r in rows)} links untraced")


# Copy with one link broken
def break_link(chains_path, netlist_path, out_path, chain, position):
    chains = read_chains(chains_path)
    if not 0 <= chain < len(chains) or not 1 <= position < len(chains[chain][1]):
        fail(f"no link into position {position} of chain {chain}")
    text, cells, _ = read_netlist(netlist_path)
    flops = chains[chain][1]
    before = cells[flops[position - 1]][1]["SI"]
    instance = flops[position]
    head = re.compile(r"(\\?" + re.escape(instance) + r"\s*\([^;]*?\.SI\()\s*([^)]*?)\s*(\))")
    text, count = head.subn(lambda m: m.group(1) + before + m.group(3), text, count=1)
    if count != 1:
        fail(f"no SI pin of {instance} in {netlist_path}")
    with open(out_path, "w", encoding="utf-8") as out:
        out.write(text)
    print(f"scan_chains: SI of {instance} (chain {chain}, position {position}) moved onto {before}")


def main(argv):
    if len(argv) == 4 and argv[0] == "table":
        table(*argv[1:])
    elif len(argv) == 6 and argv[0] == "break":
        if not argv[4].isdigit() or not argv[5].isdigit():
            fail("CHAIN and POSITION are numbers")
        break_link(argv[1], argv[2], argv[3], int(argv[4]), int(argv[5]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
