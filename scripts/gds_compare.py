"""Compare two GDS files of one block layer by layer, flattened from the top cell."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    if path is None:
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        # names read "19 / 0 M1 drawing"
        words = name.replace("/", " ").split()
        names[(int(layer), int(datatype))] = " ".join(words[2:]) or name
    return names


def read_top(path):
    if not path.is_file():
        raise SystemExit(f"gds compare: cannot run: {path}: no such file")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds compare: cannot run: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--layers", type=Path, help="layer properties file that names the layers")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    old, old_top = read_top(args.old)
    new, new_top = read_top(args.new)
    if old.dbu != new.dbu:
        raise SystemExit(f"gds compare: cannot run: database units differ ({old.dbu} and {new.dbu} um)")

    def index_of(layout):
        return {(info.layer, info.datatype): index
                for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    old_layers, new_layers = index_of(old), index_of(new)
    square = old.dbu * old.dbu

    # shapes and labels of each layer
    store = db.DeepShapeStore()
    rows = []
    for key in sorted(set(old_layers) | set(new_layers)):
        regions, labels = [], []
        for layout, top, layers in ((old, old_top, old_layers), (new, new_top, new_layers)):
            if key in layers:
                shapes = layout.begin_shapes(top, layers[key])
                regions.append(db.Region(shapes, store))
                labels.append({(text.string, text.x, text.y)
                               for text in db.Texts(layout.begin_shapes(top, layers[key])).each()})
            else:
                regions.append(db.Region())
                labels.append(set())
        difference = regions[0] ^ regions[1]
        area = difference.area() * square
        changed_labels = len(labels[0] ^ labels[1])
        rows.append((key, names.get(key, ""), regions[0].count(), regions[1].count(), area,
                     len(labels[0]), len(labels[1]), changed_labels))
        print(f"gds compare: {key[0]}/{key[1]} {names.get(key, '')}: "
              f"{'equal' if area == 0 and changed_labels == 0 else 'differs'}", flush=True)

    lines = [f"# {args.old} against {args.new}, flattened from {old_top.name} and {new_top.name}",
             f"# {'layer':<8} {'name':<18} {'old shapes':>12} {'new shapes':>12} {'xor (um2)':>12} "
             f"{'old labels':>10} {'new labels':>10} {'labels moved':>12}  result"]
    for key, name, old_count, new_count, area, old_labels, new_labels, changed_labels in rows:
        result = "equal" if area == 0 and changed_labels == 0 else "differs"
        lines.append(f"{key[0]:>4}/{key[1]:<3} {name:<20} {old_count:>12} {new_count:>12} {area:>12.3f} "
                     f"{old_labels:>10} {new_labels:>10} {changed_labels:>12}  {result}")
    args.out.write_text("\n".join(lines) + "\n")
    equal = sum(1 for row in rows if row[4] == 0 and row[7] == 0)
    print(f"gds compare: {len(rows)} layers, {equal} equal, {len(rows) - equal} differ, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
