import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

MARK = (255, 0)


def main():
    parser = argparse.ArgumentParser(description="draw a small picture of a layout")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="file of boxes to outline, one 'name x0 y0 x1 y1' in um a line")
    args = parser.parse_args()

    # boxes to mark go onto a layer of their own in a scratch copy of the layout
    if args.mark:
        layout = db.Layout()
        layout.read(args.gds)
        marks = layout.layer(*MARK)
        count = 0
        for line in open(args.mark):
            words = line.split()
            if len(words) != 5:
                print(f"layout_image: cannot read '{line.strip()}' in {args.mark}")
                return 1
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            # a frame a little larger than the box, so that it stays visible at this scale
            outer = db.DBox(x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5)
            inner = db.DBox(x0 - 0.9, y0 - 0.9, x1 + 0.9, y1 + 0.9)
            frame = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
            layout.top_cell().shapes(marks).insert(frame)
            count += 1
        if not count:
            print(f"layout_image: no box in {args.mark}")
            return 1
        args.gds = os.path.splitext(args.png)[0] + "_marked.gds"
        layout.write(args.gds)

    # the aspect of the die, so the picture has no empty band
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # routing metal alone, M2 to M9, in strong colours; the cells' own layers would cover it
    colours = {20: 0x3060ff, 30: 0xff3030, 40: 0x30d030, 50: 0xffa020, 60: 0x20e0e0,
               70: 0xe040e0, 80: 0xf0f040, 90: 0x909090}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        node.visible = node.source_layer in colours and node.source_datatype == 0
        if node.visible:
            node.fill_color = colours[node.source_layer]
            node.frame_color = colours[node.source_layer]
        view.set_layer_properties(layer, node)
        layer.next()
    if args.mark:
        node = lay.LayerProperties()
        node.source = f"{MARK[0]}/{MARK[1]}@1"
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("no-stipple", "true")
    view.save_image(args.png, args.width, height)

    if args.mark:
        os.remove(args.gds)
    size = os.path.getsize(args.png)
    print(f"layout_image: {args.png}, {args.width} x {height} pixels, {size // 1024} KB")
    return 0 if size < 300 * 1024 else 1


if __name__ == "__main__":
    sys.exit(main())
