#!/usr/bin/env python3
# ==============================================================================
# deck_spare_cover.py : spare clusters in the deck's judged windows
# ==============================================================================
"""Count the spare clusters that lie in the windows of deck draws, read from
each draw's clips. A cluster counts as judged when a window touches the box
around its cells. With --choose N, pick N more draws from the candidates,
one at a time, each the one that adds most clusters not yet judged (then
most windows on clusters).

usage: deck_spare_cover.py --cells CELLS.txt [--choose N --candidates DIR..]
         DRAW_DIR..
"""

import argparse
import os
import re
import sys
from collections import defaultdict

from deck_eco_cover import windows

# Lower-left corners are read, so the box grows by a cell's height and the
# widest spare.
MARGIN_UM = 1.4


def fail(message):
    print(f"deck_spare_cover: FAIL {message}")
    sys.exit(1)


def read_clusters(path):
    points = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "added":
                match = re.match(r"spare_(c\d+)_", fields[1])
                if not match:
                    fail(f"{fields[1]} is not named as a spare")
                points[match.group(1)].append((float(fields[3]), float(fields[4])))
    if not points:
        fail(f"no spare cell in {path}")
    return {name: (min(x for x, _ in cells), min(y for _, y in cells),
                   max(x for x, _ in cells) + MARGIN_UM, max(y for _, y in cells) + MARGIN_UM)
            for name, cells in points.items()}


def judged(boxes, clusters):
    found = set()
    hits = 0
    for box in boxes:
        for name, (x0, y0, x1, y1) in clusters.items():
            if x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1]:
                found.add(name)
                hits += 1
    return found, hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--choose", type=int, default=0)
    parser.add_argument("--candidates", nargs="*", default=[])
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    clusters = read_clusters(args.cells)
    union = set()
    print(f"{'draw':<40} {'windows':>7} {'clusters':>8} {'new':>4} {'union':>6}")
    for folder in args.draws:
        boxes = windows(folder)
        found, _ = judged(boxes, clusters)
        new = found - union
        union |= found
        print(f"{os.path.basename(folder.rstrip('/')):<40} {len(boxes):>7} {len(found):>8} {len(new):>4} {len(union):>6}")

    if args.choose:
        candidates = {folder: judged(windows(folder), clusters) for folder in args.candidates}
        for _ in range(args.choose):
            best = max(candidates, key=lambda folder: (len(candidates[folder][0] - union), candidates[folder][1]),
                       default=None)
            if best is None:
                break
            found, hits = candidates.pop(best)
            new = found - union
            union |= found
            print(f"chosen {os.path.basename(best.rstrip('/'))}: {len(found)} clusters, {len(new)} new, "
                  f"{hits} window hits, union {len(union)}")

    for name in sorted(set(clusters) - union):
        print(f"not judged: {name}")
    print(f"deck_spare_cover: {len(union)} of {len(clusters)} clusters in judged windows")


if __name__ == "__main__":
    main()
