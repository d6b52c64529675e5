#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_SHAPES = {"M1": {"FOLLOWPIN"}, "M2": {"FOLLOWPIN"}, "M8": {"STRIPE", "RING"}, "M9": {"STRIPE", "RING"}}
SRAM_ORDER = ["fakeram7_256x32", "fakeregfile_64x64"]
GRID_SRAM = "fakeram_256x64"
CHANNEL_RANGE = (8.0, 12.0)
FLOW = os.path.dirname(os.path.abspath(__file__))

failures = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def statements(section):
    """DEF statements of a section, one string each, from '-' to ';'."""
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count_x) * int(step_x) / self.dbu))

        self.components = {}
        for body in statements(section(text, "COMPONENTS")):
            words = body.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[words[0]] = (words[1], location)

        self.pins = {}
        for body in statements(section(text, "PINS")):
            name = body.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            net = re.search(r"\+ NET (\S+)", body)
            special = "+ SPECIAL" in body
            self.pins[name] = (net.group(1) if net else name, layer.group(1) if layer else None,
                               (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None, special)

        self.nets = {}
        self.signal_layers = set()
        for body in statements(section(text, "NETS")):
            name = body.split()[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))

        self.supply_shapes = set()
        for body in statements(section(text, "SPECIALNETS")):
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s*\+\s*SHAPE\s+(\w+)", body):
                if int(width) > 0:
                    self.supply_shapes.add((layer, shape))

        self.blockages = []
        for match in re.finditer(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
            self.blockages.append([int(v) / self.dbu for v in match.groups()])


def read_cell_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(lef_dir, "fake*.lef"))
    if not files:
        sys.exit(f"check_floorplan: no LEF files in {lef_dir}")
    for path in files:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def check_settings():
    floorplan = open(os.path.join(FLOW, "floorplan.tcl")).read()
    utilization = re.search(r"^set utilization ([\d.]+)", floorplan, re.M)
    aspect = re.search(r"^set aspect ([\d.]+)", floorplan, re.M)
    report(utilization is not None and abs(float(utilization.group(1)) * 100 - UTILIZATION) < 1e-6,
           f"flow setting: utilization {utilization.group(1) if utilization else 'missing'} (target {UTILIZATION / 100})")
    report(aspect is not None and abs(float(aspect.group(1)) - ASPECT) < 1e-6,
           f"flow setting: aspect {aspect.group(1) if aspect else 'missing'} (target {ASPECT})")

    layers = re.findall(r"set_routing_layers -signal M(\d+)-M(\d+)",
                        open(os.path.join(FLOW, "setup.tcl")).read() + floorplan)
    report(bool(layers) and all(int(top) <= TOP_SIGNAL_LAYER for _, top in layers),
           f"flow setting: signal layers {', '.join('M%s-M%s' % pair for pair in layers) or 'missing'} (at most M{TOP_SIGNAL_LAYER})")

    pdn = open(os.path.join(FLOW, "pdn.tcl")).read()
    strap_layers = set(re.findall(r"add_pdn_stripe .*?-layer (M\d+)", pdn))
    ring_layers = set(layer for group in re.findall(r"add_pdn_ring .*?-layers \{([^}]*)\}", pdn) for layer in group.split())
    used = strap_layers | ring_layers
    report(bool(used) and used <= set(SUPPLY_SHAPES),
           f"flow setting: supply layers {' '.join(sorted(used)) or 'missing'} (M1 M2 M8 M9 only)")


def check_outline(design):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    aspect = width / height if height > 0 else 0.0
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE})")


def core_box(design):
    if not design.rows:
        return None
    row_height = 0.27
    return (min(x for x, _, _ in design.rows), min(y for _, y, _ in design.rows),
            max(x + w for x, _, w in design.rows), max(y for _, y, _ in design.rows) + row_height)


def check_utilization(design, sizes, spares=None):
    core = core_box(design)
    if core is None:
        report(False, "starting utilization: the floorplan has no rows")
        return
    area = 0.0
    missing = set()
    components = list(design.components.values())
    if spares is not None:
        components += [value for name, value in spares.components.items() if name.startswith("spare_c")]
    for master, _ in components:
        if master.startswith("TAPCELL"):
            continue
        twin = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", master)
        if twin not in sizes:
            missing.add(twin)
            continue
        width, height = sizes[twin]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report(not missing and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"starting utilization {utilization:.1f}% with scan flops{' and spares' if spares is not None else ''} (target {UTILIZATION} +- {UTILIZATION_TOLERANCE})"
           + (f", cells without a size: {' '.join(sorted(missing))}" if missing else ""))


def check_pins(design):
    left, bottom, right, top = design.die
    wrong = []
    for name, (_, layer, place, special) in design.pins.items():
        if special:
            continue
        if place is None:
            wrong.append(f"{name} (unplaced)")
            continue
        x, y = place
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        expected = "west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else "north"
        if edge != expected:
            wrong.append(f"{name} on {edge}")
        if layer and int(layer[1:]) > TOP_SIGNAL_LAYER:
            wrong.append(f"{name} on {layer}")
    report(not wrong, f"pins: {len(design.pins)} checked" + (f", wrong: {', '.join(wrong[:8])}" if wrong else ""))


def check_srams(design, sizes, grid_srams):
    core = core_box(design)
    srams = sorted(((location[0], name, master, location) for name, (master, location) in design.components.items()
                    if master.startswith("fake") and location), key=lambda item: item[0])
    masters = [master for _, _, master, _ in srams]
    report(masters == SRAM_ORDER + [GRID_SRAM] * grid_srams, f"SRAMs west to east: {' '.join(masters) or 'none'}")
    if core is None or not srams:
        report(False, "SRAMs: no core or no SRAM to check")
        return

    problems = []
    for index, (x, name, master, (_, y, orient)) in enumerate(srams):
        if y - core[1] > 0.27:
            problems.append(f"{name} {y - core[1]:.2f} um above the south edge")
        expected = "N" if index % 2 == 0 else "FN"
        if orient != expected:
            problems.append(f"{name} is {orient}, not {expected}")
    for index in range(0, len(srams) - 1, 2):
        west_x, west_name, west_master, _ = srams[index]
        east_x = srams[index + 1][0]
        if abs(west_x + sizes.get(west_master, (0, 0))[0] - east_x) > 0.01:
            problems.append(f"{west_name} and its pair do not abut")
    channels = []
    edge = core[0]
    for index in range(0, len(srams), 2):
        channels.append((edge, srams[index][0]))
        last_x, _, last_master, _ = srams[min(index + 1, len(srams) - 1)]
        edge = last_x + sizes.get(last_master, (0, 0))[0]
    for start, end in channels:
        if not CHANNEL_RANGE[0] <= end - start <= CHANNEL_RANGE[1]:
            problems.append(f"channel at {start:.1f} um is {end - start:.1f} um wide")
        if not any(box[0] <= start + 0.01 and box[2] >= end - 0.01 for box in design.blockages):
            problems.append(f"channel at {start:.1f} um has no placement blockage")
    report(not problems, "SRAMs on the south edge, back to back, channels kept out" + (f": {'; '.join(problems)}" if problems else ""))


def check_layers(design):
    high = sorted(layer for layer in design.signal_layers if int(layer[1:]) > TOP_SIGNAL_LAYER)
    report(not high, "signal wires on M1 to M7" + (f", found {' '.join(high)}" if high else ""))
    wrong = sorted(f"{shape} on {layer}" for layer, shape in design.supply_shapes
                   if shape in ("STRIPE", "RING", "FOLLOWPIN") and shape not in SUPPLY_SHAPES.get(layer, ()))
    found = sorted({layer for layer, shape in design.supply_shapes if shape in ("STRIPE", "RING", "FOLLOWPIN")})
    report(bool(found) and not wrong, f"supply rails and straps on {' '.join(found) or 'nothing'}" + (f", wrong: {', '.join(wrong)}" if wrong else ""))


def check_chains(design):
    pins_of = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            pins_of[(component, pin)] = net
    port_net = {name: net for name, (net, _, _, _) in design.pins.items()}
    port_of_net = {net: name for name, net in port_net.items()}
    master = {name: value[0] for name, value in design.components.items()}
    flops = {name for name, kind in master.items() if kind.startswith("SDF")}

    def reach(net):
        """Scan inputs, lockup latches and scan outputs behind a net, through buffers and inverters."""
        steps, endings, nets, visited = [], [], [net], set()
        while nets:
            current = nets.pop()
            if current in visited:
                continue
            visited.add(current)
            if port_of_net.get(current, "").startswith("scan_out"):
                endings.append(current)
            for component, pin in design.nets.get(current, []):
                kind = master.get(component, "")
                if (pin == "SI" and component in flops) or (pin == "D" and kind.startswith("DLL")):
                    steps.append((component, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", kind) and (component, "Y") in pins_of:
                    nets.append(pins_of[(component, "Y")])
        return steps, endings

    lengths = []
    seen = set()
    problems = []
    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        count = 0
        while net is not None:
            step, ending = reach(net)
            if len(step) == 1 and not ending:
                component, pin = step[0]
                if component in seen:
                    problems.append(f"chain {chain} meets {component} twice")
                    break
                seen.add(component)
                if pin == "SI":
                    count += 1
                    net = pins_of.get((component, "QN"))
                else:
                    net = pins_of.get((component, "Q"))
            elif len(ending) == 1 and not step:
                break
            else:
                problems.append(f"chain {chain} ends unstitched after {count} flops")
                break
        else:
            problems.append(f"chain {chain} has no scan_in")
        lengths.append(count)
    loose = len(flops - seen)
    if loose:
        problems.append(f"{loose} scan flops on no chain")
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report(not problems and balanced,
           f"scan: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops" + (f"; {'; '.join(problems[:4])}" if problems else ""))


def edge_order(design):
    """Signal pins of each edge, in order along it."""
    left, bottom, right, top = design.die
    edges = {}
    for name, (_, _, place, special) in design.pins.items():
        if special or place is None:
            continue
        x, y = place
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def check_pin_order(design, reference):
    ours, theirs = edge_order(design), edge_order(reference)
    wrong = [edge for edge in sorted(set(ours) | set(theirs)) if ours.get(edge) != theirs.get(edge)]
    report(bool(theirs) and not wrong, f"pin order on each edge as in {reference.path}"
           + (f", differs on: {' '.join(wrong)}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed design")
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    parser.add_argument("--grid-srams", type=int, default=6, help="grid SRAMs after the row accumulator and window")
    parser.add_argument("--with-spares", action="store_true", help="count the placed design's spare cells in the starting utilization")
    parser.add_argument("--pin-order-from", metavar="DEF", help="a layout whose pin order on each edge must be kept")
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN", help="swap two pins of that layout first, as a planted fault")
    args = parser.parse_args()
    sizes = read_cell_sizes()
    floorplan = Design(args.floorplan)
    placed = Design(args.placed)
    check_settings()
    check_outline(placed)
    check_utilization(floorplan, sizes, placed if args.with_spares else None)
    check_pins(placed)
    if args.pin_order_from:
        reference = Design(args.pin_order_from)
        if args.swap_pins:
            first, second = args.swap_pins
            if first not in reference.pins or second not in reference.pins:
                sys.exit(f"check_floorplan: no pin {first} or {second} in {args.pin_order_from}")
            reference.pins[first], reference.pins[second] = reference.pins[second], reference.pins[first]
        check_pin_order(placed, reference)
    check_srams(placed, sizes, args.grid_srams)
    check_layers(placed)
    check_chains(placed)
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
