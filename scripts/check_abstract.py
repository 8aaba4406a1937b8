#!/usr/bin/env python3
"""Check a block's LEF abstract against its GDS."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# The GDS labels a pin with a text on the layer's label datatype, and keeps
# the net of every routed shape in property 1.
NET_PROPERTY = 1
EDGE_TOLERANCE_UM = 0.001


class Refusal(Exception):
    pass


# LEF abstract

def read_lef(path, macro):
    """Size, pins {name: [(layer, DBox)]} and obstructions {layer: [DBox]} of one macro."""
    if not path.is_file():
        raise Refusal(f"{path}: no such file")
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    inside = False
    section = None
    name = None
    layer = None
    ignored = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|FOREIGN|CLASS|SYMMETRY|SITE|DIRECTION|USE|SHAPE|"
                         r"ANTENNA\w*|PROPERTY|NAMESCASESENSITIVE)\b")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        where = f"{path}:{number}"
        words = text.rstrip(";").split()
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = True
            continue
        if words[0] == "END":
            if len(words) > 1 and words[1] == macro:
                break
            if section == "port":
                section = "pin"
            elif section in {"pin", "obs"}:
                section = None
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            section, name = "pin", words[1]
            pins.setdefault(name, [])
        elif words[0] == "PORT" and section == "pin":
            section = "port"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER" and section in {"port", "obs"}:
            layer = words[1]
        elif words[0] == "RECT" and section in {"port", "obs"}:
            if len(words) != 5:
                raise Refusal(f"{where}: RECT not understood: {text}")
            x0, y0, x1, y1 = (float(value) for value in words[1:])
            box = db.DBox(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
            if section == "port":
                pins[name].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif ignored.match(text):
            continue
        else:
            raise Refusal(f"{where}: line not understood: {text}")
    if not inside:
        raise Refusal(f"{path}: no MACRO {macro}")
    if size is None:
        raise Refusal(f"{path}: MACRO {macro} has no SIZE")
    empty = [name for name, shapes in pins.items() if not shapes]
    if empty:
        raise Refusal(f"{path}: pins without shapes: {' '.join(empty[:5])}")
    return size, pins, obstructions


# layer names of the kit

def layer_map(tech_file):
    """{name: (layer, datatype)} from the technology's LEF/DEF layer map, for metals, their labels and outline."""
    if not tech_file.is_file():
        raise Refusal(f"{tech_file}: no such file")
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", tech_file.read_text(), flags=re.S)
    if not found:
        raise Refusal(f"{tech_file}: no LEF/DEF layer map")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1)):
        names[name] = (int(layer), int(datatype))
    metals = sorted((name for name in names if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    if not metals or "DIEAREA" not in names:
        raise Refusal(f"{tech_file}: no metal layers or no DIEAREA in its layer map")
    return names, metals


# checks

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--macro", default="stsr_top")
    parser.add_argument("--tech", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "KLayout" / "asap7.lyt")
    args = parser.parse_args()

    failures = []
    try:
        size, pins, obstructions = read_lef(args.lef, args.macro)
        names, metals = layer_map(args.tech)
        if not args.gds.is_file():
            raise Refusal(f"{args.gds}: no such file")
        layout = db.Layout()
        layout.read(str(args.gds))
        top = layout.cell(args.macro)
        if top is None:
            raise Refusal(f"{args.gds}: no cell {args.macro}")
    except Refusal as refusal:
        print(f"abstract: cannot run: {refusal}")
        print("ABSTRACT FAIL")
        return 2

    def index(name):
        layer, datatype = names[name]
        return layout.find_layer(layer, datatype)

    # size
    outline = index("DIEAREA")
    boxes = [shape.dbbox() for shape in top.shapes(outline).each()] if outline is not None else []
    expected = db.DBox(0, 0, *size)
    if len(boxes) != 1:
        failures.append(f"the GDS has {len(boxes)} outlines of {args.macro}, not one")
    elif not boxes[0].to_itype(0.001) == expected.to_itype(0.001):
        failures.append(f"LEF size {size[0]} x {size[1]} um, GDS outline {boxes[0]}")
    if not top.dbbox().inside(expected.enlarged(EDGE_TOLERANCE_UM, EDGE_TOLERANCE_UM)):
        failures.append(f"the GDS reaches {top.dbbox()}, beyond the LEF size")
    print(f"abstract: LEF size {size[0]} x {size[1]} um, GDS outline {boxes[0] if boxes else 'missing'}")

    # pins
    # Each LEF pin shape must lie on metal of its layer that carries only its
    # own net, and one of its shapes must hold the GDS label of that name.
    unknown = sorted({layer for shapes in pins.values() for layer, _ in shapes} - set(metals))
    if unknown:
        failures.append(f"pins on layers without metal in the layer map: {' '.join(unknown)}")
    bad_pins = []
    for name, shapes in sorted(pins.items()):
        labelled = False
        for layer, box in shapes:
            if layer not in metals:
                continue
            metal = index(layer)
            label = index(f"{layer}.LABEL") if f"{layer}.LABEL" in names else None
            covered = db.Region()
            nets = set()
            if metal is not None:
                shapes_under = top.begin_shapes_rec_overlapping(metal, box)
                while not shapes_under.at_end():
                    shape = shapes_under.shape()
                    covered.insert(shape.polygon.transformed(shapes_under.trans()))
                    nets.add(shape.property(NET_PROPERTY))
                    shapes_under.next()
            # Vias come as cells of their own, whose shapes carry no net.
            nets.discard(None)
            bare = db.Region(box.to_itype(layout.dbu)) - covered
            if not bare.is_empty():
                bad_pins.append((name, f"{name} {layer} {box} is not all over metal"))
            elif nets != {name}:
                bad_pins.append((name, f"{name} {layer} {box} lies on metal of {' '.join(sorted(str(net) for net in nets))}"))
            if label is not None:
                for text in top.shapes(label).each_touching(box):
                    if text.is_text() and text.text_string == name:
                        labelled = True
        if not labelled:
            bad_pins.append((name, f"{name} holds no GDS label of its name"))

    # The other way round, every pin label of the GDS must name a LEF pin.
    labels = set()
    for layer in metals:
        label = index(f"{layer}.LABEL") if f"{layer}.LABEL" in names else None
        if label is not None:
            labels.update(shape.text_string for shape in top.shapes(label).each() if shape.is_text())
    missing = sorted(labels - set(pins))
    if missing:
        failures.append(f"{len(missing)} GDS pin labels have no LEF pin: {' '.join(missing[:5])}")
    if bad_pins:
        failures.append(f"{len({name for name, _ in bad_pins})} of {len(pins)} LEF pins disagree with the GDS")
        failures.extend(f"  {line}" for _, line in bad_pins[:40])
    print(f"abstract: {len(pins)} LEF pins, {len(labels)} GDS pin labels")

    # obstructions
    # The metal of every layer, in every cell, must lie under the layer's
    # obstructions or its pins, so that nothing routed above the block can
    # touch it. A layer inside one obstruction needs no flattening.
    for layer in metals:
        metal = index(layer)
        if metal is None:
            print(f"abstract: {layer} has no shapes in the GDS")
            continue
        extent = top.dbbox_per_layer(metal)
        if extent.empty():
            print(f"abstract: {layer} has no shapes in the GDS")
            continue
        cover = obstructions.get(layer, []) + [box for shapes in pins.values() for pin_layer, box in shapes if pin_layer == layer]
        if any(extent.inside(box) for box in cover):
            print(f"abstract: {layer} metal within {extent} lies inside one obstruction")
            continue
        store = db.DeepShapeStore()
        region = db.Region(top.begin_shapes_rec(metal), store)
        blocked = db.Region()
        for box in cover:
            blocked.insert(box.to_itype(layout.dbu))
        outside = (region - blocked).merged()
        if outside.is_empty():
            print(f"abstract: {layer} metal lies under {len(cover)} obstruction and pin shapes")
        else:
            failures.append(f"{layer}: metal outside the obstructions, {outside.count()} pieces, first {outside.bbox().to_dtype(layout.dbu)}")

    for failure in failures:
        print(f"abstract: {failure}")
    print(f"ABSTRACT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
