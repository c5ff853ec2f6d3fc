#!/usr/bin/env python3
# ==============================================================================
# deck_eco_cover.py : ECO cells and nets in the deck's judged windows
# ==============================================================================
"""Count the ECO's new cells and routed nets that fall in the windows of deck
draws, read from each draw's clips. With --choose N, pick N more draws from
the candidates, one at a time, each the one that adds most objects not yet
in a window (then most windows on them).

usage: deck_eco_cover.py --def ECO.def --cells CELLS.txt --nets NETS.txt
         [--choose N --candidates DIR..] DRAW_DIR..
"""

import argparse
import glob
import multiprocessing
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"deck_eco_cover: FAIL {message}")
    sys.exit(1)


# A clip holds whole the shapes that touch its window, so its extent is
# wider than the window and the window itself is not recorded. The window
# is taken as the 10 um square on the median centre of the layers'
# extents, leaving out layers wider or taller than 50 um (the boundary and
# long rails). A cell or net counts as judged when it touches that square,
# so an object within a few microns of a window's edge may be counted
# either way.
WINDOW_UM = 10.0


def window_box(clip):
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty() or extent.width() > 50 or extent.height() > 50:
            continue
        xs.append(extent.center().x)
        ys.append(extent.center().y)
    if not xs:
        fail(f"{clip} holds no window")
    xs.sort()
    ys.sort()
    x = xs[len(xs) // 2]
    y = ys[len(ys) // 2]
    half = WINDOW_UM / 2
    return (round(x - half, 1), round(y - half, 1), round(x + half, 1), round(y + half, 1))


def windows(folder):
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        fail(f"{folder} holds no clip")
    with multiprocessing.Pool(4) as pool:
        return pool.map(window_box, clips)


def read_objects(def_path, cells_path, nets_path):
    """Cells as points and nets as lists of segments, in microns."""
    cells = {}
    with open(cells_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "added":
                cells[fields[1]] = (float(fields[3]), float(fields[4]))
    if not cells:
        fail(f"no added cell in {cells_path}")
    with open(nets_path) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    if not wanted:
        fail(f"no net in {nets_path}")

    nets = {}
    units = None
    in_nets = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = float(match.group(1))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    nets[name] = []
                continue
            if name not in nets:
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x) / units, float(y) / units)
                else:
                    current = (previous[0] if x == "*" else float(x) / units,
                               previous[1] if y == "*" else float(y) / units)
                if previous is not None and "RECT" not in line:
                    nets[name].append((previous, current))
                elif previous is None:
                    nets[name].append((current, current))
                previous = current
    missing = wanted - set(nets)
    if missing:
        fail(f"{len(missing)} nets are not in {def_path}, such as {sorted(missing)[0]}")
    empty = [name for name, segments in nets.items() if not segments]
    if empty:
        fail(f"{len(empty)} nets have no wiring in {def_path}, such as {empty[0]}")
    return cells, nets


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def crosses(segment, box):
    (x0, y0), (x1, y1) = segment
    return min(x0, x1) <= box[2] and max(x0, x1) >= box[0] and min(y0, y1) <= box[3] and max(y0, y1) >= box[1]


def covered(boxes, cells, nets):
    found = set()
    hits = 0
    for box in boxes:
        for name, point in cells.items():
            if inside(point, box):
                found.add(("cell", name))
                hits += 1
        for name, segments in nets.items():
            if any(crosses(segment, box) for segment in segments):
                found.add(("net", name))
                hits += 1
    return found, hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--choose", type=int, default=0)
    parser.add_argument("--candidates", nargs="*", default=[])
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    cells, nets = read_objects(args.def_path, args.cells, args.nets)
    total = len(cells) + len(nets)
    union = set()
    print(f"{'draw':<40} {'cells':>5} {'nets':>5} {'new':>4} {'union':>6}")
    for folder in args.draws:
        found, _ = covered(windows(folder), cells, nets)
        new = found - union
        union |= found
        print(f"{os.path.basename(folder.rstrip('/')):<40} "
              f"{sum(kind == 'cell' for kind, _ in found):>5} {sum(kind == 'net' for kind, _ in found):>5} "
              f"{len(new):>4} {len(union):>6}")

    if args.choose:
        candidates = {folder: covered(windows(folder), cells, nets) for folder in args.candidates}
        for _ in range(args.choose):
            best = max(candidates, key=lambda folder: (len(candidates[folder][0] - union), candidates[folder][1]),
                       default=None)
            if best is None:
                break
            found, hits = candidates.pop(best)
            union |= found
            print(f"chosen {os.path.basename(best.rstrip('/'))}: {len(found)} objects, {hits} window hits, union {len(union)}")

    left_out = sorted(f"{kind} {name}" for kind, name in
                      [("cell", name) for name in cells] + [("net", name) for name in nets]
                      if (kind, name) not in union)
    for entry in left_out:
        print(f"not judged: {entry}")
    print(f"deck_eco_cover: {len(union)} of {total} ECO objects in judged windows "
          f"({len(cells)} cells, {len(nets)} nets)")


if __name__ == "__main__":
    main()
