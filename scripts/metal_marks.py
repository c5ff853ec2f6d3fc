#!/usr/bin/env python3
# ============================================================================
# metal_marks.py : layout picture with the metal-only change marked
# ============================================================================
"""Mark the spares that the metal-only change uses and draw the wiring of
its new nets over the picture of the whole routed layout, with a legend.

usage: metal_marks.py [--existing] [--stand-in NET]... --lef DIR
                      LAYOUT.png DEF PLAN.tsv OUT.png

Every new net of the plan must be routed in the DEF. --existing also draws
the nets of the DEF that the plan joins to the spares' pins. Nets given by
--stand-in are drawn in place of the new nets, which may then be missing;
that checks the registration on a layout without the change.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

from eco_marks import die_area, place_picture

MARK_UM = 2.0
WIRE_UM = 0.8
LEGEND_UM = 24.0


def fail(message):
    sys.exit(f"metal_marks: FAIL {message}")


def read_plan(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    if header[:3] != ["cell", "pin", "connection"]:
        fail(f"{path} has no header cell, pin, connection")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3:
            fail(f"{path}: row {number} has {len(fields)} fields")
        rows.append(fields[:3])
    if not rows:
        fail(f"no row in {path}")
    return rows


def read_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        fail(f"no cell size in the LEF files of {folder}")
    return sizes


def wiring(text, units):
    """Paths of a net's routing statements, in um."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    paths = []
    points = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            points = []
            paths.append(points)
            index += 2
            continue
        if token == "+" or token == ";":
            points = None
        elif token == "RECT":
            index = tokens.index(")", index)
        elif token == "(" and points is not None:
            x, y = tokens[index + 1:index + 3]
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / units,
                           last[1] if y == "*" else int(y) / units))
            index = tokens.index(")", index)
        index += 1
    # Vias and patches are smaller than a pixel of the picture.
    return [path for path in paths if len(path) > 1]


def read_def(path, cells, pins, nets):
    """Places of CELLS, nets on PINS and the wiring of NETS and of those."""
    units = None
    places = {}
    pin_nets = {}
    wires = {}
    section = None
    name = None
    text = []
    heading = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1).replace("\\", "") in cells:
                    places[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
                continue
            match = re.match(r"\s+- (\S+)(.*)", line)
            if match:
                name = match.group(1).replace("\\", "")
                text = []
                heading = True
            text.append(line)
            # Connections run until the first keyword, over several lines
            # on nets with many pins.
            if heading:
                head, plus, _ = (match.group(2) if match else line).partition("+")
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    key = (instance.replace("\\", ""), pin)
                    if key in pins:
                        pin_nets[key] = name
                heading = not plus
            if line.rstrip().endswith(";"):
                if name in nets or name in pin_nets.values():
                    wires[name] = wiring(" ".join(text), units)
                heading = False
    return places, pin_nets, wires


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--existing", action="store_true")
    parser.add_argument("--stand-in", action="append", default=[])
    parser.add_argument("--lef", required=True)
    parser.add_argument("picture")
    parser.add_argument("def_path")
    parser.add_argument("plan")
    parser.add_argument("out_path")
    args = parser.parse_args()
    x0, y0, x1, y1 = die_area(args.def_path)

    rows = read_plan(args.plan)
    spares = sorted({cell for cell, _, _ in rows if cell.startswith("spare_")})
    if not spares:
        fail(f"no spare cell in {args.plan}")
    new_nets = sorted({connection[4:] for _, _, connection in rows if connection.startswith("new:")})
    # The 1.4 pin that a connection names may have moved; the spare's pin
    # holds that net after the change.
    joined = {(cell, pin) for cell, pin, connection in rows
              if cell.startswith("spare_") and not connection.startswith("new:")} if args.existing else set()

    places, pin_nets, wires = read_def(args.def_path, set(spares), joined, set(new_nets) | set(args.stand_in))
    missing = [cell for cell in spares if cell not in places]
    if missing:
        fail(f"{len(missing)} spares of the plan are not in {args.def_path}: {' '.join(missing)}")
    absent = [net for net in new_nets if net not in wires]
    unrouted = [net for net in new_nets if net in wires and not wires[net]]
    if absent and not args.stand_in:
        fail(f"{len(absent)} of the plan's {len(new_nets)} new nets are not in {args.def_path}: {' '.join(absent)}")
    if unrouted and not args.stand_in:
        fail(f"{len(unrouted)} of the plan's {len(new_nets)} new nets have no wiring in {args.def_path}: "
             f"{' '.join(unrouted)}")
    bad_stand_in = [net for net in args.stand_in if not wires.get(net)]
    if bad_stand_in:
        fail(f"stand-in nets not in {args.def_path} or without wiring: {' '.join(bad_stand_in)}")
    # Spare pins still on their tie net or on none
    loose = [f"{cell}/{pin}" for cell, pin in sorted(joined)
             if pin_nets.get((cell, pin)) is None or re.match(r"spare_c\d+_low$", pin_nets[(cell, pin)])]
    if loose:
        fail(f"{len(loose)} spare pins are not joined to their existing nets in {args.def_path}: {' '.join(loose)}")
    existing_nets = sorted({pin_nets[key] for key in joined} - set(new_nets))
    drawn_nets = args.stand_in if args.stand_in else new_nets

    sizes = read_sizes(args.lef)
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("METAL")
    marks = layout.layer(1, 0)
    names = layout.layer(2, 0)
    outline = layout.layer(3, 0)
    new_wiring = layout.layer(4, 0)
    old_wiring = layout.layer(5, 0)
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    for layer, nets in ((old_wiring, existing_nets), (new_wiring, drawn_nets)):
        for net in nets:
            for path in wires[net]:
                top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in path], WIRE_UM))

    clusters = defaultdict(list)
    for cell in spares:
        master, x, y = places[cell]
        if master not in sizes:
            fail(f"{master} of {cell} is in no LEF file of {args.lef}")
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        top.shapes(marks).insert(db.DBox(centre[0] - MARK_UM / 2, centre[1] - MARK_UM / 2,
                                         centre[0] + MARK_UM / 2, centre[1] + MARK_UM / 2))
        match = re.match(r"spare_(c\d+)_(.*)", cell)
        clusters[match.group(1)].append((centre, match.group(2)))
    for cluster, members in sorted(clusters.items()):
        x = max(centre[0] for centre, _ in members) + MARK_UM
        y = sum(centre[1] for centre, _ in members) / len(members)
        label = f"{cluster} {' '.join(function for _, function in members)}"
        top.shapes(names).insert(db.DText(label, db.DTrans(db.DVector(x, y))))

    image = lay.Image(args.picture)
    try:
        area = place_picture(image, (x0, y0, x1, y1))
    except ValueError as error:
        fail(f"{args.picture}: {error}")
    view.insert_image(image)

    # Legend in a band under the picture, clear of the scale bar
    legend = [(marks, f"used spares of the plan: {len(spares)} cells in {len(clusters)} clusters")]
    if args.stand_in:
        legend.append((new_wiring, f"STAND-IN wiring of {len(args.stand_in)} nets of the layout, "
                                   f"in place of the plan's {len(new_nets)} new nets"))
    else:
        legend.append((new_wiring, f"new nets of the plan: {len(new_nets)}"))
    if args.existing:
        legend.append((old_wiring, f"existing nets joined to the spares: {len(existing_nets)}"))
    step = LEGEND_UM / (len(legend) + 1)
    for number, (layer, text) in enumerate(legend, 1):
        x = area.left + 30
        y = area.bottom - number * step
        if layer == marks:
            top.shapes(layer).insert(db.DBox(x, y - MARK_UM, x + 2 * MARK_UM, y + MARK_UM))
        else:
            top.shapes(layer).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 8, y)], WIRE_UM * 2))
        top.shapes(names).insert(db.DText(text, db.DTrans(db.DVector(x + 12, y))))
    view.select_cell(top.cell_index(), index)

    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        if properties.source_layer == 1:
            properties.fill_color = 0xff2020
            properties.frame_color = 0xffffff
            properties.dither_pattern = 0
        elif properties.source_layer == 2:
            properties.frame_color = 0xffffff
            properties.text_color = 0xffffff
        elif properties.source_layer == 4:
            properties.fill_color = 0xffffff
            properties.frame_color = 0xffffff
            properties.dither_pattern = 0
        elif properties.source_layer == 5:
            properties.fill_color = 0xff9900
            properties.frame_color = 0xff9900
            properties.dither_pattern = 0
        else:
            properties.frame_color = 0xffffff
            properties.dither_pattern = 1
        view.set_layer_properties(node, properties)
        node.next()
    view.set_config("background-color", "#000000")
    view.set_config("text-font", "0")
    view.max_hier()
    shown = db.DBox(area.left, area.bottom - LEGEND_UM, area.right, area.top)
    view.zoom_box(shown)
    width = 1600
    view.save_image(args.out_path, width, round(width * shown.height() / shown.width()))
    wired = sum(len(wires[net]) for net in drawn_nets)
    print(f"metal_marks: {len(spares)} spares marked and {len(drawn_nets)} "
          f"{'stand-in' if args.stand_in else 'new'} nets drawn ({wired} wire paths) in {args.out_path}")
    if args.stand_in and absent + unrouted:
        print(f"metal_marks: stand-in picture; {len(absent + unrouted)} of the plan's {len(new_nets)} new nets "
              f"are not routed in {args.def_path}")


if __name__ == "__main__":
    main()
