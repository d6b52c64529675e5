#!/usr/bin/env python3
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")[:-1]
    return ".".join(part.split("[", 1)[0] for part in parts[:depth]) or None


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: unit_cells.py NETLIST [DEPTH]")
    depth = int(sys.argv[2]) if len(sys.argv) == 3 else 1
    text = open(sys.argv[1]).read()
    body = text[text.index(");") + 2:]

    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        inputs = []
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                inputs.append(net)
        cells[name] = (master, inputs)

    # registers and named cells go by their path, logic by the first unit that it feeds
    unit = {name: unit_of(name, depth) for name in cells}
    queue = collections.deque(name for name in cells if unit[name])
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            source = drivers.get(net)
            if source and unit[source] is None:
                unit[source] = unit[name]
                queue.append(source)

    counts = collections.Counter(unit[name] or "(top)" for name in cells)
    total = sum(counts.values())
    width = max(len(name) for name in counts) + 2
    print(f"{'unit':<{width}}{'cells':>8}{'share':>8}")
    for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"{name:<{width}}{count:>8}{100.0 * count / total:>7.1f}%")
    print(f"{'total':<{width}}{total:>8}")


if __name__ == "__main__":
    main()
