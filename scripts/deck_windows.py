#!/usr/bin/env python3
# ==============================================================================
# deck_windows.py : windows judged by deck draws, from their clips
# ==============================================================================

import argparse
import glob
import json
import multiprocessing
import os
import sys

import klayout.db as db


def fail(message):
    print(f"deck_windows: FAIL {message}")
    sys.exit(1)


# A clip holds the shapes that touch one window, so two draws judged the same
# window exactly when their clips have the same extent on every layer. The
# files themselves differ in their time stamps.
def window_of(clip):
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        box = top.bbox(index)
        if not box.empty():
            info = layout.get_info(index)
            extents.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if len(extents) < 2:
        fail(f"{clip} holds no window")
    return tuple(sorted(extents))


def deck_result(report):
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("drc")
    if check is None:
        fail(f"{report} has no drc check")
    figures = check.get("figures", {})
    for name in ("drc_violations", "drc_stock_markers"):
        if name not in figures:
            fail(f"{report} gives no {name}")
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


parser = argparse.ArgumentParser()
parser.add_argument("--windows", type=int, required=True, help="windows of the die")
parser.add_argument("--least", type=float, required=True, help="share of the die to cover, percent")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("runs", nargs="+", help="sign-off output folders of the draws")
args = parser.parse_args()

# ==============================================================================
# Windows of each draw
# ==============================================================================

clips = {}
for run in args.runs:
    clips[run] = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips[run]:
        fail(f"{run} has no clips")
every_clip = [clip for run in args.runs for clip in clips[run]]
with multiprocessing.Pool(args.jobs) as pool:
    found = dict(zip(every_clip, pool.map(window_of, every_clip)))

seen = set()
failed = []
print(f"{'draw':16s} {'drc':6s} {'judged':>6s} {'stock':>6s} {'windows':>7s} {'new':>5s} {'union':>6s}")
for run in args.runs:
    status, judged, stock = deck_result(os.path.join(run, "report.json"))
    windows = {found[clip] for clip in clips[run]}
    if len(windows) != len(clips[run]):
        fail(f"{run}: {len(clips[run])} clips give {len(windows)} windows")
    new = windows - seen
    seen |= windows
    print(f"{os.path.basename(run.rstrip('/')):16s} {status:6s} {judged:6d} {stock:6d} {len(windows):7d} {len(new):5d} {len(seen):6d}")
    if status != "pass" or judged != 0:
        failed.append(run)

# ==============================================================================
# Coverage
# ==============================================================================

share = 100.0 * len(seen) / args.windows
print(f"deck_windows: {len(seen)} of {args.windows} windows judged, {share:.1f}%")
if failed:
    fail(f"markers in judged rules in {', '.join(failed)}")
if share < args.least:
    fail(f"{share:.1f}% of the windows judged, under {args.least:.0f}%")
print("deck_windows: pass")
