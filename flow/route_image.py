#!/usr/bin/env python3
"""Draws a routed GDS as a PNG: SRAM outlines and signal routing on Metal2 to Metal5. Only the top
cell's own shapes are drawn, so cell and macro interiors stay out, and shapes wider than 1 um,
which are the supply straps, are left out too."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, datatype, fill colour, frame colour and stipple (0 solid, 1 hollow).
STYLE = [
    ("macro", None, 0xc8d6e5, 0x2c4f70, 0),
    ("Metal2", (10, 0), 0x3d7cc9, 0x3d7cc9, 0),
    ("Metal3", (30, 0), 0x2e9e5b, 0x2e9e5b, 0),
    ("Metal4", (50, 0), 0xd08a2c, 0xd08a2c, 0),
    ("Metal5", (67, 0), 0xb5452a, 0xb5452a, 0),
    ("outline", None, 0xffffff, 0x000000, 1),
]

STRAP_HALF_WIDTH = 500  # database units of 1 nm


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()
    if top is None:
        sys.exit(f"{args.gds}: no top cell")

    picture = db.Layout()
    picture.dbu = source.dbu
    drawing = picture.create_cell("routed")
    layers = {}
    for number, (name, gds, *_) in enumerate(STYLE):
        layers[name] = picture.layer(db.LayerInfo(number + 1, 0))
        if gds is None:
            continue
        index = source.find_layer(db.LayerInfo(*gds))
        if index is None:
            sys.exit(f"{args.gds}: no {name} layer")
        shapes = db.Region(top.shapes(index))
        straps = shapes.sized(-STRAP_HALF_WIDTH).sized(STRAP_HALF_WIDTH)
        drawing.shapes(layers[name]).insert(shapes - straps)

    macros = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_"):
            drawing.shapes(layers["macro"]).insert(instance.bbox())
            macros += 1
    if macros == 0:
        sys.exit(f"{args.gds}: no SRAM instance")
    drawing.shapes(layers["outline"]).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, gds, fill, frame, stipple) in enumerate(STYLE):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@{cellview + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = stipple
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = drawing.bbox()
    height = int(args.width * box.height() / max(box.width(), 1))
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
