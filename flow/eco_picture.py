"""Picture of an ECO's region: cells in grey, the spare cells that it took and the wiring of the nets that it changed in colour."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

WIRE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
OLD_WIRE = 0x404040
NEW_WIRE = [0x40A0FF, 0x40FF80, 0xFFD040, 0xFF5050, 0xD070FF, 0x60FFFF]
TAKEN = 0xFF8000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="report of scripts/eco_changes.py")
    parser.add_argument("--patch-report", required=True, help="the patch stage's report, which names the spares taken")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=6.0, help="microns around the changed cells")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # what changed
    nets = set()
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if line.startswith("  ") and len(words) > 1 and words[1] in ("new,", "changed,") and words[0] not in ("VDD:", "VSS:"):
                nets.add(words[0].rstrip(":"))
    taken = set()
    with open(args.patch_report) as report:
        for line in report:
            words = line.split()
            if line.startswith("spare "):
                taken.add(words[1])
    if not nets or not taken:
        raise SystemExit(f"eco picture: no changed nets ({len(nets)}) or spares ({len(taken)}) found")

    # layout with net and instance names as properties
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
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Routing shapes have datatype 0; supply wires went to 7.
    def find(name, datatype=0):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name == name and info.datatype == datatype:
                return index
        return None

    # region of the change: the cells taken, with a margin
    outline = find("OUTLINE")
    box = db.Box()
    found = set()
    marks = layout.layer(db.LayerInfo(1000, 0))
    for instance in top.each_inst():
        name = instance.property("inst")
        if name in taken:
            found.add(name)
            cell_box = instance.bbox()
            top.shapes(marks).insert(cell_box)
            box += cell_box
    if found != taken:
        raise SystemExit(f"eco picture: cells not in the layout: {sorted(taken - found)}")
    margin = round(args.margin * 1000 / layout.dbu / 1000)
    box = box.enlarged(margin, margin)

    # changed wiring, copied to layers of its own
    highlighted = {}
    for index, name in enumerate(WIRE_LAYERS):
        source = find(name)
        if source is None:
            continue
        target = layout.layer(db.LayerInfo(1001 + index, 0))
        highlighted[name] = (source, target)
        shapes = top.begin_shapes_rec_touching(source, box)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.property("net") in nets:
                top.shapes(target).insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()

    # picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    drawn = [(outline, 0x202020, 0x505050)]
    drawn += [(source, OLD_WIRE, OLD_WIRE) for source, _ in highlighted.values()]
    drawn += [(marks, TAKEN, TAKEN)]
    drawn += [(target, NEW_WIRE[WIRE_LAYERS.index(name)], NEW_WIRE[WIRE_LAYERS.index(name)])
              for name, (_, target) in highlighted.items()]
    for layer, fill, frame in drawn:
        if layer is None:
            continue
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    window = db.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
    height = round(args.width * window.height() / window.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, window, False)
    print(f"wrote {args.out}: {args.width} x {height}, window {window}, {len(taken)} spares, {len(nets)} nets")


if __name__ == "__main__":
    main()
