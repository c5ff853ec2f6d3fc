#!/usr/bin/env python3
# ==============================================================================
# net_wiring.py : untouched nets and cells of two DEF files compared
# ==============================================================================
"""Compare a changed layout with its start, net by net and cell by cell.

usage: net_wiring.py --base START.def --new CHANGED.def --changed NETS.txt
                     [--report FILE]

NETS.txt lists 'new NAME', 'existing NAME' or 'extended NAME' a line, as
the metal-only edit writes it; an extended net keeps its wiring and gains
some, and is compared as an existing one. Every cell of the start must stand in the changed layout with
the same entry (master, status, place, orientation), and no cell may be
added. Every net of the start that is not listed must have exactly the
same connections and wiring; every net of the changed layout that the start
lacks must be listed as new.
"""

import argparse
import re
import sys


class ReadError(Exception):
    pass


# ==============================================================================
# DEF sections
# ==============================================================================

def entries(path, wanted):
    """Entries of the wanted sections by name, each the text of its lines."""
    found = {name: {} for name in wanted}
    section = None
    current = None
    text = []
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(\w+) \d+ ;$", stripped)
                if match and match.group(1) in wanted:
                    section = match.group(1)
                continue
            if stripped == f"END {section}":
                if current is not None:
                    raise ReadError(f"{path} line {number}: entry {current} does not end")
                section = None
                continue
            if current is None:
                match = re.match(r"^- (\S+)", stripped)
                if not match:
                    raise ReadError(f"{path} line {number}: unparsed line {stripped[:80]}")
                current = match.group(1)
                text = []
            text.append(" ".join(stripped.split()))
            if stripped.endswith(";"):
                if current in found[section]:
                    raise ReadError(f"{path} line {number}: {current} appears twice")
                found[section][current] = "\n".join(text)
                current = None
    if section is not None:
        raise ReadError(f"{path}: section {section} does not end")
    for name in wanted:
        if not found[name]:
            raise ReadError(f"{path} has no {name} section")
    return found


def read_changed(path):
    changed = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if len(words) != 2 or words[0] not in ("new", "existing", "extended"):
            raise ReadError(f"{path} line {number}: unparsed line {line[:80]}")
        changed[words[1].replace("\\", "")] = "new" if words[0] == "new" else "existing"
    if not changed:
        raise ReadError(f"{path} names no net")
    return changed


def plain(name):
    return name.replace("\\", "")


# ==============================================================================
# Comparison
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare untouched nets and cells of two DEF files.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report")
    parser.add_argument("--examples", type=int, default=3)
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(f"net_wiring: {text}")
        lines.append(f"net_wiring: {text}")

    def finish(status):
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(status)

    try:
        changed = read_changed(arguments.changed)
        base = entries(arguments.base, ("COMPONENTS", "NETS"))
        new = entries(arguments.new, ("COMPONENTS", "NETS"))
    except ReadError as error:
        say(f"ERROR {error}")
        finish(2)

    failures = []

    # Cells
    base_cells = base["COMPONENTS"]
    new_cells = new["COMPONENTS"]
    missing = sorted(set(base_cells) - set(new_cells))
    added = sorted(set(new_cells) - set(base_cells))
    differ = sorted(name for name in base_cells if name in new_cells and base_cells[name] != new_cells[name])
    say(f"cells      {len(base_cells)} in the start, {len(new_cells)} now: "
        f"{len(missing)} removed, {len(added)} added, {len(differ)} with another entry")
    for name in (missing + added + differ)[:arguments.examples]:
        say(f"  cell {plain(name)}")
    if missing or added or differ:
        failures.append("cells")

    # Nets
    base_nets = {plain(name): text for name, text in base["NETS"].items()}
    new_nets = {plain(name): text for name, text in new["NETS"].items()}
    listed_new = {name for name, kind in changed.items() if kind == "new"}
    listed_existing = {name for name, kind in changed.items() if kind == "existing"}
    unknown = sorted(name for name in listed_existing if name not in base_nets)
    unlisted_new = sorted(name for name in new_nets if name not in base_nets and name not in listed_new)
    lost = sorted(name for name in base_nets if name not in new_nets)
    stale = sorted(name for name in listed_new if name in base_nets or name not in new_nets)
    other = sorted(name for name in base_nets
                   if name in new_nets and name not in listed_existing and base_nets[name] != new_nets[name])
    same = sorted(name for name in listed_existing if name in new_nets and base_nets.get(name) == new_nets[name])
    say(f"nets       {len(base_nets)} in the start, {len(new_nets)} now; "
        f"{len(listed_existing)} existing and {len(listed_new)} new nets listed as changed")
    say(f"untouched  {len(other)} unlisted nets with other connections or wiring, {len(lost)} lost")
    say(f"new        {len(unlisted_new)} new nets not listed, {len(stale)} listed new nets missing or old")
    say(f"listed     {len(unknown)} listed existing nets not in the start, {len(same)} listed nets unchanged")
    for name in (other + lost + unlisted_new + stale + unknown)[:arguments.examples]:
        say(f"  net {name}")
    if other or lost:
        failures.append("untouched")
    if unlisted_new or stale or unknown:
        failures.append("listed")
    if same:
        say("note: a listed net that did not change is only reported")

    if failures:
        say(f"FAIL {len(failures)} rules ({', '.join(failures)})")
        finish(1)
    say(f"PASS every cell as in the start, every unlisted net wired as in the start, "
        f"{len(listed_existing) - len(same)} existing and {len(listed_new)} new nets changed")
    finish(0)


if __name__ == "__main__":
    main()
