#!/usr/bin/env python3
"""What a metal-only ECO changed between two DEFs of one design: cells, nets and mask layers."""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


# Supply nets list every cell's supply pins, so a renamed cell changes them.
SUPPLIES = {"VDD", "VSS"}


class Refusal(Exception):
    pass


def sections(path):
    """The DEF's COMPONENTS, NETS and SPECIALNETS statements, as raw text each."""
    found = {"COMPONENTS": [], "NETS": [], "SPECIALNETS": []}
    current = None
    statement = []
    with open(path) as text:
        for line in text:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in found:
                    current = word
                continue
            if word == "END":
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name, statements in found.items():
        if not statements and name != "SPECIALNETS":
            raise Refusal(f"{path}: no {name} section")
    return found


def components(statements):
    cells = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise Refusal(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def net_shapes(statement):
    """A net's name, pins and its wiring as a set of (layer, shape) items."""
    body = statement.lstrip("- ").rstrip(" ;")
    name = body.split(None, 1)[0]
    head, _, wiring = body.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))
    shapes = set()
    if wiring:
        wiring = "+ ROUTED" + wiring
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", wiring):
            segment = re.sub(r"\+ (SHAPE|USE|WEIGHT|SOURCE|STYLE)\s+\S+", "", segment).strip()
            if not segment:
                continue
            tokens = segment.split()
            layer = tokens[0]
            rest = " ".join(tokens[1:])
            points = []
            last = [None, None]
            for x, y, ext in POINT.findall(rest):
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                last = [x, y]
                points.append((x, y, ext))
            via = re.findall(r"\)\s+([A-Za-z]\w*)", rest)
            rect = re.search(r"RECT\s+\(([^)]*)\)\s+\(([^)]*)\)", rest)
            # A wire on the layer, a via from it, or a patch on it
            kinds = []
            if len(points) > 1:
                kinds.append(layer)
            if rect:
                kinds.append(layer)
            kinds += [layer for name in via if name != "RECT" for layer in via_layers(name)]
            shapes.add((tuple(kinds), layer, tuple(points), tuple(via), rect.group(0) if rect else ""))
    return name, pins, shapes


def via_layers(via):
    """The masks of the kit's via between Mn and Mn+1: its cut Vn and its metal on both; other vias keep their name."""
    match = re.fullmatch(r"VIA(\d)(\d)", via)
    if match and int(match.group(2)) == int(match.group(1)) + 1:
        low = int(match.group(1))
        return [f"M{low}", f"V{low}", f"M{low + 1}"]
    return [via]


def nets(statements):
    found = {}
    for statement in statements:
        name, pins, shapes = net_shapes(statement)
        found[name] = (pins, shapes)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("-o", "--output", help="report file; standard output if left out")
    parser.add_argument("--check", action="store_true",
                        help="fail on a cell added, removed, renamed, resized or moved, or on the limits below")
    parser.add_argument("--max-nets", type=int, help="most signal nets whose wiring or pins may change")
    parser.add_argument("--layers", help="comma-separated layers and vias whose wiring may change")
    args = parser.parse_args()
    try:
        old = sections(args.before)
        new = sections(args.after)
    except (OSError, Refusal) as error:
        print(f"eco changes: cannot compare: {error}", file=sys.stderr)
        return 2

    lines = []
    old_cells, new_cells = components(old["COMPONENTS"]), components(new["COMPONENTS"])
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    # A cell of a new name with the master and place of a removed one is
    # that cell renamed.
    renamed = []
    gone_by_place = {old_cells[name]: name for name in removed}
    for name in list(added):
        gone = gone_by_place.pop(new_cells[name], None)
        if gone is not None:
            renamed.append((gone, name))
            removed.remove(gone)
            added.remove(name)
    resized = sorted(n for n in set(old_cells) & set(new_cells) if old_cells[n][0] != new_cells[n][0])
    moved = sorted(n for n in set(old_cells) & set(new_cells) if old_cells[n][1] != new_cells[n][1])
    lines.append(f"cells: {len(new_cells)} after, {len(old_cells)} before; added {len(added)}, removed {len(removed)}, "
                 f"renamed {len(renamed)}, resized {len(resized)}, moved {len(moved)}")
    lines += [f"  renamed {a} -> {b} ({new_cells[b][0]})" for a, b in renamed]
    lines += [f"  added {name}" for name in added] + [f"  removed {name}" for name in removed]
    lines += [f"  resized {name}" for name in resized] + [f"  moved {name}" for name in moved]

    layers = defaultdict(set)
    old_nets, new_nets = nets(old["NETS"]), nets(new["NETS"])
    changed = []
    for name in sorted(set(old_nets) | set(new_nets)):
        before = old_nets.get(name, (frozenset(), set()))
        after = new_nets.get(name, (frozenset(), set()))
        if before == after:
            continue
        difference = before[1] ^ after[1]
        used = sorted({kind for shape in difference for kind in shape[0]})
        gained = sorted({kind for shape in after[1] - before[1] for kind in shape[0]})
        lost = sorted({kind for shape in before[1] - after[1] for kind in shape[0]})
        state = "new" if name not in old_nets else "gone" if name not in new_nets else "changed"
        pins = "pins changed" if before[0] != after[0] else "same pins"
        changed.append(f"  {name}: {state}, {pins}, {len(before[1])} to {len(after[1])} wire items, layers {' '.join(used) or '-'} "
                       f"(gained {' '.join(gained) or '-'}; lost {' '.join(lost) or '-'})")
        for layer in used:
            layers[layer].add(name)
    lines.append(f"nets: {len(changed)} changed")
    lines += changed
    old_special, new_special = nets(old["SPECIALNETS"]), nets(new["SPECIALNETS"])
    special = sorted(n for n in set(old_special) | set(new_special) if old_special.get(n) != new_special.get(n))
    lines.append(f"special nets: {len(special)} changed" + (f" ({' '.join(special)})" if special else ""))
    lines.append("layers and vias with changed wiring:")
    lines += [f"  {layer}: {len(names)} nets" for layer, names in sorted(layers.items())]
    faults = []
    if args.check:
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            if names:
                faults.append(f"{len(names)} cells {kind}: {' '.join(names[:5])}")
        # A metal-only change keeps every instance name of the base.
        if renamed:
            faults.append(f"{len(renamed)} cells renamed: {' '.join(f'{a} -> {b}' for a, b in renamed[:5])}")
        signal = [line.split(":")[0].strip() for line in changed if line.split(":")[0].strip() not in SUPPLIES]
        if args.max_nets is not None and len(signal) > args.max_nets:
            faults.append(f"{len(signal)} signal nets changed, more than {args.max_nets}")
        if args.layers is not None:
            allowed = set(args.layers.split(","))
            for layer, names in sorted(layers.items()):
                if layer not in allowed:
                    faults.append(f"wiring changed on {layer}, which must stay: {' '.join(sorted(names)[:5])}")
        if special:
            faults.append(f"special nets changed: {' '.join(special)}")
        lines += [f"ECO CHANGES FAIL: {fault}" for fault in faults] or ["ECO CHANGES PASS"]
    report = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as out:
            out.write(report)
    print(report, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
