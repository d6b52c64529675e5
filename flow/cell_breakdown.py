#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CONCATENATION = re.compile(r"[{},]")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
SRAMS = re.compile(r"^fake")
SCAN_PINS = {"SI", "SE"}

# instance names that the layout steps give to the cells they add
ADDED = [
    ("tap and end cells", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("scan output buffers", re.compile(r"^scan_out_buffer")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|ring_clk_delay_)")),
    ("SRAM clock buffers", re.compile(r"^clock_.*_buffer$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("setup and slew repair", re.compile(r"^(rebuffer|split|remap|load_slew|max_length|wire|gate|clone|fanout)\d*")),
]


def read(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        sys.exit(f"cell_breakdown: {path} holds no module")
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, value in CONNECTION.findall(body):
            nets = [net.strip().lstrip("\\") for net in CONCATENATION.split(value)]
            pins[pin] = [net for net in nets if net]
        cells[name.lstrip("\\").rstrip()] = (master, pins)
    outputs = set()
    for direction, high, low, name in PORT.findall(text):
        if direction == "output":
            if high:
                outputs.update(f"{name}[{index}]" for index in range(int(low), int(high) + 1))
            else:
                outputs.add(name)
    return cells, outputs


def kind_of(name):
    for kind, pattern in ADDED:
        if pattern.match(name):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("synthesized")
    args = parser.parse_args()

    cells, outputs = read(args.netlist)
    synthesized = {name for name, (master, _) in read(args.synthesized)[0].items()
                   if not PHYSICAL.match(master) and not SRAMS.match(master)}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS and not (SRAMS.match(master) and pin.startswith("rd_out")):
                for net in nets:
                    loads[net].append((name, pin))

    counts = collections.Counter()
    hold_buffers = []
    logic = 0
    for name, (master, pins) in cells.items():
        if PHYSICAL.match(master) or SRAMS.match(master):
            continue
        logic += 1
        kind = kind_of(name)
        if kind is None and name not in synthesized and master.startswith("TIE"):
            kind = "tie cells, one for each load"
        elif kind is None:
            kind = "synthesized cells" if name in synthesized else "other cells"
        counts[kind] += 1
        if kind == "hold buffers":
            hold_buffers.append(name)
    if not hold_buffers and counts["synthesized cells"] == logic:
        sys.exit("cell_breakdown: no added cell recognised; the naming of the layout steps has changed")

    # a hold buffer belongs to the pins at the end of its chain of hold buffers
    def ends(name, seen):
        found = set()
        output = cells[name][1].get("Y", [None])[0]
        if output is None:
            sys.exit(f"cell_breakdown: hold buffer {name} has no output")
        if output in outputs:
            found.add("port")
        for load, pin in loads.get(output, []):
            if load in seen:
                continue
            seen.add(load)
            master = cells[load][0]
            if kind_of(load) == "hold buffers":
                found |= ends(load, seen)
            elif SRAMS.match(master):
                found.add("sram")
            elif pin in SCAN_PINS or kind_of(load) == "scan lockup latches":
                found.add("scan")
            else:
                found.add("functional")
        return found

    places = collections.Counter()
    for name in hold_buffers:
        found = ends(name, {name})
        if "scan" in found and len(found) == 1:
            places["scan paths (scan input pins and lockup latches)"] += 1
        elif "sram" in found and len(found) == 1:
            places["SRAM inputs"] += 1
        elif "port" in found and len(found) == 1:
            places["output ports"] += 1
        elif "functional" in found and len(found) == 1:
            places["functional paths"] += 1
        else:
            places["mixed loads (" + ", ".join(sorted(found)) + ")"] += 1

    print(f"{'cells':<52} {'count':>7}")
    print(f"{'synthesized netlist':<52} {len(synthesized):>7}")
    print(f"{'  removed by repair':<52} {len(synthesized) - counts['synthesized cells']:>7}")
    print(f"{'  kept, some resized':<52} {counts['synthesized cells']:>7}")
    for kind, _ in ADDED:
        print(f"{kind:<52} {counts[kind]:>7}")
        if kind == "hold buffers":
            for place, count in sorted(places.items(), key=lambda item: -item[1]):
                print(f"{'  ' + place:<52} {count:>7}")
    for kind in ("tie cells, one for each load", "other cells"):
        print(f"{kind:<52} {counts[kind]:>7}")
    print(f"{'standard cells in the layout, fill aside':<52} {logic:>7}")


if __name__ == "__main__":
    main()
