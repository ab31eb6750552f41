#!/usr/bin/env python3
"""Draws a placed DEF as a PNG: macros, standard cells, placement blockages and pins."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn layer, fill, frame and stipple (0 solid, 1 hollow).
STYLE = {
    "blockage": (db.LayerInfo(1, 0), 0xd6e4f0, 0xd6e4f0, 0),
    "macro": (db.LayerInfo(2, 0), 0x9fb8d0, 0x2c4f70, 0),
    "cell": (db.LayerInfo(3, 0), 0xb5452a, 0xb5452a, 0),
    "pin": (db.LayerInfo(4, 0), 0x1a7f37, 0x1a7f37, 0),
    "outline": (db.LayerInfo(5, 0), 0xffffff, 0x000000, 1),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"

    masters = set()
    for lef in args.lef:
        with open(lef) as text:
            masters.update(line.split()[1] for line in text if line.startswith("MACRO "))

    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    if top is None:
        sys.exit(f"{args.def_file}: no top cell")

    picture = db.Layout()
    picture.dbu = source.dbu
    drawing = picture.create_cell("placed")
    layers = {name: picture.layer(style[0]) for name, style in STYLE.items()}

    # Vias of the supply grid are instances too, and are left out.
    for instance in top.each_inst():
        if instance.cell.name not in masters:
            continue
        name = "macro" if instance.cell.name.startswith("RM_") else "cell"
        drawing.shapes(layers[name]).insert(instance.bbox())
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name == "PLACEMENT_BLK":
            drawing.shapes(layers["blockage"]).insert(db.Region(top.begin_shapes_rec(index)))
        elif info.name in ("Metal2.PIN", "Metal3.PIN"):
            pins = db.Region(top.shapes(index)).sized(4000)
            drawing.shapes(layers["pin"]).insert(pins)
    drawing.shapes(layers["outline"]).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(picture, False)
    view.clear_layers()
    for name in ("outline", "blockage", "macro", "cell", "pin"):
        info, fill, frame, stipple = STYLE[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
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
