#!/usr/bin/env python3
"""Count the distinct DRC windows that several sign-off draws on one layout checked, and their judged markers."""

import argparse
import glob
import json
import os
import statistics
import sys

import klayout.db as kdb

# a window's layers are clipped to it in one direction or both; a layer wider than this spans the die
CLIPPED_UM = 20.0
SAME_WINDOW_UM = 1.0


def window_centre(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        if box.width() < CLIPPED_UM:
            xs.append(box.center().x)
        if box.height() < CLIPPED_UM:
            ys.append(box.center().y)
    if not xs or not ys:
        raise ValueError(f"{path}: no layer clipped to a window")
    return statistics.median(xs), statistics.median(ys)


def read_draw(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        raise ValueError(f"{folder}: no report.json")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or "status" not in check:
        raise ValueError(f"{folder}: the report has no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        raise ValueError(f"{folder}: the drc check has no drc_violations figure")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not windows:
        raise ValueError(f"{folder}: no window layouts under drc/")
    centres = [window_centre(path) for path in windows]
    return check["status"], figures["drc_violations"]["value"], centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="sign-off output folders, each with a drc check")
    parser.add_argument("--total", type=int, default=500, help="windows of the die")
    arguments = parser.parse_args()

    distinct = []
    misses = 0
    try:
        for folder in arguments.draws:
            status, markers, centres = read_draw(folder)
            new = 0
            for x, y in centres:
                if not any(abs(x - a) < SAME_WINDOW_UM and abs(y - b) < SAME_WINDOW_UM for a, b in distinct):
                    distinct.append((x, y))
                    new += 1
            if status != "pass" or markers:
                misses += 1
            print(f"{folder}: drc {status}, {markers} markers in judged rules, {len(centres)} windows, {new} not in an earlier draw")
    except (ValueError, OSError, RuntimeError) as error:
        print(f"drc_windows: cannot count: {error}")
        return 2

    print(f"drc_windows: {len(distinct)} distinct windows of {arguments.total} over {len(arguments.draws)} draws")
    if misses:
        print(f"drc_windows: FAIL, {misses} draws with markers in judged rules or a drc check that did not pass")
        return 1
    print("drc_windows: pass, no marker in a judged rule in any draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
