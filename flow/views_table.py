#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read(path):
    if not path.is_file():
        sys.exit(f"views_table: {path} is missing")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    if len(rows) < 2 or rows[0][0] != "arrivals" or len(rows[0]) != 7:
        sys.exit(f"views_table: {path} holds no clock arrivals or no port groups")
    return rows[0][1:], {(row[0], row[1]): row[2:] for row in rows[1:]}


def change(block, parent):
    if "-" in (block, parent):
        return "-"
    return f"{float(parent) - float(block):+.1f}"


def main():
    parser = argparse.ArgumentParser(description="port slack of the block against the parent with its views")
    parser.add_argument("--limit", type=float, required=True, help="largest change in ps that passes")
    parser.add_argument("folder", type=Path)
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()

    header = ["group", "corner", "setup block", "setup parent", "change", "hold block", "hold parent", "change"]
    lines = []
    arrivals = []
    for corner in args.corners:
        clocks, block = read(args.folder / f"check_block_{corner}.tsv")
        _, parent = read(args.folder / f"check_parent_{corner}.tsv")
        if block.keys() != parent.keys():
            sys.exit(f"views_table: the port groups differ at {corner}: {sorted(block.keys() ^ parent.keys())}")
        for name, (mean, early, late) in zip(["clk", "ring_clk"], [clocks[0:3], clocks[3:6]]):
            arrivals.append(f"{name} in the block at {corner.upper()}: mean of the registers {mean} ps, "
                            f"reference register {early} ps early, {late} ps late")
        for key in sorted(block):
            (setup_block, hold_block), (setup_parent, hold_parent) = block[key], parent[key]
            lines.append([" ".join(key), corner.upper(), setup_block, setup_parent, change(setup_block, setup_parent),
                          hold_block, hold_parent, change(hold_block, hold_parent)])

    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    print("views-check: worst port slack in ps, the routed block flat against the empty parent")
    for row in [header] + lines:
        print("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print("\n".join(arrivals))

    # a group with no paths in the parent but some in the block, or the reverse, counts as failed
    failed = []
    for row in lines:
        for column in (4, 7):
            if row[column] == "-" and (row[column - 2] == "-") != (row[column - 1] == "-"):
                failed.append(f"{row[0]} {row[1]} {header[column - 2].split()[0]}")
            elif row[column] != "-" and abs(float(row[column])) > args.limit:
                failed.append(f"{row[0]} {row[1]} {header[column - 2].split()[0]} {row[column]}")
    if failed:
        sys.exit(f"views_table: {len(failed)} port slacks of the parent differ from the block's by more than "
                 f"{args.limit:g} ps: {', '.join(failed)}")
    print(f"views-check: passed, every port slack of the parent within {args.limit:g} ps of the block's")


if __name__ == "__main__":
    main()
