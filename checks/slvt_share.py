#!/usr/bin/env python3
import collections
import sys

from netlist import Netlist

LIMIT = 28.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
USAGE = "usage: slvt_share.py NETLIST"


def main():
    if len(sys.argv) != 2:
        sys.exit(USAGE)
    netlist = Netlist(sys.argv[1])

    flavours = collections.Counter(FLAVOURS.get(netlist.master(name).rsplit("_", 1)[1], "other")
                                   for name in netlist.logic_cells())
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"slvt share: no standard cells in {sys.argv[1]}")
    share = 100.0 * flavours["SLVT"] / cells
    print("cells by threshold: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt share: {flavours['SLVT']} of {cells} cells, {share:.1f}% (at most {LIMIT:.0f}%) {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
