#!/usr/bin/env python3
# ============================================================================
# flow_metrics.py : flow misses must be listed as pending
# ============================================================================
"""Usage: flow_metrics.py LOG_DIR

Reads the final setup and hold slack (6_report.json) and the router's
violation count (5_2_route.json) from the flow's metrics. A negative slack
or a violation passes only where signoff/pending has a row keyed
flow_setup, flow_hold or flow_router_drc; a row for a figure that is met
fails too.
"""
import json
import sys
from pathlib import Path

PENDING = Path("signoff/pending")


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_metrics(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"flow_metrics: cannot read {path}: {error}")


def judge(row, value, missed, listed):
    if missed and row not in listed:
        print(f"FAIL    {row} {value} is missed and not listed in {PENDING}")
        return 1
    if missed:
        print(f"listed  {row} {value}")
        return 0
    if row in listed:
        print(f"FAIL    {row} {value} is met but still listed in {PENDING}")
        return 1
    print(f"met     {row} {value}")
    return 0


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    log_dir = Path(sys.argv[1])
    report = read_metrics(log_dir / "6_report.json")
    route = read_metrics(log_dir / "5_2_route.json")
    listed = pending_keys()
    status = 0
    for kind in ("setup", "hold"):
        key = f"finish__timing__{kind}__ws"
        value = report.get(key)
        if not isinstance(value, (int, float)):
            print(f"flow_metrics: 6_report.json has no figure {key}")
            return 1
        status |= judge(f"flow_{kind}", f"{value:.1f} ps", value < 0, listed)
    violations = route.get("detailedroute__route__drc_errors")
    if not isinstance(violations, int):
        print("flow_metrics: 5_2_route.json has no figure detailedroute__route__drc_errors")
        return 1
    status |= judge("flow_router_drc", f"{violations} violations", violations > 0, listed)
    return status


if __name__ == "__main__":
    sys.exit(main())
