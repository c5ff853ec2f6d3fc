#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : netlist copy without or with inverted outputs
# ============================================================================
"""Copy a flat Verilog netlist, dropping outputs from the top module's ports
or inverting one output, for the equivalence check and its bad-input test.

usage: netlist_copy.py IN.v OUT.v --top NAME [--drop PORT].. [--invert PORT]
"""

import argparse
import re
import sys


def header_span(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        sys.exit(f"netlist_copy: no module {top}")
    return match


def drop_output(text, top, port):
    match = header_span(text, top)
    ports = [name.strip() for name in match.group(1).split(",")]
    if port not in ports:
        sys.exit(f"netlist_copy: {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:match.start()] + f"module {top}({kept});" + text[match.end():]

    # The declaration stays as a wire, so its drivers keep a net
    declaration = re.compile(r"^(\s*)output(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"netlist_copy: no output declaration of {port}")
    return text


def invert_output(text, top, port, inverter):
    inner = re.sub(r"\W", "_", port) + "_before_inverter"

    # Only pin connections move; escaped names that hold the port's name stay
    connection = re.compile(r"\(\s*" + re.escape(port) + r"\s*\)")
    text, count = connection.subn(f"({inner})", text)
    if count == 0:
        sys.exit(f"netlist_copy: nothing connects to {port}")

    # The wire is declared behind the port, ahead of its first use
    base = re.escape(port.split("[")[0])
    match = re.search(r"^\s*output\b[^;]*[\s\]]" + base + r"\s*;", text, re.M)
    if not match:
        sys.exit(f"netlist_copy: no output declaration of {port}")
    cell = f"\n  wire {inner};\n  {inverter} bad_input_inverter (.A({inner}), .Y({port}));"
    return text[:match.end()] + cell + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--invert")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if text.count("endmodule") != 1:
        sys.exit("netlist_copy: the netlist must hold one flat module")
    for port in args.drop:
        text = drop_output(text, args.top, port)
    if args.invert:
        text = invert_output(text, args.top, args.invert, args.inverter)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
