#!/usr/bin/env python3
# ==============================================================================
# pin_check.py : LEF abstract against the frozen pin plan
# ==============================================================================

import argparse
import sys
from collections import Counter

from pin_shapes import ReadError, read_abstract, read_plan, shape_text, um


def report(status, group, name, text):
    print(f"pin_check: {status:<4} {group:<7} {name:<22} {text}")


def size(shape):
    return (shape.layer, shape.x1 - shape.x0, shape.y1 - shape.y0)


def distance(one, other):
    return abs(one.x0 - other.x0) + abs(one.y0 - other.y0)


def overlap(one, other):
    return (one.layer == other.layer and one.x0 < other.x1 and other.x0 < one.x1
            and one.y0 < other.y1 and other.y0 < one.y1)


# Shapes that differ are paired where they can be: the same size on the same
# layer is a move, an overlap is a resize, and with any_pair the rest pair up
# as moves. Unpaired shapes are lost or added.
def compare_shapes(found, planned, any_pair):
    common = Counter(found) & Counter(planned)
    extra = list((Counter(found) - common).elements())
    missing = sorted((Counter(planned) - common).elements())
    differences = []
    rules = [
        ("moved", lambda new, old: size(new) == size(old)),
        ("resized", overlap),
        ("moved", lambda new, old: any_pair),
    ]
    for how, fits in rules:
        for old in list(missing):
            candidates = [new for new in extra if fits(new, old)]
            if candidates:
                new = min(candidates, key=lambda shape: distance(shape, old))
                differences.append((how, new, old))
                extra.remove(new)
                missing.remove(old)
    differences += [("lost", None, old) for old in missing]
    differences += [("added", new, None) for new in sorted(extra)]
    return differences


def difference_text(how, new, old):
    if how == "lost":
        return f"lost {shape_text(old)}"
    if how == "added":
        return f"added {shape_text(new)}"
    return f"{how} to {shape_text(new)}, plan {shape_text(old)}"


def compare_group(group, found, planned, any_pair):
    count = 0
    for name in sorted(set(found) | set(planned)):
        if name not in planned:
            for shape in found[name].shapes:
                report("FAIL", group, name, f"added {found[name].mode} {shape_text(shape)}")
                count += 1
            continue
        if name not in found:
            for shape in planned[name].shapes:
                report("FAIL", group, name, f"lost {planned[name].mode} {shape_text(shape)}")
                count += 1
            continue
        if found[name].mode != planned[name].mode:
            report("FAIL", group, name, f"{found[name].mode}, plan {planned[name].mode}")
            count += 1
        for how, new, old in compare_shapes(found[name].shapes, planned[name].shapes, any_pair):
            report("FAIL", group, name, difference_text(how, new, old))
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with the pin plan.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", required=True)
    options = parser.parse_args()

    try:
        plan = read_plan(options.plan)
        abstract = read_abstract(options.lef)
    except ReadError as error:
        print(f"pin_check: FAIL {error}")
        return 1

    failures = 0
    outline = f"{um(abstract.size[0])} x {um(abstract.size[1])} um at {um(abstract.origin[0])} {um(abstract.origin[1])}"
    planned = f"{um(plan.size[0])} x {um(plan.size[1])} um at {um(plan.origin[0])} {um(plan.origin[1])}"
    if (abstract.name, abstract.origin, abstract.size) != (plan.name, plan.origin, plan.size):
        report("FAIL", "outline", abstract.name, f"{outline}, plan {plan.name} {planned}")
        failures += 1
    if not abstract.signals or not abstract.supplies:
        print(f"pin_check: FAIL {options.lef} has {len(abstract.signals)} signal pins "
              f"and {len(abstract.supplies)} supply pins")
        failures += 1

    failures += compare_group("signal", abstract.signals, plan.signals, True)
    failures += compare_group("supply", abstract.supplies, plan.supplies, False)

    signal_count = len(abstract.signals)
    supply_count = sum(len(pin.shapes) for pin in abstract.supplies.values())
    plan_supply_count = sum(len(pin.shapes) for pin in plan.supplies.values())
    if failures:
        print(f"pin_check: {failures} differences; abstract {signal_count} signal pins, {supply_count} supply shapes, "
              f"plan {len(plan.signals)} and {plan_supply_count}")
        return 1
    report("pass", "outline", abstract.name, outline)
    report("pass", "signal", f"{signal_count} pins", "as planned")
    for name, pin in sorted(abstract.supplies.items()):
        layers = ", ".join(sorted({shape.layer for shape in pin.shapes}))
        report("pass", "supply", name, f"{len(pin.shapes)} shapes on {layers}, as planned")
    print("pin_check: 0 differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
