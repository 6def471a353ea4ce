#!/usr/bin/env python3
# DRC windows of sampled sign-off runs
"""Lists the die windows that each sampled DRC run checked, and their union.

Each argument is the output folder of one sign-off run with the drc check. The
window clips in its drc folder give the windows, the report gives the figures
and notes, and violations.txt the markers by rule.
"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
HALO_UM = 1.0
MIN_LAYERS_INSIDE = 3


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        fail(f"no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def layer_boxes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox().to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path} holds no shapes")
    return boxes


def place_window(path, columns, rows, pitch_x, pitch_y):
    # Find the grid window whose clip holds the most layer extents
    # The routing layers are cut at the clip's edge, which lies a short halo outside the window,
    # while cells and long wires that cross it are kept whole on other layers.
    boxes = layer_boxes(path)
    scores = []
    for column in range(columns):
        for row in range(rows):
            left = column * pitch_x - HALO_UM
            right = (column + 1) * pitch_x + HALO_UM
            bottom = row * pitch_y - HALO_UM
            top = (row + 1) * pitch_y + HALO_UM
            inside = [box for box in boxes
                      if box[0] >= left and box[2] <= right and box[1] >= bottom and box[3] <= top]
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in inside)
            scores.append((area, len(inside), column, row))
    scores.sort(reverse=True)
    best, second = scores[0], scores[1]
    if best[1] < MIN_LAYERS_INSIDE or best[0] <= 2 * second[0]:
        fail(f"{path} lies on no single window of the grid (best {best[2]}.{best[3]} with "
             f"{best[1]} layers, next {second[2]}.{second[3]})")
    return best[2], best[3]


def read_run(folder, columns, rows, pitch_x, pitch_y):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        fail(f"no report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if isinstance(checks, list):
        checks = {check["name"]: check for check in checks}
    drc = checks.get("drc")
    if drc is None or drc.get("status") in (None, "not run"):
        fail(f"{report_path} has no drc check")

    # Read the sample's size from the report's note
    sampled = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            sampled = int(match.group(1)), int(match.group(2))
    if sampled is None:
        fail(f"{report_path} names no sample of windows")
    if sampled[1] != columns * rows:
        fail(f"{report_path} counts {sampled[1]} windows, the die's grid {columns} x {rows}")

    # Place each window clip on the grid
    windows = set()
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    for clip in clips:
        column, row = place_window(clip, columns, rows, pitch_x, pitch_y)
        windows.add((column, row))
    if len(clips) != sampled[0] or len(windows) != sampled[0]:
        fail(f"{folder}: {len(clips)} clips in {len(windows)} windows, the report {sampled[0]}")

    # Count markers by rule
    markers = collections.Counter()
    violations = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(violations):
        fail(f"no {violations}")
    with open(violations) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"unparsed line in {violations}: {line.strip()}")
            markers[fields[0]] += 1

    figures = drc.get("figures", {})
    judged = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if judged is None or stock is None:
        fail(f"{report_path} gives no drc_violations or drc_stock_markers")
    return {"status": drc["status"], "windows": windows, "markers": markers,
            "judged": judged, "stock": stock}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--csv", help="table of windows by run")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, as NAME=FOLDER")
    arguments = parser.parse_args()

    width, height = die_size(arguments.def_path)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    pitch_x = width / columns
    pitch_y = height / rows
    print(f"drc_windows: die {width:.3f} x {height:.3f} um, {columns} x {rows} windows "
          f"of {pitch_x:.3f} x {pitch_y:.3f} um")

    # Read each run
    union = set()
    rules = set()
    results = []
    for entry in arguments.runs:
        name, _, folder = entry.partition("=")
        if not folder:
            fail(f"run {entry} is not NAME=FOLDER")
        result = read_run(folder, columns, rows, pitch_x, pitch_y)
        new = result["windows"] - union
        union |= result["windows"]
        rules |= set(result["markers"])
        results.append((name, result))
        marker_text = ", ".join(f"{rule} {count}" for rule, count in sorted(result["markers"].items()))
        print(f"drc_windows: {name}: drc {result['status']}, {len(result['windows'])} windows, "
              f"{len(new)} new, {len(union)} of {columns * rows} so far; judged markers "
              f"{result['judged']}, stock markers {result['stock']} ({marker_text})")

    # Write the table
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("run,status,windows,judged_markers,stock_markers,window_list\n")
            for name, result in results:
                window_list = " ".join(f"{column}.{row}" for column, row in sorted(result["windows"]))
                handle.write(f"{name},{result['status']},{len(result['windows'])},{result['judged']},"
                             f"{result['stock']},{window_list}\n")

    # Sum up
    never = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
    print(f"drc_windows: {len(union)} of {columns * rows} windows checked at least once; "
          f"rules with markers: {' '.join(sorted(rules))}")
    if never:
        print("drc_windows: never drawn (column.row, from the south-west corner): "
              + " ".join(f"{column}.{row}" for column, row in never))
    failed = [name for name, result in results if result["status"] != "pass" or result["judged"] != 0]
    if failed:
        print(f"drc_windows: runs with judged markers or a failed drc check: {' '.join(failed)}")
    print(f"drc_windows: {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
