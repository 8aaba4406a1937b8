"""Draw a small picture of a routed DEF: cells in grey, signal wires by layer, no supply grid."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# signal layers and their colours
COLOURS = [
    ("M2", 0x2060A0),
    ("M3", 0x20A060),
    ("M4", 0xC0A020),
    ("M5", 0xC03030),
    ("M6", 0xA040C0),
    ("M7", 0x40C0C0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=500)
    args = parser.parse_args()

    # layout from LEF and DEF
    # Supply wires go to datatype 7, which is not drawn. Cells are drawn by
    # their outlines alone.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.special_routing_datatype = 7
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_via_geometry = False
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    layout = view.active_cellview().layout()

    # layers
    sources = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        sources[(info.name, info.datatype)] = f"{info.layer}/{info.datatype}@1"
    view.clear_layers()
    drawn = [("OUTLINE", 0, 0x303030, 0x707070)] + [(name, 0, colour, colour) for name, colour in COLOURS]
    for name, datatype, fill, frame in drawn:
        if (name, datatype) in sources:
            node = lay.LayerPropertiesNode()
            node.source = sources[(name, datatype)]
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)

    # image
    # One sample a pixel and no smoothing keep the colours few and the file
    # small.
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#000000")
    box = layout.top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, db.DBox(), False)
    print(f"wrote {args.out}: {args.width} x {height}")


if __name__ == "__main__":
    main()
