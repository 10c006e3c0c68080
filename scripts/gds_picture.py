"""Draw a GDS as a small PNG for the records: Metal1 to Metal5 without
fill, solid, and the supply straps on TopMetal1 and TopMetal2 as outlines,
at a width of about 900 pixels.

Usage: python gds_picture.py GDS PNG [--width 900] [--fill] [--layers Metal2,Metal3]
       [--window X1,Y1,X2,Y2] [--diff OTHER_GDS]
"""

import argparse

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 drawing layers, bottom up, with a colour each
LAYERS = [
    ("Metal1", 8, 0x3050ff), ("Metal2", 10, 0xff40ff), ("Metal3", 30, 0x20c0c0),
    ("Metal4", 50, 0x00a050), ("Metal5", 67, 0xd0a000), ("TopMetal1", 126, 0xff8000),
    ("TopMetal2", 134, 0xc00000),
]
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--fill", action="store_true", help="draw the fill shapes too")
    parser.add_argument("--layers", default=",".join(name for name, _, _ in LAYERS),
                        help="the layers to draw, by name, comma-separated")
    parser.add_argument("--window", help="draw only this box, in um: x1,y1,x2,y2")
    parser.add_argument("--diff", help="draw only what differs from this GDS, inside the window")
    arguments = parser.parse_args()
    if arguments.diff and not arguments.window:
        parser.error("--diff needs --window")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    source = arguments.gds
    if arguments.diff:
        source = arguments.png + ".diff.gds"
        write_difference(arguments.gds, arguments.diff, arguments.window, source)
    index = view.load_layout(source, True)
    view.max_hier()
    view.clear_layers()
    datatypes = [0, 2] + ([FILL_DATATYPE] if arguments.fill else [])
    chosen = arguments.layers.split(",")
    unknown = set(chosen) - {name for name, _, _ in LAYERS}
    if unknown:
        parser.error(f"unknown layers: {', '.join(sorted(unknown))}")
    for name, number, colour in LAYERS:
        if name not in chosen:
            continue
        for datatype in datatypes:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/{datatype}@{index + 1}"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1 if name.startswith("Top") else 0
            node.name = name
            view.insert_layer(view.end_layers(), node)
    box = view.cellview(index).layout().top_cell().dbbox()
    if arguments.window:
        box = db.DBox(*[float(value) for value in arguments.window.split(",")])
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.resize(arguments.width, height)
    view.zoom_box(box)
    view.save_image(arguments.png, arguments.width, height)
    print(f"picture: wrote {arguments.png}, {arguments.width} x {height}")


# Write the shapes that differ between two layouts inside a window, flat,
# layer by layer, as a layout of their own.
def write_difference(first, second, window, out):
    box = db.DBox(*[float(value) for value in window.split(",")])
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    result = db.Layout()
    result.dbu = layouts[0].dbu
    top = result.create_cell("difference")
    clip = db.Region(box.to_itype(layouts[0].dbu))
    changed = 0
    for _, number, _ in LAYERS:
        for datatype in (0, 2, FILL_DATATYPE):
            regions = []
            for layout in layouts:
                layer = layout.find_layer(number, datatype)
                region = db.Region()
                if layer is not None:
                    region = db.Region(layout.top_cell().begin_shapes_rec_touching(layer, box))
                regions.append(region & clip)
            difference = regions[0] ^ regions[1]
            changed += difference.count()
            top.shapes(result.layer(number, datatype)).insert(difference)
    result.write(out)
    print(f"picture: {changed} shapes differ inside the window")


if __name__ == "__main__":
    main()
