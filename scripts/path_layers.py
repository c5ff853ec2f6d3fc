#!/usr/bin/env python3
# ============================================================================
# path_layers.py : routing layers of the worst timing paths
# ============================================================================
"""Print the worst paths of a timing report with the routed length of their
nets on each layer, read from the routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

DBU_RE = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
POINT_RE = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"path_layers: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(report, count):
    paths = []
    current = None
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "pins": [], "slack": None}
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "slack (" in line:
                current["slack"] = float(line.split()[0])
                paths.append(current)
                current = None
            elif "data arrival time" in line:
                current["arrived"] = True
            elif current.get("arrived"):
                pass
            elif re.search(r" [v^] ", line) and "(" in line:
                # Data pins start at the launching register or input port
                pin = line.split()[-2]
                instance = pin.rsplit("/", 1)[0]
                if instance == current["start"] or pin == current["start"]:
                    current["data"] = True
                if current.get("data") and "/" in pin:
                    current["pins"].append(pin)
    if not paths:
        fail(f"no paths in {report}")
    paths.sort(key=lambda path: path["slack"])
    return paths[:count]


def net_layers(def_file, wanted_pins):
    """Length on each layer of the nets that hold one of the pins."""
    scale = None
    lengths = {}
    in_nets = False
    net = None
    pins = set()
    layers = defaultdict(float)
    statement = []
    with open(def_file) as handle:
        for line in handle:
            if scale is None:
                match = DBU_RE.match(line)
                if match:
                    scale = float(match.group(1))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if text.lstrip().startswith("-"):
                net = text.split()[1]
                pins = set()
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                    pins.add(f"{inst}/{pin}".replace("\\", ""))
                layers = defaultdict(float)
            for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", text):
                fields = segment.split()
                if not fields or not re.match(r"^M\d$", fields[0]):
                    continue
                points = POINT_RE.findall(segment)
                last = None
                for x_text, y_text in points:
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    if last is not None:
                        layers[fields[0]] += (abs(x - last[0]) + abs(y - last[1])) / scale
                    last = (x, y)
            if text.rstrip().endswith(";") and net is not None:
                for pin in pins & wanted_pins:
                    lengths[pin] = (net, dict(layers))
                net = None
    if scale is None:
        fail(f"no units in {def_file}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    selected = []
    for report in args.reports:
        for path in read_paths(report, args.count):
            selected.append((report, path))
    wanted = {pin for _, path in selected for pin in path["pins"]}
    lengths = net_layers(args.def_file, wanted)

    for report, path in selected:
        total = defaultdict(float)
        found = 0
        for pin in path["pins"]:
            if pin in lengths:
                found += 1
                for layer, length in lengths[pin][1].items():
                    total[layer] += length
        if found == 0:
            fail(f"no net of the path to {path['end']} found in {args.def_file}")
        summary = "  ".join(f"{layer} {total[layer]:.1f}" for layer in sorted(total))
        print(f"{report}: slack {path['slack'] * 1000:+.1f} ps {path['start']} -> {path['end']}")
        print(f"    {found} nets, um by layer: {summary}")


if __name__ == "__main__":
    main()
