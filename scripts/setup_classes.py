#!/usr/bin/env python3
# ============================================================================
# setup_classes.py : setup ends short of a margin, grouped by path class
# ============================================================================
"""Reads the full_clock_expanded reports of setup_paths.tcl and prints, for
each class of path, the ends, their worst and total slack below zero, and
what sets the delay: clock arrival at launch and capture, cell levels, the
SLVT share of the data cells, wire delay and a macro's clock-to-output."""

import argparse
import re
import sys
from collections import defaultdict

CLASSES = [
    ("context and route read to compare and first hit", "lookup"),
    ("counter read-modify-write", "counters"),
    ("walker node loop", "walker"),
    ("header port", "header"),
    ("lane and disposition ports", "east"),
    ("AXI ports", "axi"),
    ("between the clocks", "cross"),
    ("clock-gate enables", "gate"),
    ("scan", "scan"),
    ("other", "other"),
]

POINT = re.compile(r"^\s*(?:(?P<cap>[-\d.]+)\s+)?(?P<slew>[-\d.]+)\s+(?P<delay>[-\d.]+)\s+(?P<time>[-\d.]+)\s+[\^v]\s+(?P<pin>\S+)(?:\s+\((?P<cell>[^)]+)\))?")
EDGE = re.compile(r"^\s*(?P<delay>[-\d.]+)\s+(?P<time>[-\d.]+)\s+clock (?P<clock>\S+) \((?:rise|fall) edge\)")


def fail(message):
    print(f"setup_classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def parse(text):
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((l for l in lines if l.startswith("Endpoint: ")), None)
        slack_line = next((l for l in lines if "slack (" in l), None)
        if end_line is None or slack_line is None:
            fail(f"cannot read the path from {start}")
        end = end_line.split()[1]
        clocks = re.findall(r"clocked by (\S+)\)", block)
        if len(clocks) < 1:
            fail(f"no clock on the path from {start}")
        launch_clock = clocks[0]
        capture_clock = clocks[-1]
        slack = float(slack_line.split()[0])

        # Launch half, then capture half
        halves = block.split("data arrival time")
        if len(halves) < 2:
            fail(f"no arrival on the path from {start}")
        launch, capture = halves[0], halves[1]
        path = dict(start=start, end=end, slack=slack, launch_clock=launch_clock,
                    capture_clock=capture_clock, levels=0, slvt=0, wire=0.0,
                    macro_out=None, launch_at=None, capture_at=None, end_pin="")
        edge = 0.0
        in_data = False
        previous_pin = None
        for line in launch.splitlines():
            match = EDGE.match(line)
            if match:
                edge = float(match.group("time"))
                continue
            match = POINT.match(line)
            if not match:
                continue
            pin, cell = match.group("pin"), match.group("cell") or ""
            time, delay = float(match.group("time")), float(match.group("delay"))
            instance = pin.rsplit("/", 1)[0]
            if not in_data and (instance == start or pin == start):
                if "/" in pin and pin.rsplit("/", 1)[1].lower() in ("clk", "clock"):
                    path["launch_at"] = time - edge
                    continue
                if "/" not in pin:
                    path["launch_at"] = None
                in_data = True
            if not in_data:
                continue
            if match.group("cap") is not None:
                if cell.startswith("fakeram"):
                    path["macro_out"] = delay
                elif previous_pin is not None or "/" in pin:
                    path["levels"] += 1
                    if cell.endswith("_SL"):
                        path["slvt"] += 1
            else:
                path["wire"] += delay
                path["end_pin"] = pin
            previous_pin = pin
        capture_edge = 0.0
        for line in capture.splitlines():
            match = EDGE.match(line)
            if match:
                capture_edge = float(match.group("time"))
                continue
            match = POINT.match(line)
            if match and match.group("pin").rsplit("/", 1)[0] == end and match.group("pin").rsplit("/", 1)[-1] in ("CLK", "clk", "GCLK"):
                path["capture_at"] = float(match.group("time")) - capture_edge
            elif match and match.group("pin").endswith("/CLK") and path["capture_at"] is None and "ICG" in (match.group("cell") or ""):
                path["capture_at"] = float(match.group("time")) - capture_edge
        paths.append(path)
    return paths


def classify(path):
    start, end, pin = path["start"], path["end"], path["end_pin"]
    ports = [name for name in (start, end) if "/" not in name and "." not in name and "$" not in name]
    port = ports[0] if ports else ""
    if port.startswith("hdr_"):
        return "header"
    if port.startswith(("rep_", "disp_")):
        return "east"
    if port.startswith("s_axi_"):
        return "axi"
    if port:
        return "other"
    if path["launch_clock"] != path["capture_clock"]:
        return "cross"
    if pin.endswith("/ENA") or pin.endswith("/SE"):
        return "gate"
    if pin.endswith("/SI"):
        return "scan"
    if start.startswith(("u_ctx_lookup", "u_route_lookup")) or end.startswith(("u_ctx_lookup", "u_route_lookup")):
        return "lookup"
    if start.startswith("u_counters") or end.startswith("u_counters"):
        return "counters"
    if start.startswith("g_walker") or end.startswith("g_walker"):
        return "walker"
    return "other"


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--middle", type=float, default=None, help="the registers' middle clock arrival, ps")
    parser.add_argument("--list", type=int, default=3, help="worst paths listed for each class")
    parser.add_argument("reports", nargs="+")
    options = parser.parse_args()

    paths = []
    for report in options.reports:
        try:
            text = open(report).read()
        except OSError as error:
            fail(f"cannot read {report}: {error}")
        found = parse(text)
        if text.count("Startpoint: ") != len(found) or not found:
            fail(f"{report}: read {len(found)} of {text.count('Startpoint: ')} paths")
        paths += found

    groups = defaultdict(list)
    for path in paths:
        groups[classify(path)].append(path)

    print(f"{'class':50s} {'ends':>5s} {'miss':>5s} {'worst':>8s} {'total':>9s} {'launch':>7s} {'capture':>7s} {'levels':>6s} {'slvt':>5s} {'wire':>6s} {'macro':>6s}")
    for title, key in CLASSES:
        group = groups.get(key, [])
        if not group:
            continue
        missing = [path for path in group if path["slack"] < 0]
        worst = min(path["slack"] for path in group)
        total = sum(path["slack"] for path in missing)
        levels = mean([path["levels"] for path in group])
        slvt = mean([path["slvt"] / path["levels"] for path in group if path["levels"]])
        print(f"{title:50s} {len(group):5d} {len(missing):5d} {worst:8.2f} {total:9.2f} "
              f"{mean([p['launch_at'] for p in group]):7.1f} {mean([p['capture_at'] for p in group]):7.1f} "
              f"{levels:6.1f} {100 * slvt:4.0f}% {mean([p['wire'] for p in group]):6.1f} {mean([p['macro_out'] for p in group]):6.1f}")
    print()
    for title, key in CLASSES:
        group = sorted(groups.get(key, []), key=lambda path: path["slack"])
        for path in group[:options.list]:
            launch = "port" if path["launch_at"] is None else f"{path['launch_at']:.1f}"
            capture = "port" if path["capture_at"] is None else f"{path['capture_at']:.1f}"
            print(f"{key:9s} {path['slack']:8.2f}  {path['start']} -> {path['end']}  "
                  f"(launch {launch}, capture {capture}, {path['levels']} levels, {path['slvt']} SLVT, wire {path['wire']:.1f})")
    unknown = [path for path in paths if classify(path) not in dict((k, t) for t, k in CLASSES)]
    if unknown:
        fail(f"{len(unknown)} paths fit no class")


if __name__ == "__main__":
    main()
