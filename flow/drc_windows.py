#!/usr/bin/env python3
"""Windows of the die that sign-off's sampled DRC draws have covered, and the markers of each draw.

Each draw's folder holds drc/windowN.gds, the clip that the deck ran on. A window is placed on
the die's grid of COLUMNS x ROWS by the median centre of the clipped layers' boxes; layers with a
box wider or taller than two windows are cells or rails that the clip keeps whole, and are left out.
"""
import argparse
import collections
import json
import os
import re
import statistics
import sys

import klayout.db as db

COLUMNS = 21
ROWS = 13


def window_cell(path, die_w, die_h):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width, height = die_w / COLUMNS, die_h / ROWS
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        if box.width() > 2 * width or box.height() > 2 * height:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no clipped layer to place the window by")
    column = int(statistics.median(xs) // width)
    row = int(statistics.median(ys) // height)
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise ValueError(f"{path}: window centre outside the die")
    return column, row


def draw(folder, die_w, die_h):
    drc = os.path.join(folder, "drc")
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"].get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{folder}: the drc check did not run to a verdict")
    names = sorted((n for n in os.listdir(drc) if re.fullmatch(r"window\d+\.gds", n)),
                   key=lambda n: int(re.findall(r"\d+", n)[0]))
    if not names:
        raise ValueError(f"{folder}: no window clips")
    cells = [window_cell(os.path.join(drc, n), die_w, die_h) for n in names]
    judged = check["figures"]["drc_violations"]["value"]
    stock = check["figures"]["drc_stock_markers"]["value"]
    rules = collections.Counter()
    with open(os.path.join(drc, "violations.txt")) as markers:
        for line in markers:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{folder}: unparsed marker line '{line.strip()}'")
            rules[fields[0]] += 1
    notes = [n for n in check.get("notes", []) if "windows" in n]
    return {"status": check["status"], "cells": cells, "judged": judged, "stock": stock, "rules": rules,
            "notes": notes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("folders", nargs="+", help="LABEL=FOLDER of each draw")
    args = parser.parse_args()
    covered = set()
    try:
        for item in args.folders:
            label, folder = item.split("=", 1)
            result = draw(folder, *args.die)
            new = set(result["cells"]) - covered
            covered |= set(result["cells"])
            print(f"{label}: drc {result['status']}, {len(result['cells'])} windows, {len(new)} not drawn before, "
                  f"{len(covered)} of {COLUMNS * ROWS} covered; judged markers {result['judged']}, "
                  f"stock markers {result['stock']}")
            for rule, count in sorted(result["rules"].items()):
                print(f"  {rule} {count}")
            print("  windows (column,row): " + " ".join(f"{c},{r}" for c, r in sorted(result["cells"])))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"drc_windows: {error}")
    missing = sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - covered)
    print(f"covered {len(covered)} of {COLUMNS * ROWS} windows; not drawn: "
          + (" ".join(f"{c},{r}" for c, r in missing) if missing else "none"))


if __name__ == "__main__":
    main()
