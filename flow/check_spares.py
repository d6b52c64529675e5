#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
import time

LIMIT_UM = 15.0
SIDE_HALO = 1.62
END_HALO = 1.08
CHAINS = 16
LISTED = 20
SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SRAM = re.compile(r"(fakeram|fakeregfile)")
SPARE = re.compile(r"spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
TREE_CELL = re.compile(r"(BUF|INV|CKINV|HB)")
CHAIN_BUFFER = re.compile(r"(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"SDF")
LOCKUP = re.compile(r"DLL")
FLOP_SCAN_PINS = {"CLK", "SE", "SI"}
SWAPPED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and macros.get(words[1]) is macro:
                    macro = None
                elif words[1] == site:
                    site = None
    if not macros:
        raise InputError("no MACRO in the LEF files")
    unsized = sorted(name for name, macro in macros.items() if macro["size"] is None)
    if unsized:
        raise InputError(f"LEF macros without a SIZE: {' '.join(unsized[:5])}")
    return macros, sites


def read_mix(path):
    mix = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not re.fullmatch(r"[a-z0-9]+", words[0]) or not re.fullmatch(r"\d+", words[2]) \
                or int(words[2]) < 1:
            raise InputError(f"{path}:{number}: expected '<kind> <master> <count>', got '{line.strip()}'")
        if words[0] in mix:
            raise InputError(f"{path}:{number}: kind {words[0]} given twice")
        mix[words[0]] = (words[1], int(words[2]))
    if "tie" not in mix or "flop" not in mix or len(mix) < 3:
        raise InputError(f"{path}: the mix needs a tie kind, a flop kind and at least one gate")
    return mix


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        self.read()
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                if connection[0] != "PIN" and connection[0] not in self.components:
                    raise InputError(f"{path}: net {net} names {connection[0]}, which is no component")
                if connection in self.net_of:
                    raise InputError(f"{path}: {' '.join(connection)} is on nets {self.net_of[connection]} and {net}")
                self.net_of[connection] = net
        self.port_net = {name: net for name, (net, _) in self.ports.items()}

    def read(self):
        declared = {}
        counted = collections.Counter()
        ended = False
        section = None
        statement = []
        net = None
        header = False
        skipped = None
        try:
            stream = open(self.path)
        except OSError as error:
            raise InputError(f"{self.path}: {error.strerror}")
        with stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if section == "NETS":
                    if text.startswith("- "):
                        words = text.split()
                        net = words[1]
                        if net in self.nets:
                            raise InputError(f"{self.path}:{number}: net {net} given twice")
                        self.nets[net] = []
                        counted["NETS"] += 1
                        header = self.connections(words, 2, net, number)
                    elif header:
                        header = self.connections(text.split(), 0, net, number)
                    elif text == "END NETS":
                        section = None
                    continue
                if section == "skip":
                    if text == "END " + skipped:
                        section = None
                    continue
                if section is not None:
                    if text == "END " + section:
                        if statement:
                            raise InputError(f"{self.path}:{number}: unterminated statement in {section}")
                        section = None
                        continue
                    if not text:
                        continue
                    statement.append(text)
                    if text.endswith(";"):
                        body = " ".join(statement)
                        statement = []
                        counted[section] += 1
                        self.statement(section, body, number)
                    continue
                words = text.split()
                if not words:
                    continue
                if words[0] in SECTIONS:
                    if words[0] in declared:
                        raise InputError(f"{self.path}:{number}: second {words[0]} section")
                    if len(words) < 2 or not words[1].isdigit():
                        raise InputError(f"{self.path}:{number}: '{text}'")
                    declared[words[0]] = int(words[1])
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                                  "PINPROPERTIES", "STYLES", "PROPERTYDEFINITIONS"):
                    section = "skip"
                    skipped = words[0]
                elif words[0] == "UNITS" and len(words) >= 4:
                    self.dbu = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                        raise InputError(f"{self.path}:{number}: row not read: '{text}'")
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
        if section is not None:
            raise InputError(f"{self.path}: ends inside {skipped if section == 'skip' else section}")
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.dbu is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if not self.rows:
            raise InputError(f"{self.path}: no ROW")
        for name in SECTIONS:
            if name not in declared:
                raise InputError(f"{self.path}: no {name} section")
            if declared[name] != counted[name]:
                raise InputError(f"{self.path}: {name} declares {declared[name]} items and holds {counted[name]}")

    def connections(self, words, start, net, number):
        index = start
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise InputError(f"{self.path}:{number}: connection of net {net} not read")
                self.nets[net].append((words[index + 1], words[index + 2]))
                index += 4
            elif word in ("+", ";") or word.endswith(";"):
                return False
            else:
                raise InputError(f"{self.path}:{number}: unexpected '{word}' in net {net}")
        return True

    def statement(self, section, body, number):
        words = body.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{self.path}:{number}: '{body[:80]}' in {section}")
        name = words[1]
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            else:
                status, x, y, orient = "UNPLACED", 0, 0, "N"
            if name in self.components:
                raise InputError(f"{self.path}:{number}: component {name} given twice")
            self.components[name] = (words[2], status, x, y, orient)
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", body)
            direction = re.search(r"\+ DIRECTION (\w+)", body)
            self.ports[name] = (net.group(1) if net else name, direction.group(1) if direction else None)
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                    self.blockages.append(tuple(int(value) for value in box))
                if "POLYGON" in body:
                    raise InputError(f"{self.path}:{number}: placement blockage polygons are not read")

    def driver(self, net, macros):
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                if self.ports.get(pin, (None, None))[1] == "INPUT":
                    return component, pin
                continue
            master = self.components.get(component, (None,))[0]
            if master in macros and macros[master]["pins"].get(pin) == "OUTPUT":
                return component, pin
        return None


class Check:
    def __init__(self):
        self.failed = 0
        self.boxes = {}

    def say(self, text):
        print(f"check_spares: {text}")

    def fail(self, topic, items):
        for item in items[:LISTED]:
            self.say(f"FAIL {topic}: {item}")
        if len(items) > LISTED:
            self.say(f"FAIL {topic}: {len(items) - LISTED} more not listed")
        self.failed += len(items)


def box_of(layout, name, macros):
    master, _, x, y, orient = layout.components[name]
    width, height = macros[master]["size"]
    if orient in SWAPPED:
        width, height = height, width
    left, bottom = x / layout.dbu, y / layout.dbu
    return left, bottom, left + width, bottom + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def trace_back(layout, macros, net, port, passable, limit=64):
    """Walks from a net back to its source through single-input cells; returns a fault or None."""
    for _ in range(limit):
        driver = layout.driver(net, macros)
        if driver is None:
            return f"net {net} has no driver"
        component, pin = driver
        if component == "PIN":
            return None if pin == port else f"reaches port {pin}, not {port}"
        master = layout.components[component][0]
        if not passable.match(master):
            return f"passes {component} ({master})"
        net = layout.net_of.get((component, "A"))
        if net is None:
            return f"{component} has no input"
    return f"more than {limit} cells deep"


def trace_chain(layout, macros, chain, seen):
    """Walks from scan_out back to scan_in; returns flops in order, lockup latches and a fault."""
    net = layout.port_net.get(f"scan_out[{chain}]")
    flops, latches = [], 0
    if net is None:
        return flops, latches, "no port scan_out"
    for _ in range(len(layout.components) + 1):
        driver = layout.driver(net, macros)
        if driver is None:
            return flops, latches, f"net {net} has no driver"
        component, pin = driver
        if component == "PIN":
            if pin == f"scan_in[{chain}]":
                return flops[::-1], latches, None
            return flops, latches, f"reaches port {pin}"
        if component in seen:
            return flops, latches, f"meets {component} a second time"
        seen.add(component)
        master = layout.components[component][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(component)
            net = layout.net_of.get((component, "SI"))
        elif LOCKUP.match(master) and pin == "Q":
            latches += 1
            net = layout.net_of.get((component, "D"))
        elif CHAIN_BUFFER.match(master):
            net = layout.net_of.get((component, "A"))
        else:
            return flops, latches, f"{component} ({master}) drives net {net}"
        if net is None:
            return flops, latches, f"{component} has an unconnected scan input"
    return flops, latches, "does not end"


def check(layout, macros, sites, mix):
    result = Check()
    say = result.say
    dbu = layout.dbu

    missing = sorted({master for master, *_ in layout.components.values() if master not in macros})
    if missing:
        raise InputError(f"masters without a LEF: {' '.join(missing[:8])}")
    site_height = max((size[1] for size in sites.values()), default=None)
    if site_height is None:
        raise InputError("no SITE in the LEF files")
    core = (min(row[0] for row in layout.rows) / dbu, min(row[1] for row in layout.rows) / dbu,
            max(row[0] + row[2] * row[3] for row in layout.rows) / dbu,
            max(row[1] for row in layout.rows) / dbu + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # keep-outs
    srams = []
    for name, (master, status, *_) in layout.components.items():
        if SRAM.match(master):
            left, bottom, right, top = box_of(layout, name, macros)
            srams.append((name, (left - SIDE_HALO, bottom - END_HALO, right + SIDE_HALO, top + END_HALO)))
    channels = [tuple(value / dbu for value in box) for box in layout.blockages]
    keepouts = [(f"{name} or its halo", box) for name, box in srams] + \
        [(f"channel {box[0]:.2f},{box[1]:.2f} {box[2]:.2f},{box[3]:.2f}", box) for box in channels]
    say(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({core_area:.0f} um2), {len(srams)} SRAMs, "
        f"{len(channels)} channels")

    # spares by cluster
    clusters = collections.defaultdict(dict)
    standard = []
    for name, (master, status, *_) in layout.components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][(match.group(2), int(match.group(3)))] = name
        if status != "UNPLACED" and not PHYSICAL.match(master) and not SRAM.match(master):
            standard.append(name)
    if not clusters:
        result.fail("clusters", ["no spare cluster found (no component named spare_cNNN_<kind>_<n>)"])
        return result
    numbers = sorted(clusters)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    say(f"clusters found: {len(numbers)}, c{numbers[0]:03d} to c{numbers[-1]:03d}"
        + (f", numbers not used: {' '.join(f'c{number:03d}' for number in gaps)}" if gaps else ""))

    spares = {name: (number, kind) for number, members in clusters.items() for (kind, _), name in members.items()}
    by_kind = collections.Counter(kind for _, kind in spares.values())
    area = sum(macros[layout.components[name][0]]["size"][0] * macros[layout.components[name][0]]["size"][1]
               for name in spares)
    placed_spares = sum(1 for name in spares if layout.components[name][1] != "UNPLACED")
    say("spare cells by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in sorted(by_kind)))
    gates = len(spares) - by_kind['tie']
    say(f"spare cells: {len(spares)} ({gates} gates and flops and {by_kind['tie']} ties); the gates and flops are "
        f"{100.0 * gates / len(standard):.2f}% and all {100.0 * placed_spares / len(standard):.2f}% "
        f"of {len(standard)} placed standard cells, "
        f"{area:.2f} um2, {100.0 * area / core_area:.2f}% of the core area")

    # mix of each cluster
    wrong = []
    for number in numbers:
        members = clusters[number]
        problems = []
        for kind, (master, count) in mix.items():
            have = sorted(index for member_kind, index in members if member_kind == kind)
            if len(have) != count:
                problems.append(f"{kind} {len(have)} of {count}")
            elif have != list(range(count)):
                problems.append(f"{kind} numbered {' '.join(map(str, have))}")
            masters = {layout.components[members[(kind, index)]][0] for index in have}
            if masters - {master}:
                problems.append(f"{kind} as {' '.join(sorted(masters - {master}))}, not {master}")
        strangers = sorted({kind for kind, _ in members if kind not in mix})
        if strangers:
            problems.append(f"kinds not in the mix: {' '.join(strangers)}")
        if problems:
            wrong.append(f"cluster c{number:03d}: {'; '.join(problems)}")
    say(f"mix: {len(numbers) - len(wrong)} of {len(numbers)} clusters match the mix file "
        f"({', '.join(f'{kind} {count}' for kind, (_, count) in mix.items())})")
    if wrong:
        result.fail("mix", wrong)

    # placement and keep-outs
    loose = [f"{name} is {layout.components[name][1]}, not FIXED" for name in sorted(spares)
             if layout.components[name][1] != "FIXED"]
    if loose:
        result.fail("placement", loose)
    over = []
    for name in sorted(spares):
        if layout.components[name][1] == "UNPLACED":
            continue
        box = box_of(layout, name, macros)
        for label, keepout in keepouts:
            if overlaps(box, keepout):
                over.append(f"{name} at {box[0]:.3f},{box[1]:.3f} lies over {label}")
    say(f"exclusion: {len(spares) - len(over)} of {len(spares)} spare cells clear of SRAMs, halos and channels")
    if over:
        result.fail("exclusion", over)

    # distance to the nearest cluster
    centres = {}
    for number, members in clusters.items():
        boxes = [box_of(layout, name, macros) for name in members.values() if layout.components[name][1] != "UNPLACED"]
        points = [centre(box) for box in boxes]
        if points:
            centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            result.boxes[number] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                    max(box[2] for box in boxes), max(box[3] for box in boxes))
    points = list(centres.items())
    far, excused = [], []
    worst = (0.0, None)
    worst_excused = (0.0, None)
    excused_count = 0
    for name in standard:
        x, y = centre(box_of(layout, name, macros))
        distance = math.sqrt(min((x - px) ** 2 + (y - py) ** 2 for _, (px, py) in points))
        zone = next((label for label, box in keepouts if inside((x, y), box)), None)
        if zone is not None:
            excused_count += 1
            if distance > worst_excused[0]:
                worst_excused = (distance, name)
            if distance > LIMIT_UM:
                excused.append((distance, name, x, y, zone))
            continue
        if distance > worst[0]:
            worst = (distance, name)
        if distance > LIMIT_UM:
            far.append((distance, name, x, y))
    say(f"distance: {len(standard) - excused_count} cells judged, worst {worst[0]:.2f} um at {worst[1]} "
        f"(limit {LIMIT_UM:g} um)")
    say(f"distance: {excused_count} cells inside SRAM channels or halos are not judged, worst {worst_excused[0]:.2f} um"
        + (f" at {worst_excused[1]}" if worst_excused[1] else "") + f"; {len(excused)} of them beyond {LIMIT_UM:g} um")
    by_zone = collections.defaultdict(list)
    for item in sorted(excused, reverse=True):
        by_zone[item[4]].append(item)
    for zone, items in sorted(by_zone.items()):
        say(f"not judged: {len(items)} cells inside {zone} beyond {LIMIT_UM:g} um, worst {items[0][0]:.2f} um "
            f"at {items[0][1]}")
    for distance, name, x, y, zone in sorted(excused, reverse=True):
        say(f"not judged: {name} at {x:.2f},{y:.2f}, {distance:.2f} um from the nearest cluster, inside {zone}")
    if far:
        far.sort(reverse=True)
        result.fail("distance", [f"{name} at {x:.2f},{y:.2f} is {distance:.2f} um from the nearest cluster"
                                 for distance, name, x, y in far])

    # ties and unused outputs
    problems = []
    tie_nets = {}
    for name, (number, kind) in sorted(spares.items()):
        if kind != "tie":
            continue
        outputs = [pin for pin, direction in macros[layout.components[name][0]]["pins"].items() if direction == "OUTPUT"]
        nets = [layout.net_of[(name, pin)] for pin in outputs if (name, pin) in layout.net_of]
        if not nets:
            problems.append(f"{name} drives no net")
        for net in nets:
            tie_nets[net] = number
    # the final stage renames a net that shares its name with an instance, so a tie net may end in _net
    named = sum(1 for net in tie_nets if net in spares)
    suffixed = sum(1 for net in tie_nets if net.endswith("_net") and net[:-4] in spares)
    checked_inputs = 0
    for name, (number, kind) in sorted(spares.items()):
        if kind == "tie":
            continue
        master = layout.components[name][0]
        for pin, direction in macros[master]["pins"].items():
            net = layout.net_of.get((name, pin))
            if direction == "INPUT":
                if kind == "flop" and pin in FLOP_SCAN_PINS:
                    continue
                checked_inputs += 1
                if net is None:
                    problems.append(f"{name} pin {pin} is unconnected")
                elif tie_nets.get(net) != number:
                    owner = f"a tie net of c{tie_nets[net]:03d}" if net in tie_nets else "no tie net"
                    problems.append(f"{name} pin {pin} on {net}, {owner}, not of its own cluster c{number:03d}")
            elif direction == "OUTPUT" and net is not None and not (kind == "flop" and pin == "QN"):
                problems.append(f"{name} output {pin} drives net {net}")
    for net, number in sorted(tie_nets.items()):
        for component, pin in layout.nets.get(net, []):
            owner = spares.get(component)
            if owner is None or owner[0] != number:
                problems.append(f"tie net {net} reaches {component} pin {pin} outside cluster c{number:03d}")
    say(f"ties: {checked_inputs} spare inputs checked on {len(tie_nets)} tie nets ({named} named as their tie cell, "
        f"{suffixed} as the tie cell with _net)")
    if problems:
        result.fail("ties", problems)

    # spare flops: clock, scan enable, scan output
    flops = sorted(name for name, (_, kind) in spares.items() if kind == "flop")
    problems = []
    for name in flops:
        clock = layout.net_of.get((name, "CLK"))
        fault = "CLK unconnected" if clock is None else trace_back(layout, macros, clock, "clk", TREE_CELL)
        if fault:
            problems.append(f"{name} clock {fault}")
        enable = layout.net_of.get((name, "SE"))
        fault = "SE unconnected" if enable is None else trace_back(layout, macros, enable, "scan_en", TREE_CELL)
        if fault:
            problems.append(f"{name} scan enable {fault}")
        for component, pin in layout.nets.get(layout.net_of.get((name, "QN")), []):
            master = "" if component == "PIN" else layout.components[component][0]
            if component != name and not ((SCAN_FLOP.match(master) and pin == "SI") or
                                          (LOCKUP.match(master) and pin == "D") or
                                          (CHAIN_BUFFER.match(master) and pin == "A")):
                problems.append(f"{name} QN feeds {component} pin {pin}, which is not on a scan chain")
    say(f"spare flops: {len(flops)}, D checked with the ties, clock back to port clk "
        f"through buffers and inverters only, scan enable back to port scan_en, {len(problems)} faults")
    if problems:
        result.fail("flops", problems)

    # scan chains
    seen = set()
    lengths, faults = [], []
    chain_of = {}
    for chain in range(CHAINS):
        members, latches, fault = trace_chain(layout, macros, chain, seen)
        lengths.append(len(members))
        spare_count = sum(1 for member in members if member in spares)
        for member in members:
            chain_of[member] = chain
        say(f"chain {chain:2d}: {len(members)} flops ({spare_count} spare), {latches} lockup latches"
            + (f", broken: {fault}" if fault else ""))
        if fault:
            faults.append(f"chain {chain} {fault}")
    scan_flops = {name for name, (master, *_) in layout.components.items() if SCAN_FLOP.match(master)}
    outside = sorted(scan_flops - set(chain_of))
    faults += [f"spare flop {name} is on no chain" for name in outside if name in spares]
    others = [name for name in outside if name not in spares]
    if others:
        faults.append(f"{len(others)} other scan flops on no chain, such as {others[0]}")
    spread = max(lengths) - min(lengths)
    say(f"chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(chain_of)} of {len(scan_flops)} "
        f"scan flops, {sum(1 for name in flops if name in chain_of)} of {len(flops)} spare flops")
    if spread > 1:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by {spread}, more than one")
    if faults:
        result.fail("chains", faults)
    return result


def main():
    parser = argparse.ArgumentParser(description="checks the spare cells of a final DEF")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--boxes", help="file for each cluster's outline in um, for the layout picture")
    parser.add_argument("def_file", metavar="FINAL.def")
    args = parser.parse_args()

    start = time.time()
    try:
        macros, sites = read_lefs(args.lef)
        mix = read_mix(args.mix)
        unknown = sorted(master for master, _ in mix.values() if master not in macros)
        if unknown:
            raise InputError(f"{args.mix}: masters without a LEF: {' '.join(unknown)}")
        layout = Layout(args.def_file)
        read = time.time() - start
        result = check(layout, macros, sites, mix)
    except InputError as error:
        print(f"check_spares: FAIL input: {error}")
        print("check_spares: 1 failed")
        sys.exit(1)
    except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        print(f"check_spares: FAIL input: not read or checked to the end: {type(error).__name__} {error}")
        print("check_spares: 1 failed")
        sys.exit(1)
    if args.boxes:
        with open(args.boxes, "w") as handle:
            for number, box in sorted(result.boxes.items()):
                handle.write(f"c{number:03d} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
    print(f"check_spares: read in {read:.1f} s, checked in {time.time() - start - read:.1f} s")
    print(f"check_spares: {result.failed} failed")
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
