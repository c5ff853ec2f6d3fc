#!/usr/bin/env python3
# ============================================================================
# eco_marks.py : layout picture with the ECO's cells marked
# ============================================================================
"""Draw the ECO's new logic cells, each as a marker with its name, over the
picture of the whole routed layout.

usage: eco_marks.py LAYOUT.png DEF CELLS.txt OUT.png
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"eco_marks: FAIL {message}")


def die_area(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    fail(f"no die area in {def_path}")


def place_picture(image, die):
    """Place the layout picture of a DEF over its die; the area it spans, in um."""
    # OpenROAD fits the bounding box of the block's pins, cells and wires,
    # with a margin of a twentieth of its shorter side all round, to the
    # picture's width, and cuts the height to whole pixels at the bottom.
    # The pins stand on all four edges of the die, so that box is the die.
    x0, y0, x1, y1 = die
    margin = 0.05 * min(x1 - x0, y1 - y0)
    scale = (x1 - x0 + 2 * margin) / image.width()
    height = (y1 - y0 + 2 * margin) / scale
    if abs(height - image.height()) > 1:
        raise ValueError(f"a picture of {image.width()} x {image.height()} pixels does not span "
                         f"the die {x1 - x0:.3f} x {y1 - y0:.3f} um with the renderer's margin, "
                         f"which takes {height:.0f} pixels")
    top = y1 + margin
    image.trans = db.DCplxTrans(scale, 0, False, db.DVector(x0 - margin, top - image.height() * scale))
    return image.box()


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    picture, def_path, cells_path, out_path = sys.argv[1:]
    x0, y0, x1, y1 = die_area(def_path)

    cells = []
    with open(cells_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "added":
                cells.append((fields[1], float(fields[3]), float(fields[4])))
    if not cells:
        fail(f"no added cell in {cells_path}")

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("ECO")
    marks = layout.layer(1, 0)
    names = layout.layer(2, 0)
    outline = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    # Cells that stand together share the first one's label
    size = 3.0
    labelled = []
    for name, x, y in cells:
        top.shapes(marks).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        if any(abs(x - other_x) < 12 and abs(y - other_y) < 6 for other_x, other_y in labelled):
            continue
        labelled.append((x, y))
        label = name.replace("u_table_port.", "").replace("$_DFFE_PP_", "")
        top.shapes(names).insert(db.DText(label, db.DTrans(db.DVector(x + size, y))))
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
    print(f"eco_marks: {len(cells)} cells marked in {out_path}")


if __name__ == "__main__":
    main()
