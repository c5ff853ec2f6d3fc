#!/usr/bin/env python3
# ==============================================================================
# figure_band.py : sign-off figures against a release's values
# ==============================================================================
"""Compare figures of a sign-off report with reference values, each within
an absolute band or a share of the reference.

usage: figure_band.py --report report.json NAME=REFERENCE:BAND ...
       BAND is an absolute value in the figure's unit, or N% of the reference.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures against reference values.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", action="append", default=[], metavar="NAME=FACTOR",
                        help="multiply a figure before comparing, e.g. ns to ps")
    parser.add_argument("entries", nargs="+", metavar="NAME=REFERENCE:BAND")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"figure_band: ERROR cannot read the figures of {arguments.report}: {error}")
        sys.exit(2)
    scales = {}
    for entry in arguments.scale:
        name, _, factor = entry.partition("=")
        scales[name] = float(factor)

    failures = 0
    for entry in arguments.entries:
        try:
            name, rest = entry.split("=", 1)
            reference, band = rest.split(":", 1)
            reference = float(reference)
            limit = abs(reference) * float(band[:-1]) / 100 if band.endswith("%") else float(band)
        except ValueError:
            print(f"figure_band: ERROR unparsed entry {entry}")
            sys.exit(2)
        if name not in figures or not isinstance(figures[name], (int, float)):
            print(f"figure_band: ERROR {arguments.report} has no figure {name}")
            sys.exit(2)
        value = figures[name] * scales.get(name, 1.0)
        difference = value - reference
        verdict = "pass" if abs(difference) <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"figure_band: {verdict:<4} {name:<18} {value:10.3f} against {reference:10.3f}, "
              f"difference {difference:+8.3f}, band {limit:.3f}")
    if failures:
        print(f"figure_band: FAIL {failures} of {len(arguments.entries)} figures outside their band")
        sys.exit(1)
    print(f"figure_band: PASS {len(arguments.entries)} figures within their band")


if __name__ == "__main__":
    main()
