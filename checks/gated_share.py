#!/usr/bin/env python3
import collections
import re
import sys

from netlist import Netlist

LIMIT = 92.0
USAGE = "usage: gated_share.py NETLIST"


def clock_source(netlist, net):
    """The clock gate or port behind a clock pin, through buffers and inverters."""
    for _ in range(64):
        net = netlist.resolve(net)
        if net not in netlist.driver:
            return f"port {net}"
        cell, _ = netlist.driver[net]
        master = netlist.master(cell)
        if master.startswith("ICG"):
            return "gate"
        if not re.match(r"(BUF|INV|HB)", master):
            return f"{master} {cell}"
        net = netlist.net(cell, "A")
    return f"loop at {net}"


def main():
    if len(sys.argv) != 2:
        sys.exit(USAGE)
    netlist = Netlist(sys.argv[1])

    ungated = collections.Counter()
    flops = 0
    gated = 0
    for name, (master, pins) in netlist.cells.items():
        if not re.match(r"(SDF|DFF)", master):
            continue
        flops += 1
        source = clock_source(netlist, pins.get("CLK"))
        if source == "gate":
            gated += 1
        else:
            ungated[(source, name.split(".")[0])] += 1

    if flops == 0:
        sys.exit(f"gated share: no flops in {sys.argv[1]}")
    share = 100.0 * gated / flops
    for (source, unit), count in ungated.most_common(12):
        print(f"ungated: {count:5d} flops of {unit} on {source}")
    verdict = "PASS" if share >= LIMIT else "FAIL"
    print(f"gated share: {gated} of {flops} flops behind a clock gate, {share:.1f}% (at least {LIMIT:.0f}%) {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
