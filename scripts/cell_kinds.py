#!/usr/bin/env python3
# ==============================================================================
# cell_kinds.py : cell count of a flat netlist by kind
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# First match wins: cell name patterns, then instance name prefixes
KINDS = [
    ("SRAM macros", lambda cell, name: cell.startswith("fakeram")),
    ("scan flip-flops", lambda cell, name: cell.startswith("SDF")),
    ("other flip-flops", lambda cell, name: cell.startswith(("DFF", "DHL", "DLL"))),
    ("clock gates", lambda cell, name: cell.startswith("ICG")),
    ("clock tree buffers", lambda cell, name: name.startswith(("clkbuf", "clkload", "axi_clk_delay", "core_clk_delay"))),
    ("hold buffers", lambda cell, name: name.startswith("hold")),
    ("port buffers", lambda cell, name: name.startswith(("input", "output"))),
    ("repair buffers", lambda cell, name: name.startswith(("rebuffer", "load_slew", "split", "wire", "max_length", "max_cap"))),
    ("tie cells", lambda cell, name: cell.startswith("TIE")),
    ("other buffers and inverters", lambda cell, name: cell.startswith(("BUF", "INV", "HB", "CKINV"))),
    ("logic", lambda cell, name: True),
]


def count(path):
    counts = {kind: 0 for kind, _ in KINDS}
    modules = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("module "):
                modules += 1
            if text and not text.startswith(("//", ".", ")")):
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cell = re.sub(r"_ASAP7_75t_[RLS]+$", "", match.group(1))
                    name = match.group(2).lstrip("\\")
                    for kind, test in KINDS:
                        if test(cell, name):
                            counts[kind] += 1
                            break
    if modules != 1:
        raise ValueError(f"{path} holds {modules} modules, not one flat module")
    if sum(counts.values()) == 0:
        raise ValueError(f"{path} holds no cell instances")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by kind.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        counts = count(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"cell_kinds: FAIL {error}")
        return 1
    for kind, number in counts.items():
        print(f"{kind:<30} {number:>7,}")
    print(f"{'total':<30} {sum(counts.values()):>7,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
