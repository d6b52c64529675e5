#!/usr/bin/env python3
"""Nets of two DEF files whose text differs, net by net, and any difference outside the nets."""
import argparse
import re
import sys

NET_SECTIONS = ("NETS", "SPECIALNETS")
WIRING_START = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


class DefError(Exception):
    pass


class Def:
    def __init__(self):
        self.other = []
        self.nets = {section: {} for section in NET_SECTIONS}
        self.order = {section: [] for section in NET_SECTIONS}
        self.seen = set()


def read_def(path):
    design = Def()
    section = None
    declared = None
    entry = None
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if len(words) == 3 and words[0] in NET_SECTIONS and words[2] == ";":
                    section = words[0]
                    declared = int(words[1])
                    if section in design.seen:
                        raise DefError(f"{path}:{number}: second {section} section")
                    design.seen.add(section)

                    # the count is checked against the nets held, which are compared one by one
                    design.other.append(f"{section} ;\n")
                    continue
                design.other.append(line)
                continue

            if entry is None:
                if stripped == f"END {section}":
                    if len(design.order[section]) != declared:
                        raise DefError(f"{path}: {section} declares {declared} nets, "
                                       f"holds {len(design.order[section])}")
                    design.other.append(line)
                    section = None
                    continue
                if not stripped.startswith("- "):
                    raise DefError(f"{path}:{number}: expected a net in {section}")
                name = stripped.split()[1]
                if name in design.nets[section]:
                    raise DefError(f"{path}:{number}: net {name} appears twice in {section}")
                entry = []
                design.nets[section][name] = entry
                design.order[section].append(name)
            entry.append(line)
            if stripped.endswith(";"):
                entry = None

    if section is not None:
        raise DefError(f"{path}: {section} section does not end")
    if "NETS" not in design.seen:
        raise DefError(f"{path}: no NETS section")
    return design


def split_wiring(lines):
    """The lines of a net before its wiring, and the wiring lines (the last one keeps the ';')."""
    for index, line in enumerate(lines):
        match = WIRING_START.search(line)
        if match is None:
            continue
        if line[:match.start()].strip():
            raise DefError(f"wiring of {lines[0].split()[1]} does not start on a line of its own")
        wiring = lines[index:]
        for later in wiring:
            rest = WIRING_START.sub("", later)
            if "+" in rest:
                raise DefError(f"net {lines[0].split()[1]} has an attribute inside or after its wiring")
        return lines[:index], wiring
    return lines, []


def compare(first, second):
    differences = []
    for section in NET_SECTIONS:
        old, new = first.nets[section], second.nets[section]
        for name in first.order[section]:
            if name not in new:
                differences.append((section, "missing", name))
            elif old[name] != new[name] and section == "SPECIALNETS":
                differences.append((section, "text", name))
            elif old[name] != new[name]:
                old_head, old_wiring = split_wiring(old[name])
                new_head, new_wiring = split_wiring(new[name])
                if [line.rstrip(" ;\n") for line in old_head] != [line.rstrip(" ;\n") for line in new_head]:
                    differences.append((section, "connections", name))
                if old_wiring != new_wiring:
                    differences.append((section, "wiring", name))
        for name in second.order[section]:
            if name not in old:
                differences.append((section, "added", name))
        common = set(old) & set(new)
        if [n for n in first.order[section] if n in common] != [n for n in second.order[section] if n in common]:
            differences.append((section, "order", "*"))
    return differences


def other_differences(first, second):
    if first.other == second.other:
        return []
    lines = []
    for old, new in zip(first.other, second.other):
        if old != new:
            lines.append(f"{old.strip()[:80]} | {new.strip()[:80]}")
    if len(first.other) != len(second.other):
        lines.append(f"{len(first.other)} lines outside the nets against {len(second.other)}")
    return lines


def read_names(path):
    names = []
    try:
        with open(path) as handle:
            for line in handle:
                name = line.split("#")[0].strip()
                if name and name not in names:
                    names.append(name)
    except OSError as error:
        raise DefError(str(error))
    if not names:
        raise DefError(f"{path} lists no nets")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--expect", help="file of the nets that may differ, one a line")
    args = parser.parse_args()

    try:
        expected = set(read_names(args.expect)) if args.expect else set()
        first = read_def(args.first)
        second = read_def(args.second)
        differences = compare(first, second)
    except (DefError, ValueError, IndexError) as error:
        print(f"def_compare: {error}", file=sys.stderr)
        sys.exit(2)

    outside = other_differences(first, second)
    unexpected = set()
    for section, kind, name in differences:
        mark = "" if name in expected else "  unexpected"
        if mark:
            unexpected.add(name)
        print(f"{section} {kind} {name}{mark}")
    for line in outside[:20]:
        print(f"outside the nets: {line}")

    counts = ", ".join(f"{len(first.order[s])} {s.lower()}" for s in NET_SECTIONS)
    changed = len({name for _, _, name in differences})
    print(f"def_compare: {counts} in {args.first}; {changed} nets differ, {len(unexpected)} of them unexpected, "
          f"{len(outside)} differences outside the nets")
    if unexpected or outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
