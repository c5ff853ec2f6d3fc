#!/usr/bin/env python3
# ==============================================================================
# handoff_compare.py : hand-off slack against the sign-off run
# ==============================================================================

import argparse
import hashlib
import os
import json
import sys

CASES = [
    ("func", "setup", "SS_eol"),
    ("func", "hold", "FF"),
    ("shift", "setup", "SS_eol"),
    ("shift", "hold", "FF"),
]


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split(None, 1)
                if not words:
                    continue
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: no value in '{line.strip()}'")
                figures[words[0]] = words[1].strip()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    for key in ("mode", "corner"):
        if key not in figures:
            raise ValueError(f"{path} names no {key}")
    return figures


def signoff_slack(report, mode, check, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    figure = report.get("checks", {}).get("slack", {}).get("figures", {}).get(key)
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        return None, None
    end = ""
    for item in report["checks"]["slack"].get("items", []):
        if item.get("name") == f"{check}/{mode}/{corner}":
            end = item.get("text", "").split(", ", 1)[-1]
    return 1000.0 * figure["value"], end


def same_layout(report, def_file):
    # An ECO's report also records the DEF it started from, so the entry
    # of the given layout is taken by its path where the report has it.
    inputs = report.get("inputs", {})
    relative = os.path.relpath(def_file)
    if relative in inputs:
        recorded = [inputs[relative]]
    else:
        recorded = [digest for name, digest in inputs.items() if name.endswith("/6_final.def")]
    if len(recorded) != 1:
        return f"the sign-off report records {len(recorded)} final DEF files, not 1"
    digest = hashlib.sha256()
    try:
        with open(def_file, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        return f"cannot read {def_file}: {error}"
    if digest.hexdigest() != recorded[0]:
        return f"{def_file} is not the layout that the sign-off report was made from"
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing with sign-off's slack figures.")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run of the same layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout of the views")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("figures", nargs="+", help="figure files of handoff_timing.tcl")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"handoff_compare: FAIL cannot read {arguments.report}: {error}")
        return 1

    problem = same_layout(report, arguments.def_file)
    if problem:
        print(f"handoff_compare: FAIL {problem}")
        return 1

    found = {}
    for path in arguments.figures:
        try:
            figures = read_figures(path)
        except ValueError as error:
            print(f"handoff_compare: FAIL {error}")
            return 1
        found[(figures["mode"], figures["corner"])] = (path, figures)

    failures = 0
    print(f"{'mode':<6} {'check':<6} {'corner':<7} {'hand-off':>10} {'sign-off':>10} {'diff':>8}  result")
    for mode, check, corner in CASES:
        ours = theirs = None
        notes = []
        if (mode, corner) in found:
            path, figures = found[(mode, corner)]
            try:
                ours = float(figures[f"{check}_slack_ps"])
            except (KeyError, ValueError):
                notes.append(f"no {check} slack in {path}")
            if f"{check}_end" in figures:
                notes.append(f"hand-off end {figures[f'{check}_end']}")
        else:
            notes.append(f"no figures of {mode} at {corner}")
        theirs, end = signoff_slack(report, mode, check, corner)
        if theirs is None:
            notes.append(f"no {check}_slack_{mode}_{corner}_ns in {arguments.report}")
        elif end:
            notes.append(f"sign-off end {end}")

        if ours is None or theirs is None:
            result = "FAIL (missing)"
            failures += 1
            text = f"{mode:<6} {check:<6} {corner:<7} {'-' if ours is None else f'{ours:.2f}':>10} " \
                   f"{'-' if theirs is None else f'{theirs:.2f}':>10} {'-':>8}  {result}"
        else:
            difference = ours - theirs
            passed = abs(difference) <= arguments.tolerance
            result = "pass" if passed else f"FAIL (over {arguments.tolerance:g} ps)"
            failures += 0 if passed else 1
            text = f"{mode:<6} {check:<6} {corner:<7} {ours:>10.2f} {theirs:>10.2f} {difference:>+8.2f}  {result}"
        print(text)
        for note in notes:
            print(f"{'':<22}{note}")

    print(f"handoff_compare: {len(CASES) - failures} of {len(CASES)} within {arguments.tolerance:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
