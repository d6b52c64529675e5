import argparse
import sys

import klayout.db as db

# metal and via masks by GDS layer
MASKS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50, "V5": 55,
         "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}


def mask(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description="compares the metal and via masks of two layouts, merged")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--frozen", nargs="+", required=True, help="masks that must not differ")
    parser.add_argument("--plant", help="mask on which a 1 um square is added to the changed layout first")
    args = parser.parse_args()

    unknown = [name for name in args.frozen + ([args.plant] if args.plant else []) if name not in MASKS]
    if unknown:
        print(f"mask_compare: unknown masks {' '.join(unknown)}")
        return 1
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        print("mask_compare: the two layouts have different top cells")
        return 1
    if args.plant:
        changed = layouts[1]
        box = changed.top_cell().dbbox().center()
        changed.top_cell().shapes(changed.layer(MASKS[args.plant], 0)).insert(
            db.DBox(box.x, box.y, box.x + 1.0, box.y + 1.0))

    # polygons of the XOR of the merged masks
    failed = []
    for name, number in MASKS.items():
        difference = mask(layouts[0], number) ^ mask(layouts[1], number)
        area = difference.area() * layouts[0].dbu ** 2
        frozen = name in args.frozen
        print(f"mask_compare: {name} {difference.count()} polygons differ, {area:.4f} um2"
              + (" (frozen)" if frozen else ""))
        if frozen and not difference.is_empty():
            failed.append(name)
    if failed:
        print(f"mask_compare: FAIL frozen masks differ: {' '.join(failed)}")
        return 1
    print(f"mask_compare: frozen masks {' '.join(args.frozen)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
