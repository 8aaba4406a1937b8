#!/usr/bin/env python3
"""Bump feed points of the top's M9 straps, as the [power] sources of its sign-off configuration."""

import argparse
import re
import sys
from pathlib import Path

# Bump pattern
# The chip places 99 bumps of 16 um over the block, in 11 columns 43.2 um
# apart and 9 rows 25 um apart, centred on the die, with VDD and VSS
# alternating along both. Each rail therefore has a bump every 50 um of a
# column and about 50 um away in the next one. A bump feeds every strap of
# its rail that lies wholly under it, at three points along the part that it
# covers, since a single point on the thin M9 overstates the drop.
COLUMNS = 11
COLUMN_PITCH = 43.2
ROWS = 9
ROW_PITCH = 25.0
PAD = 16.0
FEEDS = (-6.0, 0.0, 6.0)
LAYER = "M9"
RAILS = ("VDD", "VSS")


class Refusal(Exception):
    pass


def straps(path):
    """Vertical straps on the layer for each supply net: (x, y low, y high, width) in um."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, flags=re.M | re.S)
    if not units or not die or not section:
        raise Refusal(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    found = {}
    net = None
    for line in section.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            net = words[1]
            continue
        if net not in RAILS or LAYER not in words:
            continue
        at = words.index(LAYER)
        if at == 0 or words[at - 1] not in {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"}:
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
        if len(points) != 2 or "*" in points[0] or not words[at + 1].isdigit():
            raise Refusal(f"{path}: {net} {LAYER} wire not understood: {line.strip()}")
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 != x1:
            raise Refusal(f"{path}: {net} has a {LAYER} wire that is not vertical: {line.strip()}")
        low, high = sorted((int(y0), int(y1)))
        width = int(words[at + 1])
        found.setdefault(net, []).append((int(x0) / scale, low / scale, high / scale, width / scale))
    for rail in RAILS:
        if not found.get(rail):
            raise Refusal(f"{path}: {rail} has no {LAYER} strap")
    outline = [int(value) / scale for value in die.groups()]
    return {rail: sorted(found[rail]) for rail in RAILS}, outline


def bumps(found, outline):
    """Feed points of each rail, and the bump count."""
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    span_x = (COLUMNS - 1) * COLUMN_PITCH + PAD
    span_y = (ROWS - 1) * ROW_PITCH + PAD
    if span_x > width or span_y > height:
        raise Refusal(f"the bump pattern ({span_x:g} x {span_y:g} um) does not fit the die ({width:g} x {height:g} um)")
    first_x = outline[0] + (width - (COLUMNS - 1) * COLUMN_PITCH) / 2
    first_y = outline[1] + (height - (ROWS - 1) * ROW_PITCH) / 2
    sources = {rail: [] for rail in RAILS}
    for column in range(COLUMNS):
        x = first_x + column * COLUMN_PITCH
        for row in range(ROWS):
            y = first_y + row * ROW_PITCH
            rail = RAILS[(row + column) % 2]
            under = [strap for strap in found[rail]
                     if abs(strap[0] - x) + strap[3] / 2 <= PAD / 2
                     and strap[1] <= y - PAD / 2 and strap[2] >= y + PAD / 2]
            if not under:
                raise Refusal(f"the {rail} bump at ({x:.2f}, {y:.2f}) um has no {LAYER} strap of its rail under it")
            for strap in under:
                sources[rail].extend((strap[0], y + offset) for offset in FEEDS)
    return sources, COLUMNS * ROWS, COLUMNS, ROWS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the top's DEF with its power grid")
    parser.add_argument("--out", type=Path, required=True, help="TOML lines to paste into the top's configuration")
    options = parser.parse_args()
    try:
        if not options.def_file.is_file():
            raise Refusal(f"{options.def_file} does not exist")
        found, outline = straps(options.def_file)
        sources, count, columns, rows = bumps(found, outline)
    except (Refusal, OSError, ValueError) as error:
        print(f"bumps: cannot run: {error}", file=sys.stderr)
        return 2

    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    lines = [
        f"# Bump feed points on the M9 straps, written by scripts/bumps.py from {options.def_file}:",
        f"# {count} bumps of {PAD:g} um in {columns} columns {COLUMN_PITCH:g} um apart and {rows} rows {ROW_PITCH:g} um apart,",
        f"# centred on a die of {width:g} x {height:g} um, VDD and VSS alternating, each feeding its rail's straps under it.",
        "[power]",
    ]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[rail])
        lines.append("]")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    print(f"bumps: {count} bumps, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
