#!/usr/bin/env python3
"""Feed points of the sign-off's static drop: both ends of every M9 strap of a layout, as TOML."""
import argparse
import re
import sys

# the parent continues each strap across the north and south edges, so its feed lies this far inside
FEED_INSET_UM = 0.5


def straps(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not special:
        sys.exit(f"power_sources: no units, die area or special nets in {path}")
    dbu = int(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / dbu
    found = {}
    for body in special.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", body)
        if not name:
            continue
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", body):
            if x1 not in ("*", x0):
                sys.exit(f"power_sources: an M9 strap of {name.group(1)} is not vertical")
            found.setdefault(name.group(1), set()).add(int(x0) / dbu)
    return height, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    height, found = straps(args.def_file)
    for net in args.nets:
        if not found.get(net):
            sys.exit(f"power_sources: no M9 strap of {net} in {args.def_file}")
        points = [f'["M9", {x:.3f}, {y:.1f}]' for x in sorted(found[net])
                  for y in (FEED_INSET_UM, height - FEED_INSET_UM)]
        lines = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
        print(f"sources.{net} = [\n" + "".join(f"    {line},\n" for line in lines) + "]")


if __name__ == "__main__":
    main()
