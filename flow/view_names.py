#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import sys
import time

LIB_CORNERS = ("ss", "tt", "ff", "shift_ss", "shift_ff")
SPEF_CORNERS = ("ss", "tt", "ff")
KINDS = ("structure", "macro", "site", "via", "library", "cell", "module", "design")
# kinds whose shared names pass when the content is the same
JUDGED_BY_CONTENT = {"structure", "macro", "site", "via", "module"}
CHUNK = 1 << 23


class InputError(Exception):
    pass


# GDSII record types with the data type each must carry, 0xff where the type is refused
BGNLIB, LIBNAME, UNITS, ENDLIB, BGNSTR, STRNAME, ENDSTR, SNAME = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x12
DATA_TYPES = bytearray([0xff]) * 256
for record, data_type in {
        0x00: 2, 0x01: 2, 0x02: 6, 0x03: 5, 0x04: 0, 0x05: 2, 0x06: 6, 0x07: 0, 0x08: 0, 0x09: 0, 0x0a: 0,
        0x0b: 0, 0x0c: 0, 0x0d: 2, 0x0e: 2, 0x0f: 3, 0x10: 3, 0x11: 0, 0x12: 6, 0x13: 2, 0x14: 0, 0x15: 0,
        0x16: 2, 0x17: 1, 0x19: 6, 0x1a: 1, 0x1b: 5, 0x1c: 5, 0x1f: 6, 0x20: 6, 0x21: 2, 0x22: 2, 0x23: 6,
        0x24: 6, 0x25: 2, 0x26: 1, 0x27: 3, 0x2a: 2, 0x2b: 2, 0x2c: 6, 0x2d: 0, 0x2e: 2, 0x2f: 3, 0x30: 3,
        0x31: 3, 0x32: 2, 0x33: 2, 0x34: 1, 0x35: 3, 0x36: 2, 0x37: 6, 0x38: 0, 0x39: 2, 0x3a: 6,
        0x3b: 2}.items():
    DATA_TYPES[record] = data_type
LIBRARY_RECORDS = {0x00, 0x01, 0x02, 0x03, 0x1f, 0x20, 0x22, 0x23, 0x36, 0x37, 0x38, 0x39, 0x3a, 0x3b}
ACTIONS = bytearray(256)
for record in LIBRARY_RECORDS | {ENDLIB, BGNSTR, STRNAME, ENDSTR, SNAME}:
    ACTIONS[record] = 1


def gds_name(raw):
    name = raw.rstrip(b"\0").decode("latin-1")
    if not name or any(character in name for character in " \0"):
        raise InputError(f"bad name {raw!r}")
    return name


def read_gds(path):
    # only library and structure records are decoded. A structure's digest starts after STRNAME,
    # which keeps the time stamps of BGNSTR and the name itself out of it.
    structures = {}
    references = set()
    header = {}
    name = None
    digest = None
    hashed_from = None
    structure_at = None
    outside_end = 0
    started = False
    base = 0
    carry = b""
    start = time.monotonic()
    try:
        stream = open(path, "rb")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        while True:
            chunk = stream.read(CHUNK)
            data = carry + chunk if carry else chunk
            size = len(data)
            pos = 0
            data_types = DATA_TYPES
            actions = ACTIONS
            while pos + 4 <= size:
                length = data[pos] << 8 | data[pos + 1]
                end = pos + length
                record = data[pos + 2]
                if data_types[record] != data[pos + 3] or length < 4 or length & 1:
                    raise InputError(f"{path}: unreadable record at byte {base + pos} (type 0x{record:02x}, "
                                     f"data type {data[pos + 3]}, length {length})")
                if end > size:
                    break
                if actions[record]:
                    at = base + pos
                    if record == SNAME:
                        references.add(data[pos + 4:end])
                    elif record == BGNSTR:
                        if name is not None or structure_at is not None:
                            raise InputError(f"{path}: BGNSTR inside a structure at byte {at}")
                        if not started:
                            raise InputError(f"{path}: BGNSTR before the UNITS record at byte {at}")
                        if at != outside_end:
                            raise InputError(f"{path}: records outside a structure before byte {at}")
                        structure_at = base + end
                    elif record == STRNAME:
                        if structure_at != at:
                            raise InputError(f"{path}: STRNAME not right after BGNSTR at byte {at}")
                        try:
                            name = gds_name(data[pos + 4:end])
                        except InputError as error:
                            raise InputError(f"{path}: structure at byte {at}: {error}")
                        if name in structures:
                            raise InputError(f"{path}: structure {name} defined twice")
                        structure_at = None
                        digest = hashlib.sha256()
                        hashed_from = end
                    elif record == ENDSTR:
                        if name is None:
                            raise InputError(f"{path}: ENDSTR outside a structure at byte {at}")
                        digest.update(data[hashed_from:end])
                        structures[name] = digest.hexdigest()
                        name = digest = hashed_from = None
                        outside_end = base + end
                    elif name is not None or structure_at is not None:
                        raise InputError(f"{path}: library record 0x{record:02x} inside a structure at byte {at}")
                    elif at != outside_end:
                        raise InputError(f"{path}: records outside a structure before byte {at}")
                    else:
                        header[record] = data[pos + 4:end]
                        started = record == UNITS or started
                        outside_end = base + end
                        if record == ENDLIB:
                            pos = end
                            break
                pos = end
            if ENDLIB in header:
                rest = data[pos:] + stream.read()
                if rest.strip(b"\0"):
                    raise InputError(f"{path}: data after ENDLIB at byte {base + pos}")
                break
            if name is not None:
                digest.update(data[hashed_from:pos])
                hashed_from = 0
            carry = data[pos:]
            base += pos
            if not chunk:
                raise InputError(f"{path}: ends at byte {base + len(carry)} without ENDLIB")
    for record, label in ((BGNLIB, "BGNLIB"), (LIBNAME, "LIBNAME"), (UNITS, "UNITS")):
        if record not in header:
            raise InputError(f"{path}: no {label} record")
    if not structures:
        raise InputError(f"{path}: no structure")
    try:
        referenced = {gds_name(raw) for raw in references}
    except InputError as error:
        raise InputError(f"{path}: a reference has a {error}")
    return {"structures": structures, "references": referenced, "units": header[UNITS],
            "library": header[LIBNAME].rstrip(b"\0").decode("latin-1"), "seconds": time.monotonic() - start}


def read_text(path):
    try:
        with open(path, encoding="latin-1") as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_lef(path):
    found = {"macro": {}, "site": {}, "via": {}}
    kind = name = None
    lines = []
    pins = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if kind is None:
            if words[0] in ("MACRO", "SITE", "VIA") and len(words) in (2, 3) and words[-1] != ";":
                kind, name = words[0].lower(), words[1]
                if name in found[kind]:
                    raise InputError(f"{path}:{number}: {kind} {name} defined twice")
                lines = [" ".join(words)]
                pins = []
            elif words == ["END", "LIBRARY"]:
                break
            continue
        lines.append(" ".join(words))
        if kind == "macro" and words[0] == "PIN" and len(words) == 2:
            pins.append(words[1])
        elif words[0] == "END" and len(words) == 2:
            if pins and words[1] == pins[-1]:
                pins.pop()
            elif words[1] == name:
                found[kind][name] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
                kind = name = None
        elif words[0] in ("MACRO", "SITE") and len(words) == 2:
            raise InputError(f"{path}:{number}: {words[0]} {words[1]} inside {kind} {name}")
    else:
        if kind is not None:
            raise InputError(f"{path}: {kind} {name} has no END")
        raise InputError(f"{path}: no END LIBRARY")
    if kind is not None:
        raise InputError(f"{path}: {kind} {name} has no END")
    if not found["macro"]:
        raise InputError(f"{path}: no MACRO")
    return found


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[{}]|\b(library|cell)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', re.S)


def read_liberty(path):
    libraries = []
    cells = []
    depth = 0
    for token in LIBERTY_TOKEN.finditer(read_text(path)):
        group, name = token.group(1), token.group(2)
        text = token.group(0)
        if group:
            expected = 0 if group == "library" else 1
            if depth != expected:
                raise InputError(f"{path}: {group} {name} at depth {depth}")
            if not name or not re.fullmatch(r"[\w.$\[\]-]+", name):
                raise InputError(f"{path}: {group} with the name '{name}'")
            (libraries if group == "library" else cells).append(name)
            depth += 1
        elif text == "{":
            depth += 1
        elif text == "}":
            depth -= 1
            if depth < 0:
                raise InputError(f"{path}: unbalanced braces")
    if depth != 0:
        raise InputError(f"{path}: unbalanced braces")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups, expected one")
    if not cells:
        raise InputError(f"{path}: no cell")
    return libraries[0], cells


VERILOG_TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|\\\S+|"(?:[^"\\\n]|\\.)*"'
                           r'|\b(module|macromodule|primitive|endmodule|endprimitive)\b', re.S)
VERILOG_NAME = re.compile(r'\s*(\\\S+|[A-Za-z_][\w$]*)')


def read_netlist(path):
    text = read_text(path)
    modules = {}
    name = None
    start = 0
    for token in VERILOG_TOKEN.finditer(text):
        keyword = token.group(1)
        if not keyword:
            continue
        if keyword in ("module", "macromodule", "primitive"):
            if name is not None:
                raise InputError(f"{path}: {keyword} inside module {name}")
            match = VERILOG_NAME.match(text, token.end())
            if not match:
                raise InputError(f"{path}: {keyword} without a name at character {token.start()}")
            name = match.group(1)
            if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
                name = name[1:]
            if name in modules:
                raise InputError(f"{path}: module {name} defined twice")
            start = match.end()
        else:
            if name is None:
                raise InputError(f"{path}: {keyword} without a module at character {token.start()}")
            modules[name] = hashlib.sha256(" ".join(text[start:token.start()].split()).encode()).hexdigest()
            name = None
    if name is not None:
        raise InputError(f"{path}: module {name} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def read_spef(path):
    design = None
    try:
        stream = open(path, encoding="latin-1")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        first = stream.readline()
        if not first.startswith("*SPEF"):
            raise InputError(f"{path}: does not begin with *SPEF")
        for line in stream:
            if line.startswith("*DESIGN "):
                if design is not None:
                    raise InputError(f"{path}: two *DESIGN lines")
                match = re.fullmatch(r'\*DESIGN\s+"([^"]+)"\s*', line)
                if not match:
                    raise InputError(f"{path}: unreadable line {line.strip()}")
                design = match.group(1)
            elif line.startswith(("*D_NET", "*R_NET")):
                break
        else:
            raise InputError(f"{path}: no net")
    if design is None:
        raise InputError(f"{path}: no *DESIGN")
    return design


def read_views(folder, top, gds):
    names = {kind: {} for kind in KINDS}
    sources = {kind: collections.defaultdict(list) for kind in KINDS}

    lef_path = os.path.join(folder, f"{top}.lef")
    for kind, found in read_lef(lef_path).items():
        names[kind].update(found)
        for name in found:
            sources[kind][name].append(os.path.basename(lef_path))

    # library names must differ between corners too, since the parent loads them side by side
    for corner in LIB_CORNERS:
        path = os.path.join(folder, f"{top}_{corner}.lib")
        library, cells = read_liberty(path)
        names["library"][library] = None
        sources["library"][library].append(os.path.basename(path))
        if top not in cells:
            raise InputError(f"{path}: no cell {top}")
        for cell in cells:
            names["cell"][cell] = None
            sources["cell"][cell].append(os.path.basename(path))

    netlist_path = os.path.join(folder, f"{top}.v")
    names["module"] = read_netlist(netlist_path)

    for corner in SPEF_CORNERS:
        path = os.path.join(folder, f"{top}_{corner}.spef")
        design = read_spef(path)
        if design != top:
            raise InputError(f"{path}: the design is {design}, not {top}")
        names["design"][design] = None
        sources["design"][design].append(os.path.basename(path))

    names["structure"] = gds["structures"]
    missing = [view for kind, view in (("structure", "GDS"), ("macro", "LEF"), ("module", "netlist"))
               if top not in names[kind]]
    if missing:
        raise InputError(f"{folder}: no {top} in the {' and '.join(missing)}")
    return names, sources


def plant(names, sources, text):
    kind, _, change = text.partition(":")
    old, _, new = change.partition("=")
    if kind not in KINDS or not old:
        raise InputError(f"--plant {text}: expected KIND:NAME or KIND:NAME=NEW with a kind of {', '.join(KINDS)}")
    if old not in names[kind]:
        raise InputError(f"--plant {text}: no {kind} {old} in the first set")
    if new:
        names[kind][new] = names[kind].pop(old)
        if old in sources[kind]:
            moved = sources[kind].pop(old)
            sources[kind][new].extend(moved)
        return f"{kind} {old} renamed to {new}"
    if kind not in JUDGED_BY_CONTENT:
        raise InputError(f"--plant {text}: a {kind} has no content to alter")
    names[kind][old] = hashlib.sha256(f"planted {names[kind][old]}".encode()).hexdigest()
    return f"content of {kind} {old} altered"


def listed(files):
    return ", ".join(files) if len(files) < 3 else f"{len(files)} files"


def compare(ours, theirs, ours_sources, theirs_sources, ours_gds, theirs_gds):
    clashes = []
    rows = []
    notes = []
    for kind in KINDS:
        shared = sorted(set(ours[kind]) & set(theirs[kind]))
        identical = 0
        for name in shared:
            if kind not in JUDGED_BY_CONTENT:
                first, second = listed(ours_sources[kind][name]), listed(theirs_sources[kind][name])
                where = f"{first} of both sets" if first == second else f"{first} of the first set and {second} of the second"
                clashes.append((kind, name, f"in {where}"))
            elif ours[kind][name] != theirs[kind][name]:
                clashes.append((kind, name, "content differs"))
            elif kind == "structure" and ours_gds["units"] != theirs_gds["units"]:
                clashes.append((kind, name, "same records, but the GDS units differ"))
            else:
                identical += 1
        for side, sources in (("first", ours_sources), ("second", theirs_sources)):
            for name, files in sorted(sources[kind].items()):
                if kind == "library" and len(files) > 1:
                    clashes.append((kind, name, f"in {listed(files)} of the {side} set"))
        rows.append((kind, len(ours[kind]), len(theirs[kind]), len(shared), identical))

        # a renamed object, such as the top, keeps its content under the new name
        if kind in JUDGED_BY_CONTENT:
            theirs_by_digest = collections.defaultdict(list)
            for name in set(theirs[kind]) - set(ours[kind]):
                theirs_by_digest[theirs[kind][name]].append(name)
            for name in sorted(set(ours[kind]) - set(theirs[kind])):
                for other in theirs_by_digest.get(ours[kind][name], []):
                    notes.append(f"{kind} {name} has the content of {other} in the second set")

    # an abstract reference on one side binds to a structure that the other side defines
    for defined, referenced, side in ((ours_gds, theirs_gds, "second"), (theirs_gds, ours_gds, "first")):
        for name in sorted(set(defined["structures"]) & (referenced["references"] - set(referenced["structures"]))):
            clashes.append(("structure", name, f"referenced without a layout by the {side} set, defined by the other"))
    abstract = sorted((ours_gds["references"] - set(ours_gds["structures"]))
                      & (theirs_gds["references"] - set(theirs_gds["structures"])))
    return rows, clashes, notes, abstract


def main():
    parser = argparse.ArgumentParser(
        description="finds the names that two macros' views share, where a chip would see two objects under one name",
        epilog=f"Each folder must hold TOP.gds, TOP.lef, TOP.v, TOP_{{{','.join(LIB_CORNERS)}}}.lib and "
               f"TOP_{{{','.join(SPEF_CORNERS)}}}.spef. A name in both sets passes only for a GDS structure, LEF macro, "
               "site or via, or a netlist module of identical content. A Liberty library or cell name or a SPEF "
               "design name in both always clashes. A plant names one of the kinds " + ", ".join(KINDS) + ". "
               "Exit status: 0 without a clash, 1 with one, 2 on a view that can't be read.")
    parser.add_argument("ours", metavar="FIRST_DIR", help="views folder of the first macro")
    parser.add_argument("ours_top", metavar="FIRST_TOP", help="its top name")
    parser.add_argument("theirs", metavar="SECOND_DIR", help="views folder of the second macro")
    parser.add_argument("theirs_top", metavar="SECOND_TOP", help="its top name")
    parser.add_argument("--plant", action="append", default=[], metavar="KIND:NAME[=NEW]",
                        help="alters the content of a name of the first set, or renames it, before comparing")
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=2, help="GDS files read side by side")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        gds_paths = [os.path.join(args.ours, f"{args.ours_top}.gds"), os.path.join(args.theirs, f"{args.theirs_top}.gds")]
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
            pending = [pool.submit(read_gds, path) for path in gds_paths]
            ours_gds, theirs_gds = [future.result() for future in pending]
        ours, ours_sources = read_views(args.ours, args.ours_top, ours_gds)
        theirs, theirs_sources = read_views(args.theirs, args.theirs_top, theirs_gds)
        planted = [plant(ours, ours_sources, text) for text in args.plant]
    except InputError as error:
        print(f"view_names: error: {error}")
        return 2

    print(f"view_names: first  {args.ours_top} in {args.ours} (GDS library {ours_gds['library']}, "
          f"read in {ours_gds['seconds']:.1f} s)")
    print(f"view_names: second {args.theirs_top} in {args.theirs} (GDS library {theirs_gds['library']}, "
          f"read in {theirs_gds['seconds']:.1f} s)")
    for line in planted:
        print(f"view_names: planted: {line}")
    rows, clashes, notes, abstract = compare(ours, theirs, ours_sources, theirs_sources, ours_gds, theirs_gds)

    print(f"view_names: {'kind':<10} {'first':>7} {'second':>7} {'shared':>7} {'identical':>9}")
    for kind, first, second, shared, identical in rows:
        print(f"view_names: {kind:<10} {first:>7} {second:>7} {shared:>7} {identical:>9}")
    if abstract:
        print(f"view_names: abstract in both, not judged: {' '.join(abstract)}")
    for note in notes:
        print(f"view_names: note: {note}")
    for kind, name, reason in clashes:
        print(f"view_names: clash {kind} {name}: {reason}")
    print(f"view_names: {len(clashes)} clashes ({time.monotonic() - start:.1f} s)")
    return 1 if clashes else 0


if __name__ == "__main__":
    sys.exit(main())
