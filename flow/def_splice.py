#!/usr/bin/env python3
"""Wiring of the rerouted nets put into the patched DEF, every other line kept as it is."""
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
from def_compare import DefError, compare, other_differences, read_def, read_names, split_wiring

WIRE_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
VIA_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def lef_layers(path):
    """Layer types, and the metal and cut layers of each via, from the technology LEF."""
    types = {}
    vias = {}
    block = None
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(str(error))
    with handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and block is None:
                block = ("layer", words[1])
            elif words[0] == "VIA" and len(words) >= 2 and block is None:
                block = ("via", words[1])
                vias[words[1]] = []
            elif words[0] == "END" and block is not None and len(words) == 2 and words[1] == block[1]:
                block = None
            elif block and block[0] == "layer" and words[0] == "TYPE":
                types[block[1]] = words[1]
            elif block and block[0] == "via" and words[0] == "LAYER":
                vias[block[1]].append(words[1])
    if not vias or not types:
        raise DefError(f"{path}: no layers or vias")
    return types, vias


def def_vias(design):
    vias = {}
    inside = False
    for line in design.other:
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
        elif words[:2] == ["END", "VIAS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            name = words[1]
            vias[name] = []
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if layers:
                vias[name] = list(layers.groups())
            vias[name] += [layer for layer in re.findall(r"\+\s+RECT\s+(\S+)", line) if layer not in vias[name]]
        elif inside and vias:
            last = next(reversed(vias))
            vias[last] += [layer for layer in re.findall(r"\+\s+RECT\s+(\S+)", line) if layer not in vias[last]]
    return vias


def count_shapes(name, wiring, types, vias):
    """Segments and rects by metal layer, vias by cut layer, of one net's wiring."""
    tokens = " ".join(line.strip() for line in wiring).rstrip(";").split()
    counts = collections.Counter()
    index = 0
    layer = None
    last_point = None

    def take_point():
        nonlocal index
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or token == "NEW":
            index += 2 if token == "+" else 1
            layer = tokens[index]
            if types.get(layer) != "ROUTING":
                raise DefError(f"net {name}: {layer} is no routing layer")
            index += 1
            last_point = None
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
        elif token == "(":
            point = take_point()
            if last_point is not None:
                counts[("segment", layer)] += 1
            last_point = point
        elif token == "RECT":
            index += 1
            take_point()
            counts[("rect", layer)] += 1
        elif token == "VIRTUAL":
            index += 1
            last_point = take_point()
        elif token == "MASK":
            index += 2
        else:
            via = vias.get(token)
            if via is None:
                raise DefError(f"net {name}: via {token} is defined neither in the LEF nor in the DEF")
            cuts = [v for v in via if types.get(v) == "CUT"]
            metals = [v for v in via if types.get(v) == "ROUTING"]
            if len(cuts) != 1 or len(metals) != 2 or layer not in metals:
                raise DefError(f"net {name}: via {token} does not sit on {layer}")
            counts[("via", cuts[0])] += 1
            layer = metals[1] if layer == metals[0] else metals[0]
            last_point = None
            index += 1
    return counts


def splice(patched_path, replacements, output_path):
    pending = dict(replacements)
    section = None
    skipping = False
    with open(patched_path) as source, open(output_path, "w") as out:
        for line in source:
            stripped = line.strip()
            if section is None and stripped.startswith("NETS ") and stripped.endswith(";"):
                section = "NETS"
            elif stripped == "END NETS":
                section = None
            elif section == "NETS":
                if skipping:
                    skipping = not stripped.endswith(";")
                    continue
                if stripped.startswith("- ") and stripped.split()[1] in pending:
                    out.writelines(pending.pop(stripped.split()[1]))
                    skipping = not stripped.endswith(";")
                    continue
            out.write(line)
    if pending:
        raise DefError(f"{output_path}: {len(pending)} nets were not written")


def remove(path):
    if os.path.exists(path):
        os.remove(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF after the netlist change, the changed nets without wiring")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("nets", help="file of the rerouted nets, one a line")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of each via")
    args = parser.parse_args()
    if os.path.exists(args.output) and any(os.path.samefile(args.output, path)
                                           for path in (args.patched, args.routed) if os.path.exists(path)):
        sys.exit("def_splice: the output would overwrite an input")

    try:
        names = read_names(args.nets)
        types, vias = lef_layers(args.lef)
        patched = read_def(args.patched)
        routed = read_def(args.routed)
        vias.update(def_vias(patched))

        replacements = {}
        totals = collections.Counter()
        for name in names:
            if name not in patched.nets["NETS"] or name not in routed.nets["NETS"]:
                raise DefError(f"net {name} is missing from the patched or the routed DEF")
            head, _ = split_wiring(patched.nets["NETS"][name])
            routed_head, wiring = split_wiring(routed.nets["NETS"][name])
            if not wiring:
                if len(CONNECTION.findall("".join(head))) < 2 and not split_wiring(patched.nets["NETS"][name])[1]:
                    print(f"def_splice: net {name} has one pin and stays without wiring")
                    continue
                raise DefError(f"net {name} has no wiring in {args.routed}")
            if sorted(CONNECTION.findall("".join(head))) != sorted(CONNECTION.findall("".join(routed_head))):
                raise DefError(f"net {name} has other pins in {args.routed} than in {args.patched}")
            counts = count_shapes(name, wiring, types, vias)
            for (kind, layer), count in counts.items():
                allowed = VIA_LAYERS if kind == "via" else WIRE_LAYERS
                if layer not in allowed:
                    raise DefError(f"net {name} has {count} {kind}s on {layer}")
            totals.update(counts)
            head = list(head)
            head[-1] = re.sub(r"\s*;\s*$", "", head[-1]) + "\n"
            replacements[name] = head + wiring
        splice(args.patched, replacements, args.output)

        # the result against the patched DEF: only the listed nets' wiring may differ
        result = read_def(args.output)
        unexpected = [(section, kind, name) for section, kind, name in compare(patched, result)
                      if (section, kind) != ("NETS", "wiring") or name not in replacements]
        outside = other_differences(patched, result)
    except (DefError, ValueError, IndexError, OSError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        remove(args.output)
        sys.exit(2)

    for section, kind, name in unexpected:
        print(f"def_splice: {section} {kind} {name} differs from the patched DEF")
    for line in outside[:20]:
        print(f"def_splice: outside the nets: {line}")
    if unexpected or outside:
        remove(args.output)
        sys.exit(f"def_splice: {len(unexpected) + len(outside)} differences beyond the rerouted nets")

    print(f"def_splice: {len(names)} nets spliced into {args.output}; every other net as in {args.patched}")
    print(f"{'layer':8} {'segments':>9} {'rects':>6} {'vias':>6}")
    for layer in [l for l in types if any(totals[(k, l)] for k in ("segment", "rect", "via"))]:
        print(f"{layer:8} {totals[('segment', layer)]:9} {totals[('rect', layer)]:6} {totals[('via', layer)]:6}")
    used = [l for l in types if totals[("segment", l)] or totals[("rect", l)]]
    cuts = [l for l in types if totals[("via", l)]]
    print(f"def_splice: wire on {' '.join(used)}; vias on {' '.join(cuts)}")


if __name__ == "__main__":
    main()
