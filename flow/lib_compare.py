#!/usr/bin/env python3
"""Timing arcs of two Liberty models of the block, side by side by port group.

For each port group (a bus counts once) and arc kind, prints the largest change from the first model
to the second of a table's first value, at its smallest slew and load (the models' index points
differ), in the models' time unit (ps). An arc or port in one model and not in the other, an empty
table, or a file with no pin stops the comparison.
"""
import collections
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
ATTR = re.compile(r'^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w*)\)\s*\{')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read(path):
    arcs = collections.OrderedDict()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lib_compare: {error}")
    pin = None
    arc = None
    table = None
    values = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        if pin is None:
            continue
        if TIMING.match(line):
            arc = {"related_pin": "", "timing_type": "", "sdf_cond": "", "tables": {}}
            arcs.setdefault(pin, []).append(arc)
            continue
        if arc is None:
            continue
        match = ATTR.match(line)
        if match:
            arc[match.group(1)] = match.group(2)
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            values = []
            continue
        if table:
            if "values" in line or values:
                values.extend(float(v) for v in NUMBER.findall(line.split("values", 1)[-1]))
            if line.strip().endswith(");"):
                arc["tables"][table] = values
                table = None
    if not arcs:
        sys.exit(f"lib_compare: no pin with a timing arc in {path}")
    return arcs


def key(arc):
    return (arc["related_pin"], arc["timing_type"], arc["sdf_cond"])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lib_compare.py OLD.lib NEW.lib")
    old, new = read(sys.argv[1]), read(sys.argv[2])
    if set(old) != set(new):
        sys.exit(f"lib_compare: the models have different pins: {sorted(set(old) ^ set(new))[:5]}")
    changes = collections.OrderedDict()
    for pin in old:
        old_arcs = sorted(old[pin], key=key)
        new_arcs = sorted(new[pin], key=key)
        if [key(a) for a in old_arcs] != [key(a) for a in new_arcs]:
            sys.exit(f"lib_compare: the arcs of {pin} differ between the models")
        group = re.sub(r"\[\d+\]$", "", pin)
        for before, after in zip(old_arcs, new_arcs):
            if set(before["tables"]) != set(after["tables"]):
                sys.exit(f"lib_compare: the tables of an arc of {pin} differ between the models")
            for name, values in before["tables"].items():
                if not values or not after["tables"][name]:
                    sys.exit(f"lib_compare: an empty {name} table of {pin}")
                kind = (group, before["timing_type"] or "combinational")
                delta = after["tables"][name][0] - values[0]
                if kind not in changes or abs(delta) > abs(changes[kind]):
                    changes[kind] = delta
    print(f"{'port group':<20} {'arc':<22} {'largest change':>15}  (first table value, second model less first)")
    for (group, kind), delta in changes.items():
        print(f"{group:<20} {kind:<22} {delta:+15.2f}")


if __name__ == "__main__":
    main()
