#!/usr/bin/env python3
import re
import sys

from netlist import Netlist

CHAINS = 16
USAGE = "usage: scan_chains.py NETLIST CHAIN_TABLE"


def trace(netlist, chain, seen):
    """Walks from scan_out back to scan_in; returns flops, latches, inversions and a fault."""
    net = f"scan_out[{chain}]"
    flops = 0
    latches = 0
    inversions = 0
    while True:
        if net is None:
            return flops, latches, inversions, "ends on an unconnected pin"
        net = netlist.resolve(net)
        if net in netlist.ports:
            if net == f"scan_in[{chain}]":
                return flops, latches, inversions, None
            if netlist.ports[net] == "input":
                return flops, latches, inversions, f"reaches {net}"
        if net not in netlist.driver:
            return flops, latches, inversions, f"net {net} has no driver"
        cell, pin = netlist.driver[net]
        master = netlist.master(cell)
        if cell in seen:
            return flops, latches, inversions, f"meets {cell} a second time"
        seen.add(cell)
        if re.match(r"SDF[HL]", master) and pin == "QN":
            flops += 1
            inversions += 1
            net = netlist.net(cell, "SI")
        elif re.match(r"D[HL]L", master) and pin == "Q":
            latches += 1
            net = netlist.net(cell, "D")
        elif re.match(r"(BUF|HB)", master):
            net = netlist.net(cell, "A")
        elif master.startswith("INV"):
            inversions += 1
            net = netlist.net(cell, "A")
        else:
            return flops, latches, inversions, f"{cell} ({master}) drives {net}"


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    netlist = Netlist(sys.argv[1])

    seen = set()
    table = []
    faults = []
    lengths = []
    for chain in range(CHAINS):
        flops, latches, inversions, fault = trace(netlist, chain, seen)
        print(f"chain {chain:2d}: {flops} flops, {latches} lockup latches, {inversions} inversions"
              + (f", broken: {fault}" if fault else ""))
        if fault:
            faults.append(f"chain {chain} {fault}")
        lengths.append(flops)
        table.append(f"{flops:04x} {inversions % 2:04x}")

    # every flop belongs to a chain
    flops = {name for name, (master, _) in netlist.cells.items() if re.match(r"(SDF|DFF)", master)}
    loose = sorted(flops - seen)
    if loose:
        faults.append(f"{len(loose)} flops on no chain, such as {loose[0]}")
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than one")

    with open(sys.argv[2], "w") as output:
        output.write("\n".join(table) + "\n")
    print(f"scan chains: {len(flops)} flops, chains of {min(lengths)} to {max(lengths)}")
    for fault in faults:
        print(f"scan chains: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
