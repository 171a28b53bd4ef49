# ============================================================================
# layout_picture.py : PNG of a placed DEF through KLayout
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Picture layers, bottom to top: name, fill, frame, dither pattern
STYLE = [
    ("core", 0xf4f4f4, 0xb0b0b0, 0),
    ("cells", 0x7da7d9, 0x7da7d9, 0),
    ("taps", 0x9a9a9a, 0x9a9a9a, 0),
    ("blockages", 0xf0c040, 0xc09020, 5),
    ("macros", 0x505860, 0x202428, 0),
    ("pins", 0xd02020, 0xd02020, 0),
]


def read_def(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_regular_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def flatten_to_picture(layout, macros):
    # One flat layout of boxes: cells, taps, macros, blockages and pins.
    top = layout.top_cell()
    if top is None:
        sys.exit("layout_picture: no top cell")
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(db.LayerInfo(index + 1, 0, name)) for index, (name, *_) in enumerate(STYLE)}

    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is not None:
        for shape in top.shapes(outline).each():
            cell.shapes(layers["core"]).insert(shape.bbox())

    for inst in top.each_inst():
        name = inst.cell.name
        if name in macros:
            target = "macros"
        elif name.startswith("TAPCELL"):
            target = "taps"
        else:
            target = "cells"
        cell.shapes(layers[target]).insert(inst.bbox())

    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name == "PLACEMENT_BLK":
            target = "blockages"
        elif info.name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
            target = "pins"
        else:
            continue
        for shape in top.shapes(layer_index).each():
            cell.shapes(layers[target]).insert(shape.bbox())
    return picture, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--small", help="second, smaller PNG")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--small-width", type=int, default=640)
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()

    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    layout = read_def(args.def_path, lefs)
    picture, top = flatten_to_picture(layout, set(args.macro))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for name, fill, frame, pattern in STYLE:
        props = lay.LayerProperties()
        props.source_cellview = index
        props.source_layer_index = picture.find_layer(db.LayerInfo(name))
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
    if args.small:
        view.save_image(args.small, args.small_width, int(args.small_width * box.height() / box.width()))


if __name__ == "__main__":
    main()
