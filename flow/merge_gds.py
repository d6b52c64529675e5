import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="stream a DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files that hold the cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may keep their LEF view alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's own LEF paths are relative to the DEF, so every LEF is named here
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    # each cell's LEF view gives way to its drawn layout; the DEF's own vias stay
    macros = macro_names(args.lef[1:])
    allow_empty = re.compile(args.allow_empty)
    replaced = 0
    abstract = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            if allow_empty.search(cell.name):
                abstract.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    if missing:
        print("merge_gds: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {replaced} cell layouts, {len(abstract)} kept as abstracts "
          f"({' '.join(sorted(abstract))}), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
