#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import SPARE, InputError, Layout

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
HEADER_END = re.compile(r"(?:^|\s)[+;]")


class Edits:
    def __init__(self):
        self.drop_components = set()
        self.add_components = []
        self.drop_nets = set()
        self.remove = set()
        self.add = {}
        self.new_nets = []

    def move(self, layout, connection, net):
        self.remove.add((layout.net_of[connection], *connection))
        self.add.setdefault(net, []).append(connection)


def rewrite(source, target, edits):
    section = None
    net = None
    header = False
    dropping = False
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:1] == ["COMPONENTS"]:
                    section = "COMPONENTS"
                    count = int(words[1]) - len(edits.drop_components) + len(edits.add_components)
                    line = f"COMPONENTS {count} ;\n"
                elif words[:1] == ["NETS"]:
                    section = "NETS"
                    count = int(words[1]) - len(edits.drop_nets) + len(edits.new_nets)
                    line = f"NETS {count} ;\n"
                output.write(line)
                continue

            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    output.writelines(edits.add_components)
                    section = None
                elif text.startswith("- ") and text.split()[1] in edits.drop_components:
                    if not text.endswith(";"):
                        raise InputError(f"{source}: component {text.split()[1]} spans lines")
                    continue
                output.write(line)
                continue

            # nets: connections sit before the first '+', wiring after it
            if text == "END NETS":
                for name, connections in edits.new_nets:
                    pins = " ".join(f"( {component} {pin} )" for component, pin in connections)
                    output.write(f"    - {name} {pins} + USE SIGNAL ;\n")
                section = None
                output.write(line)
                continue
            if text.startswith("- "):
                net = text.split()[1]
                dropping = net in edits.drop_nets
                header = True
                if not dropping and net in edits.add:
                    extra = " ".join(f"( {component} {pin} )" for component, pin in edits.add[net])
                    line = line.replace(f"- {net}", f"- {net} {extra}", 1)
            if dropping:
                continue
            if header:
                end = HEADER_END.search(line)
                head, tail = (line[:end.start()], line[end.start():]) if end else (line, "")
                head = CONNECTION.sub(lambda match: "" if (net, match.group(1), match.group(2)) in edits.remove
                                      else match.group(0), head)
                line = head + tail
                header = end is None
            output.write(line)


def spares_of(layout):
    clusters = {}
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[(match.group(2), int(match.group(3)))] = name
    if not clusters:
        raise InputError(f"{layout.path}: no spare cluster to make the cases from")
    return clusters


def unchain(layout, edits, flop):
    """Joins the chain around a flop: whatever its QN fed moves to the net on its SI."""
    scan_in = layout.net_of.get((flop, "SI"))
    scan_out = layout.net_of.get((flop, "QN"))
    if scan_in is None or scan_out is None:
        raise InputError(f"{flop} is not stitched")
    edits.remove.add((scan_in, flop, "SI"))
    edits.drop_nets.add(scan_out)
    for connection in layout.nets[scan_out]:
        if connection != (flop, "QN"):
            edits.add.setdefault(scan_in, []).append(connection)


def centre_of(layout, members):
    points = [layout.components[name][2:4] for name in members.values()]
    return sum(x for x, _ in points) / len(points) / layout.dbu, sum(y for _, y in points) / len(points) / layout.dbu


def cluster_removed(layout, clusters):
    # the cluster farthest from its nearest neighbour leaves the widest hole
    centres = {number: centre_of(layout, members) for number, members in clusters.items()}
    spacing = {number: min(math.dist(point, other) for key, other in centres.items() if key != number)
               for number, point in centres.items()}
    number = max(spacing, key=spacing.get)
    members = set(clusters[number].values())
    edits = Edits()
    edits.drop_components = members
    for name in members:
        if SPARE.match(name).group(2) == "flop":
            unchain(layout, edits, name)
    for net, connections in layout.nets.items():
        if net in edits.drop_nets:
            continue
        if connections and all(component in members for component, _ in connections):
            edits.drop_nets.add(net)
            continue
        for component, pin in connections:
            if component in members:
                edits.remove.add((net, component, pin))
    return edits, f"cluster c{number:03d} at {centres[number][0]:.2f},{centres[number][1]:.2f} removed " \
        f"({len(members)} cells; nearest other cluster {spacing[number]:.2f} um away)"


def foreign_tie(layout, clusters):
    numbers = sorted(clusters)
    if len(numbers) < 2:
        raise InputError("a foreign tie needs two clusters")
    home, other = numbers[0], numbers[1]
    ties = {number: {net for (component, _), net in layout.net_of.items()
                     if component in clusters[number].values() and SPARE.match(component).group(2) == "tie"}
            for number in (home, other)}
    if not ties[other]:
        raise InputError(f"cluster c{other:03d} has no tie net")
    target = sorted(ties[other])[0]
    for (kind, _), name in sorted(clusters[home].items()):
        if kind in ("tie", "flop"):
            continue
        for (component, pin), net in sorted(layout.net_of.items()):
            if component == name and net in ties[home]:
                edits = Edits()
                edits.move(layout, (name, pin), target)
                return edits, f"{name} pin {pin} moved from {net} to {target}"
    raise InputError(f"cluster c{home:03d} has no tied gate input")


def flop_unchained(layout, clusters):
    flop = next(name for number in sorted(clusters) for key, name in sorted(clusters[number].items())
                if key[0] == "flop" and (name, "QN") in layout.net_of)
    edits = Edits()
    unchain(layout, edits, flop)
    return edits, f"{flop} taken out of its chain, its neighbours joined"


CASES = [("cluster_removed", cluster_removed, "distance"),
         ("foreign_tie", foreign_tie, "ties"),
         ("flop_unchained", flop_unchained, "chains")]


def main():
    parser = argparse.ArgumentParser(description="spare-cell cases that check_spares.py must fail")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file", metavar="FINAL.def")
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    try:
        layout = Layout(args.def_file)
        clusters = spares_of(layout)
        made = []
        for name, build, topic in CASES:
            edits, summary = build(layout, clusters)
            target = os.path.join(args.folder, f"{name}.def")
            rewrite(args.def_file, target, edits)
            print(f"spare_cases: {name}: {summary}")
            made.append((name, target, topic))
    except (InputError, OSError, StopIteration, KeyError) as error:
        sys.exit(f"spare_cases: cases not made: {error}")

    check = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py"),
             "--mix", args.mix] + [word for lef in args.lef for word in ("--lef", lef)]
    wrong = 0
    for name, target, topic in made:
        run = subprocess.run(check + [target], capture_output=True, text=True)
        lines = run.stdout.splitlines()
        own = [line for line in lines if line.startswith(f"check_spares: FAIL {topic}:")]
        others = sorted({line.split(":")[1].strip() for line in lines if line.startswith("check_spares: FAIL ")}
                        - {f"FAIL {topic}"})
        verdict = lines[-1] if lines else "no output"
        if run.returncode == 1 and own:
            print(f"spare_cases: {name}: fails on {topic} as it must ({verdict})"
                  + (f"; also {', '.join(others)}" if others else ""))
            for line in own[:3]:
                print(f"  {line}")
        else:
            wrong += 1
            print(f"spare_cases: {name}: does not fail on {topic}: exit {run.returncode}, {verdict}")
            for line in lines[-8:] + run.stderr.splitlines()[-4:]:
                print(f"  {line}")
    print(f"spare_cases: {len(made) - wrong} of {len(made)} cases fail for their own reason")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
