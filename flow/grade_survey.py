#!/usr/bin/env python3
"""Failing setup paths of a routed database at another clk period, by unit.

Reads the paths that flow/grade_survey.tcl wrote (the worst path into each failing endpoint at SS)
and prints, for each unit of the endpoint: failing endpoints, worst slack, the cells on those paths,
and an estimate of the cells that a low-Vt swap needs.  The estimate takes each path's slowest
cells first and counts a swapped cell as SAVING of its delay faster, until the path meets; a cell
shared by several paths counts once in its unit.
"""
import argparse
import collections
import json
import sys

UNITS = [
    ("luma", ("u_luma.",)),
    ("downsampler into the row accumulator", ("u_downsample.",)),
    ("filter", ("u_bilateral.",)),
    ("tap weight", ("u_upsample.u_tap_weight.",)),
    ("sum", ("u_upsample.u_sum.",)),
    ("scaling", ("u_upsample.u_scale.", "u_upsample.u_divide.", "u_upsample.u_cell_gain.")),
    ("rest of the upsampler", ("u_upsample.",)),
    ("output", ("u_pix_out.",)),
]
CLOCK_CELLS = ("clkbuf", "clkload", "u_icg", "ICG")


def unit_of(endpoint):
    name = endpoint.lstrip("\\")
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return "other (" + name.split(".", 1)[0].split("$", 1)[0] + ")"


def path_cells(path):
    """(instance, cell type, delay in ps) for each cell on the data path, launching register first."""
    points = path["source_path"]
    launch = points[0]["arrival"] if False else None
    cells = []
    for before, after in zip(points, points[1:]):
        if before.get("instance") and before.get("instance") == after.get("instance"):
            cells.append((after["instance"], after["cell"], (after["arrival"] - before["arrival"]) * 1e12))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--saving", type=float, default=0.16,
                        help="share of a cell's delay that the swap saves (0.16 is the low end of 16 to 19 percent)")
    args = parser.parse_args()
    try:
        text = open(args.paths).read()
        paths = json.loads(text[text.index("{"):])["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"grade_survey: {args.paths} unreadable: {error}")
    if not paths:
        sys.exit("grade_survey: no failing path in the report; nothing to count")

    stats = collections.OrderedDict()
    for unit, _ in UNITS:
        stats[unit] = {"ends": 0, "worst": 0.0, "cells": set(), "swap": set(), "unreachable": 0, "depth": []}
    for path in paths:
        unit = unit_of(path["endpoint"])
        entry = stats.setdefault(unit, {"ends": 0, "worst": 0.0, "cells": set(), "swap": set(), "unreachable": 0,
                                        "depth": []})
        slack = path["slack"] * 1e12
        entry["ends"] += 1
        entry["worst"] = min(entry["worst"], slack)
        cells = [c for c in path_cells(path) if not c[0].startswith(CLOCK_CELLS)]
        entry["depth"].append(len(cells))
        entry["cells"].update(c[0] for c in cells)
        need = -slack
        for name, master, delay in sorted(cells, key=lambda c: -c[2]):
            if need <= 0:
                break
            if master.endswith("_SL"):
                continue
            entry["swap"].add(name)
            need -= delay * args.saving
        if need > 0:
            entry["unreachable"] += 1

    total_cells = set()
    total_swap = set()
    print(f"{'unit':<40} {'ends':>5} {'worst ps':>9} {'depth':>7} {'cells':>6} {'swap':>6} {'short':>6}")
    for unit, entry in stats.items():
        if not entry["ends"]:
            continue
        depth = f"{min(entry['depth'])}-{max(entry['depth'])}"
        print(f"{unit:<40} {entry['ends']:5d} {entry['worst']:9.1f} {depth:>7} {len(entry['cells']):6d} "
              f"{len(entry['swap']):6d} {entry['unreachable']:6d}")
        total_cells |= entry["cells"]
        total_swap |= entry["swap"]
    print(f"{'all':<40} {len(paths):5d} {min(p['slack'] for p in paths) * 1e12:9.1f} {'':>7} "
          f"{len(total_cells):6d} {len(total_swap):6d}")
    print(f"swap: cells whose swap at {args.saving:.0%} of their delay meets each path; short: paths that a swap "
          f"of every cell on them does not meet")


if __name__ == "__main__":
    main()
