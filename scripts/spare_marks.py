#!/usr/bin/env python3
# ============================================================================
# spare_marks.py : layout picture with the spare clusters marked
# ============================================================================
"""Draw each spare cluster as a marker with its name over the picture of
the whole routed layout.

usage: spare_marks.py LAYOUT.png DEF CELLS.txt OUT.png
"""

import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

from eco_marks import die_area, place_picture

MARK_UM = 5.0


def fail(message):
    sys.exit(f"spare_marks: FAIL {message}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    picture, def_path, cells_path, out_path = sys.argv[1:]
    x0, y0, x1, y1 = die_area(def_path)

    clusters = defaultdict(list)
    with open(cells_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "added":
                match = re.match(r"spare_(c\d+)_", fields[1])
                if not match:
                    fail(f"{fields[1]} is not named as a spare")
                clusters[match.group(1)].append((float(fields[3]), float(fields[4])))
    if not clusters:
        fail(f"no spare cell in {cells_path}")

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("SPARES")
    marks = layout.layer(1, 0)
    names = layout.layer(2, 0)
    outline = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    for name, points in sorted(clusters.items()):
        x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        top.shapes(marks).insert(db.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2))
        top.shapes(names).insert(db.DText(name, db.DTrans(db.DVector(x + MARK_UM / 2, y))))
    view.select_cell(top.cell_index(), index)

    image = lay.Image(picture)
    try:
        area = place_picture(image, (x0, y0, x1, y1))
    except ValueError as error:
        fail(f"{picture}: {error}")
    view.insert_image(image)

    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        if properties.source_layer == 1:
            properties.fill_color = 0xff2020
            properties.frame_color = 0xffffff
            properties.dither_pattern = 0
            properties.width = 2
        elif properties.source_layer == 2:
            properties.frame_color = 0xffffff
            properties.text_color = 0xffffff
        else:
            properties.frame_color = 0xffffff
            properties.dither_pattern = 1
        view.set_layer_properties(node, properties)
        node.next()
    view.set_config("background-color", "#000000")
    view.set_config("text-font", "0")
    view.max_hier()
    view.zoom_box(area)
    width = 1600
    view.save_image(out_path, width, round(width * area.height() / area.width()))
    print(f"spare_marks: {len(clusters)} clusters marked in {out_path}")


if __name__ == "__main__":
    main()
