"""Stream a routed DEF to GDS, with the layouts of its cells and blocks merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def merge(layout, source, cell, pending, merged):
    """The cell of that name in the layout, filled from the source if it is still empty."""
    if cell.name in merged:
        return merged[cell.name]
    target = layout.cell(cell.name)
    if target is None:
        target = layout.create_cell(cell.name)
    elif cell.name in pending:
        pending.discard(cell.name)
    else:
        if target.dbbox() != cell.dbbox():
            sys.exit(f"gds: two layouts of {cell.name} differ in size")
        merged[cell.name] = target
        return target
    merged[cell.name] = target
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
    for instance in cell.each_inst():
        child = merge(layout, source, source.cell(instance.cell_index), pending, merged)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--tech", default=os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    # design from the DEF
    # The LEF files are named in full, since the technology file counts its
    # own from the DEF's folder. Macros come in as empty cells that the GDS
    # files fill.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    # Placement regions steer the placer and are no mask shapes.
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"{top.name}: {layout.cells()} cells from {args.def_file}")

    # pin metal
    # The reader draws a pin only on the pin datatype. A pin without a wire,
    # such as an unread input, would then have no metal for the chip's router
    # to reach, so every pin shape is drawn on its metal layer too.
    targets = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        found = re.match(r"^(\w+)(\.PIN)? : (\d+)/(\d+)$", line.strip())
        if found:
            targets.setdefault(found.group(1), {})["pin" if found.group(2) else "metal"] = (int(found.group(3)), int(found.group(4)))
    for layer, target in targets.items():
        if "pin" not in target or "metal" not in target:
            continue
        pins = layout.find_layer(*target["pin"])
        if pins is None:
            continue
        metal = layout.layer(*target["metal"])
        for shape in top.shapes(pins).each():
            if not shape.is_text():
                top.shapes(metal).insert(shape)

    # cell layouts
    # Cells are matched by name down the hierarchy, so a block's own copy of
    # the standard cells fills or reuses the same cells as the platform's.
    pending = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()}
    placeholders = set(pending)
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a database unit of {source.dbu}, not {layout.dbu}")
        taken = [cell for cell in source.each_cell() if cell.name in pending]
        merged = {}
        for cell in taken:
            merge(layout, source, cell, pending, merged)
        print(f"{path}: {len(taken)} cells taken")

    # leftover placeholders
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name in placeholders)
    missing = [name for name in empty if not allowed.match(name)]
    for name in empty:
        print(f"{name}: no layout{'' if name in missing else ' (allowed)'}")
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout")

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    # No dates in the library and structure headers, so that a rebuild gives
    # the same bytes and the hand-off copy can be compared with it.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}: {layout.cells()} cells")


if __name__ == "__main__":
    main()
