#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py : spare cluster sites chosen from a routed DEF
# ==============================================================================
"""Choose the sites of the spare clusters in the free sites of a routed DEF.

usage: spare_plan.py --def FILE --lef DIR --mix FILE --out PLAN.tsv
                     --report REPORT.txt --clock-nets NAMES.txt
                     --area-um2 AREA [options]

A free site holds a fill or decap cell. A site is clean where no M1, V1, M2
or V2 shape of a routed net crosses it; clock nets are never crossed, and
signal nets only where the option allows it. Clusters are packed into clean
runs near an anchor and chosen first to meet the distance rule for every
placed flip-flop, then to bring the spare area to its target, following the
flip-flops of the control logic.
"""

import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_wiring  # noqa: E402

FILL_PREFIXES = ("FILLER", "DECAP")
FLOP_PREFIXES = ("SDFH", "DFF", "SDF")
LOW_LAYERS    = {"M1", "M2"}
LOW_CUTS      = {"V1", "V2"}
# Wires and vias are widened by this much (nm) on every side before the
# crossing test: a track's half width plus a via's enclosure.
SHAPE_MARGIN  = 45


def fail(message):
    sys.exit(f"spare_plan: FAIL {message}")


# ==============================================================================
# Reading
# ==============================================================================

def read_sizes(folder):
    sizes = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        text = open(os.path.join(folder, name)).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell sizes in {folder}")
    return sizes


def read_placement(path):
    """Rows and placed components of a DEF."""
    rows = []
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("ROW "):
                    words = line.split()
                    if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        fail(f"unparsed row line: {line.strip()}")
                    rows.append((int(words[4]), int(words[3]), int(words[7]), int(words[11]), words[5]))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.lstrip().startswith("-"):
                continue
            match = pattern.match(line)
            if not match:
                if "+ UNPLACED" in line:
                    continue
                fail(f"unparsed component line: {line.strip()[:80]}")
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not rows or not components:
        fail(f"{path} has no rows or no placed components")
    return rows, components


# ==============================================================================
# Free and clean sites
# ==============================================================================

class Rows:
    """Rows by their y, with fill runs and blocked spans."""

    def __init__(self, rows, components, sizes, units):
        self.units = units
        steps = {row[3] for row in rows}
        if len(steps) != 1:
            fail(f"rows have {len(steps)} site widths")
        self.site = steps.pop()
        origin = min(row[1] for row in rows)
        self.rows = {}
        self.segments = defaultdict(list)
        for y, x, count, step, orient in rows:
            if (x - origin) % step:
                fail(f"row at ({x}, {y}) is off the site grid")
            if y in self.rows and self.rows[y][3] != orient:
                fail(f"rows at y {y} have two orientations")
            self.rows[y] = (origin, count, step, orient)
            self.segments[y].append((x, x + count * step))
        self.ys = sorted(self.rows)
        heights = {self.ys[index + 1] - self.ys[index] for index in range(len(self.ys) - 1)}
        self.height = min(heights)
        self.fill = defaultdict(list)
        for name, (master, x, y, orient) in components.items():
            if master.startswith(FILL_PREFIXES):
                if y not in self.rows:
                    fail(f"fill {name} stands off every row")
                width = round(sizes[master][0] * units)
                self.fill[y].append((x, x + width, name, master))
        for y in self.fill:
            self.fill[y].sort()
        self.blocked = {kind: defaultdict(list) for kind in ("clock", "signal")}

    def runs(self, y):
        """Maximal runs of abutting fill cells in a row."""
        merged = []
        for start, end, _, _ in self.fill.get(y, []):
            if merged and merged[-1][1] == start:
                merged[-1][1] = end
            else:
                merged.append([start, end])
        return [tuple(run) for run in merged]

    def block(self, kind, box):
        x1, y1, x2, y2 = box
        first = bisect.bisect_left(self.ys, y1 - self.height + 1)
        for index in range(max(first, 0), len(self.ys)):
            y = self.ys[index]
            if y >= y2:
                break
            if y + self.height > y1:
                self.blocked[kind][y].append((x1, x2))

    def clean(self, y, kinds):
        """Runs of fill in a row less every span that the given nets cross."""
        spans = sorted(span for kind in kinds for span in self.blocked[kind].get(y, []))
        origin = self.rows[y][0]
        result = []
        for start, end in self.runs(y):
            pieces = [(start, end)]
            for x1, x2 in spans:
                if x2 <= start:
                    continue
                if x1 >= end:
                    break
                next_pieces = []
                for a, b in pieces:
                    if x2 <= a or x1 >= b:
                        next_pieces.append((a, b))
                        continue
                    if x1 > a:
                        next_pieces.append((a, x1))
                    if x2 < b:
                        next_pieces.append((x2, b))
                pieces = next_pieces
            for a, b in pieces:
                a = origin + -(-(a - origin) // self.site) * self.site
                b = origin + (b - origin) // self.site * self.site
                if b > a:
                    result.append((a, b))
        return result


def net_boxes(layout, library, name):
    """Boxes of a net's M1 to V2 shapes."""
    net = layout.nets[name]
    boxes = []
    for text in net.wiring:
        try:
            shapes = clock_wiring.path_shapes(text.split(), layout, library)
        except (IndexError, ValueError, clock_wiring.ReadError) as error:
            fail(f"net {name}: unparsed wiring ({error})")
        for shape in shapes:
            kind = shape[0]
            if kind == "wire":
                _, layer, one, two = shape[:4]
                if layer not in LOW_LAYERS:
                    continue
                boxes.append((min(one[0], two[0]) - SHAPE_MARGIN, min(one[1], two[1]) - SHAPE_MARGIN,
                              max(one[0], two[0]) + SHAPE_MARGIN, max(one[1], two[1]) + SHAPE_MARGIN))
            elif kind == "via":
                _, via, x, y = shape[:4]
                layers = layout.vias.get(via) or library.vias.get(via) or []
                if not LOW_CUTS.intersection(layers):
                    continue
                boxes.append((x - SHAPE_MARGIN, y - SHAPE_MARGIN, x + SHAPE_MARGIN, y + SHAPE_MARGIN))
            else:
                _, layer, x1, y1, x2, y2 = shape[:6]
                if layer in LOW_LAYERS:
                    boxes.append((x1, y1, x2, y2))
    return boxes


# ==============================================================================
# Clusters
# ==============================================================================

def read_mix(path):
    mix = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit():
                fail(f"{path}:{number}: expected function, master and count")
            mix.append((words[0], words[1], int(words[2])))
    if not mix or sum(1 for function, _, _ in mix if function == "tie") != 1:
        fail(f"{path} must list cells and exactly one tie cell")
    return mix


def pack(rows, clean, anchor_x, anchor_y, cells, reach, depth):
    """Places the cells, widest first, into clean runs of the rows around
    the anchor. Returns [(index, x, y)] or None."""
    index = bisect.bisect_left(rows.ys, anchor_y)
    candidates = []
    for offset in range(-depth, depth + 1):
        row_index = index + offset
        if not 0 <= row_index < len(rows.ys):
            continue
        y = rows.ys[row_index]
        origin = rows.rows[y][0]
        for a, b in clean.get(y, []):
            a = max(a, origin + -(-(anchor_x - reach - origin) // rows.site) * rows.site)
            b = min(b, origin + (anchor_x + reach - origin) // rows.site * rows.site)
            if b > a:
                candidates.append([abs(offset), abs((a + b) // 2 - anchor_x), y, a, b])
    candidates.sort()
    order = sorted(range(len(cells)), key=lambda number: -cells[number][2])
    placed = []
    for number in order:
        width = cells[number][2]
        for candidate in candidates:
            _, _, y, a, b = candidate
            if b - a >= width:
                placed.append((number, a, y))
                candidate[3] = a + width
                break
        else:
            return None
    return placed


def take(clean, y, x1, x2):
    pieces = []
    for a, b in clean.get(y, []):
        if x2 <= a or x1 >= b:
            pieces.append((a, b))
            continue
        if x1 > a:
            pieces.append((a, x1))
        if x2 < b:
            pieces.append((x2, b))
    clean[y] = pieces


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock-nets", required=True, help="clock net names, written")
    parser.add_argument("--area-um2", type=float, required=True, help="standard-cell area")
    parser.add_argument("--share", type=float, default=1.5, help="spare area, percent of the cell area")
    parser.add_argument("--distance-um", type=float, default=50.0)
    parser.add_argument("--control-distance-um", type=float, default=25.0)
    parser.add_argument("--control", default="u_table_port u_axi_slave u_checker u_disposition u_lanes")
    parser.add_argument("--spacing-um", type=float, default=15.0)
    parser.add_argument("--grid-um", type=float, default=4.0)
    parser.add_argument("--reach-um", type=float, default=4.0)
    parser.add_argument("--depth", type=int, default=2, help="rows above and below the anchor")
    parser.add_argument("--under-signal", action="store_true", help="allow signal wires over spares")
    parser.add_argument("--branch", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="a long branch to build from the clusters' buffers, in um")
    parser.add_argument("--branch-step-um", type=float, default=75.0)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    mix = read_mix(options.mix)
    for _, master, _ in mix:
        if master not in sizes:
            fail(f"no LEF size for {master}")

    try:
        library = clock_wiring.Library(options.lef)
        layout = clock_wiring.read_def(options.def_file)
        classes, _ = clock_wiring.clock_nets(layout, library)
    except clock_wiring.ReadError as error:
        fail(str(error))
    units = layout.units
    with open(options.clock_nets, "w") as handle:
        handle.write("\n".join(sorted(classes)) + "\n")
    row_list, components = read_placement(options.def_file)
    rows = Rows(row_list, components, sizes, units)

    for name in layout.nets:
        kind = "clock" if name in classes else "signal"
        for box in net_boxes(layout, library, name):
            rows.block(kind, box)

    kinds = ("clock",) if options.under_signal else ("clock", "signal")
    clean = {y: rows.clean(y, kinds) for y in rows.ys}
    clock_clean = {y: rows.clean(y, ("clock",)) for y in rows.ys}

    # Macro columns and the regions between them
    macros = [(x, x + round(sizes[master][0] * units), y, y + round(sizes[master][1] * units))
              for name, (master, x, y, orient) in components.items() if master.startswith("fakeram")]
    columns = []
    for x1, x2, _, _ in sorted(macros):
        if columns and x1 <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x2)
        else:
            columns.append([x1, x2])
    edges = [0] + [value for column in columns for value in column] + [10 ** 9]

    def region(x):
        index = bisect.bisect_right(edges, x) - 1
        if index % 2 == 0:
            return f"channel {index // 2}"
        return f"above column {index // 2}"

    # Free sites of each region
    free = Counter()
    free_clock = Counter()
    free_clean = Counter()
    for y in rows.ys:
        for a, b in rows.runs(y):
            free[region((a + b) // 2)] += (b - a) // rows.site
        for a, b in clock_clean[y]:
            free_clock[region((a + b) // 2)] += (b - a) // rows.site
        for a, b in clean[y]:
            free_clean[region((a + b) // 2)] += (b - a) // rows.site

    # Cells of a cluster
    cells = []
    for function, master, count in mix:
        width = round(sizes[master][0] * units)
        for number in range(count):
            cells.append((function, master, width, number))
    cluster_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _ in cells)
    spare_area = sum(sizes[master][0] * sizes[master][1] for function, master, _, _ in cells if function != "tie")

    # Flip-flops and their distance limits
    control = tuple(prefix + "." for prefix in options.control.split())
    flops = [(name, x + round(sizes[master][0] * units) // 2, y + rows.height // 2)
             for name, (master, x, y, orient) in components.items()
             if master.startswith(FLOP_PREFIXES) and not name.startswith("spare_")]
    if not flops:
        fail("no placed flip-flops")
    flop_xy = numpy.array([(x, y) for _, x, y in flops], dtype=numpy.int64)
    limit = numpy.array([options.control_distance_um if name.startswith(control) else options.distance_um
                         for name, _, _ in flops]) * units

    # Candidate clusters on a grid of anchors
    grid = round(options.grid_um * units)
    reach = round(options.reach_um * units)
    x_low = min(a for spans in rows.segments.values() for a, _ in spans)
    x_high = max(b for spans in rows.segments.values() for _, b in spans)
    candidates = []
    print(f"spare_plan: {len(flops)} flip-flops; packing candidates", flush=True)
    for y in rows.ys[options.depth::2 * options.depth + 1]:
        for x in range(x_low + grid // 2, x_high, grid):
            placed = pack(rows, clean, x, y, cells, reach, options.depth)
            if placed is None:
                continue
            boxes = [(px, py, px + cells[number][2], py + rows.height) for number, px, py in placed]
            centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) // 2,
                      (min(b[1] for b in boxes) + max(b[3] for b in boxes)) // 2)
            candidates.append((x, y, centre, placed))
    if not candidates:
        fail("no site holds a whole cluster")
    print(f"spare_plan: {len(candidates)} candidate clusters", flush=True)
    centres = numpy.array([candidate[2] for candidate in candidates], dtype=numpy.int64)
    matrix = (numpy.abs(centres[:, None, 0] - flop_xy[None, :, 0])
              + numpy.abs(centres[:, None, 1] - flop_xy[None, :, 1])).astype(numpy.float32)
    limit = limit.astype(numpy.float32)

    chosen = []
    spacing = options.spacing_um * units
    free_candidates = numpy.ones(len(candidates), dtype=bool)

    def choose(index):
        chosen.append(index)
        near = numpy.abs(centres - centres[index]).sum(axis=1) < spacing
        free_candidates[near] = False

    # Distance rule first
    best = numpy.full(len(flops), numpy.inf, dtype=numpy.float32)
    while True:
        unmet = best > limit
        if not unmet.any():
            break
        gain = ((matrix[:, unmet] <= limit[unmet]).sum(axis=1)) * free_candidates
        if gain.max() == 0:
            break
        picked = int(gain.argmax())
        choose(picked)
        best = numpy.minimum(best, matrix[picked])
    rule_clusters = len(chosen)

    # Then the area target, near the flip-flops that lie furthest from a
    # cluster, weighted to the control logic
    target = options.area_um2 * options.share / 100.0
    weight = numpy.where(limit < options.distance_um * units, 2.0, 1.0).astype(numpy.float32)
    while (len(chosen) + 1) * spare_area <= target + spare_area / 2:
        if not free_candidates.any():
            break
        gain = (numpy.clip(best[None, :] - matrix, 0, None) * weight).sum(axis=1)
        gain[~free_candidates] = -1
        picked = int(gain.argmax())
        choose(picked)
        best = numpy.minimum(best, matrix[picked])

    # Sites taken in order of the clusters' positions, south-west first
    chosen.sort(key=lambda index: (candidates[index][2][1], candidates[index][2][0]))
    plan = []
    taken = dict(clean)
    removed_fill = []
    for number, index in enumerate(chosen):
        x, y, centre, _ = candidates[index]
        placed = pack(rows, taken, x, y, cells, reach, options.depth)
        if placed is None:
            fail(f"cluster {number} no longer fits at its anchor")
        for cell_number, px, py in placed:
            function, master, width, count = cells[cell_number]
            take(taken, py, px, px + width)
            name = f"spare_c{number:03d}_{function}" if function == "tie" else f"spare_c{number:03d}_{function}_{count}"
            plan.append((f"c{number:03d}", name, master, function, px, py, rows.rows[py][3], region(centre[0])))
            for start, end, fill_name, fill_master in rows.fill[py]:
                if start < px + width and end > px:
                    removed_fill.append((fill_name, fill_master, start, end, py))

    # Fill put back by width, widest first, into what the spares leave of
    # the removed fill cells
    fill_widths = sorted({round(sizes[master][0] * units) for master in sizes if master.startswith(FILL_PREFIXES)},
                         reverse=True)
    put_back = 0
    by_row = defaultdict(list)
    for fill_name, fill_master, start, end, y in set(removed_fill):
        by_row[y].append((start, end))
    for y in by_row:
        merged = []
        for start, end in sorted(by_row[y]):
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        by_row[y] = merged
    for y, spans in by_row.items():
        used = sorted((px, px + cells_width) for (_, _, master, _, px, py, _, _) in plan if py == y
                      for cells_width in [round(sizes[master][0] * units)])
        for start, end in spans:
            gaps = [(start, end)]
            for a, b in used:
                next_gaps = []
                for g1, g2 in gaps:
                    if b <= g1 or a >= g2:
                        next_gaps.append((g1, g2))
                        continue
                    if a > g1:
                        next_gaps.append((g1, a))
                    if b < g2:
                        next_gaps.append((b, g2))
                gaps = next_gaps
            for g1, g2 in gaps:
                room = g2 - g1
                for width in fill_widths:
                    put_back += room // width
                    room %= width
                if room:
                    fail(f"a gap of {room} nm in row {y} takes no fill cell")

    # Outputs
    with open(options.out, "w") as handle:
        handle.write("cluster\tinstance\tmaster\tfunction\tx_um\ty_um\torient\tregion\n")
        for cluster, name, master, function, x, y, orient, place in plan:
            handle.write(f"{cluster}\t{name}\t{master}\t{function}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\t{place}\n")

    worst = best.max() / units
    worst_name = flops[int(best.argmax())][0]
    over = [(flops[number][0], best[number] / units, limit[number] / units)
            for number in range(len(flops)) if best[number] > limit[number]]
    clusters_by_region = Counter(entry[7] for entry in plan if entry[3] == "tie")
    spare_cells = sum(1 for entry in plan if entry[3] != "tie")
    tie_cells = len(plan) - spare_cells
    fill_removed = len(set(entry[0] for entry in removed_fill))
    lines = [
        f"clusters {len(chosen)}",
        f"clusters_for_distance {rule_clusters}",
        f"spare_cells {spare_cells}",
        f"tie_cells {tie_cells}",
        f"cells_added {len(plan)}",
        f"spare_area_um2 {spare_area * len(chosen):.2f}",
        f"tie_area_um2 {(cluster_area - spare_area) * len(chosen):.2f}",
        f"spare_share_percent {100 * spare_area * len(chosen) / options.area_um2:.2f}",
        f"fill_removed {fill_removed}",
        f"fill_added {put_back}",
        f"tie_nets {len(chosen)}",
        f"nets_changed 0",
        f"flops {len(flops)}",
        f"flops_over_limit {len(over)}",
        f"worst_distance_um {worst:.1f} {worst_name}",
    ]
    for name, distance, bound in over[:20]:
        lines.append(f"over {name} {distance:.1f} > {bound:.0f}")
    for label, selected in (("control", limit < options.distance_um * units), ("other", limit >= options.distance_um * units)):
        if selected.any():
            index = int(numpy.where(selected, best, -1).argmax())
            lines.append(f"worst_{label}_distance_um {best[index] / units:.1f} {flops[index][0]} "
                         f"({int(selected.sum())} flip-flops)")
    # Clusters by the module of their nearest flip-flop
    def module(name):
        return name.split(".")[0].split("[")[0]
    flop_modules = Counter(module(name) for name, _, _ in flops)
    nearest_modules = Counter(module(flops[int(matrix[index].argmin())][0]) for index in chosen)
    for name in sorted(flop_modules):
        lines.append(f"module {name} {flop_modules[name]} flip-flops {nearest_modules[name]} clusters")
    for number, (x1, x2) in enumerate(columns):
        lines.append(f"column {number} {x1 / units:.1f} {x2 / units:.1f}")

    # A long branch through the nearest clusters, each hop at most one
    # buffer step and each cluster closer to the end than the last
    if options.branch:
        start = numpy.array(options.branch[:2]) * units
        end = numpy.array(options.branch[2:]) * units
        step = options.branch_step_um * units
        points = [tuple(centres[index]) for index in chosen]
        here = start
        hops = []
        length = 0.0
        while abs(here - end).sum() > step:
            reach_next = [point for point in points
                          if abs(numpy.array(point) - here).sum() <= step
                          and abs(numpy.array(point) - end).sum() < abs(here - end).sum()]
            if not reach_next:
                break
            point = min(reach_next, key=lambda point: abs(numpy.array(point) - end).sum())
            length += abs(numpy.array(point) - here).sum()
            hops.append(point)
            here = numpy.array(point)
        done = abs(here - end).sum() <= step
        length += abs(here - end).sum()
        direct = abs(start - end).sum()
        lines.append(f"branch {'complete' if done else 'incomplete'} {len(hops)} clusters, "
                     f"{length / units:.1f} um against {direct / units:.1f} um direct, "
                     f"longest hop {max([step] and [abs(numpy.array(b) - numpy.array(a)).sum() for a, b in zip([tuple(start)] + hops, hops + [tuple(end)])]) / units:.1f} um")
        for point in hops:
            lines.append(f"branch_cluster {point[0] / units:.1f} {point[1] / units:.1f}")
    lines.append("region free_sites clock_clean_sites clean_sites clusters")
    for place in sorted(set(free) | set(clusters_by_region)):
        lines.append(f"region {place.replace(' ', '_')} {free[place]} {free_clock[place]} {free_clean[place]} "
                     f"{clusters_by_region[place]}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"spare_plan: {line}" for line in lines))


if __name__ == "__main__":
    main()
