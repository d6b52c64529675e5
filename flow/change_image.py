import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# metal and via masks by GDS layer
MASKS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50, "V5": 55,
         "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
MARK = (255, 0)


def main():
    parser = argparse.ArgumentParser(description="draw what a metal-only change altered, over the layout around it")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the change")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    changed = db.Layout()
    changed.read(args.changed)
    if base.top_cell().name != changed.top_cell().name:
        print("change_image: the two layouts have different top cells")
        return 1

    # shapes that differ, on every routing and via layer
    difference = db.Region()
    counts = []
    for name, number in MASKS.items():
        regions = []
        for layout in (base, changed):
            index = layout.find_layer(number, 0)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        xor = regions[0] ^ regions[1]
        counts.append(f"{name} {xor.count()}")
        difference += xor
    if difference.is_empty():
        print("change_image: the two layouts do not differ on any metal or via mask")
        return 1
    print("change_image: polygons that differ by mask: " + ", ".join(counts))

    # the changed layout, with the difference drawn on a layer of its own
    top = changed.top_cell()
    mark = changed.layer(*MARK)
    top.shapes(mark).insert(difference.merged())
    window = difference.bbox().enlarged(int(args.margin / changed.dbu))
    scratch = os.path.splitext(args.png)[0] + ".gds"
    changed.write(scratch)

    view = lay.LayoutView()
    view.load_layout(scratch, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    colours = {20: 0x1c2c66, 30: 0x661c1c, 40: 0x1c5c1c, 50: 0x664a10, 60: 0x105a5a, 70: 0x5a1a5a}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        node.visible = node.source_layer in colours and node.source_datatype == 0
        if node.visible:
            node.fill_color = colours[node.source_layer]
            node.frame_color = colours[node.source_layer]
        view.set_layer_properties(layer, node)
        layer.next()
    node = lay.LayerProperties()
    node.source = f"{MARK[0]}/{MARK[1]}@1"
    node.fill_color = 0xffffff
    node.frame_color = 0xffffff
    view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("no-stipple", "true")
    box = db.DBox(window.left * changed.dbu, window.bottom * changed.dbu, window.right * changed.dbu,
                  window.top * changed.dbu)
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    os.remove(scratch)

    size = os.path.getsize(args.png)
    print(f"change_image: {args.png}, {args.width} x {height} pixels, {size // 1024} KB, window {box}")
    return 0 if size < 300 * 1024 else 1


if __name__ == "__main__":
    sys.exit(main())
