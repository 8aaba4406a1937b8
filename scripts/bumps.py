#!/usr/bin/env python3
"""Bump feed points of the top's M9 straps, as the [power] sources of its sign-off configuration."""

import argparse
import re
import sys
from pathlib import Path

# Bump pattern
# The bumps stand in columns over the M9 strap pairs and in rows 25 um apart,
# and the rails alternate along both, so each rail has a bump every 50 um of
# a column and about 50 um away in the next one. A bump of 16 um feeds its
# strap at three points along the part that it covers, since a single point
# on the thin M9 overstates the drop.
ROW_PITCH = 25.0
PAD = 16.0
FEEDS = (-6.0, 0.0, 6.0)
LAYER = "M9"
RAILS = ("VDD", "VSS")


class Refusal(Exception):
    pass


def straps(path):
    """Vertical straps on the layer for each supply net: (x, y low, y high) in um."""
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
        if len(points) != 2 or "*" in points[0]:
            raise Refusal(f"{path}: {net} {LAYER} wire not understood: {line.strip()}")
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 != x1:
            raise Refusal(f"{path}: {net} has a {LAYER} wire that is not vertical: {line.strip()}")
        low, high = sorted((int(y0), int(y1)))
        found.setdefault(net, []).append((int(x0) / scale, low / scale, high / scale))
    for rail in RAILS:
        if not found.get(rail):
            raise Refusal(f"{path}: {rail} has no {LAYER} strap")
    outline = [int(value) / scale for value in die.groups()]
    return {rail: sorted(found[rail]) for rail in RAILS}, outline


def bumps(found):
    """Feed points of each rail, and the bump count."""
    pairs = list(zip(found["VDD"], found["VSS"]))
    if len(found["VDD"]) != len(found["VSS"]):
        raise Refusal(f"{len(found['VDD'])} VDD and {len(found['VSS'])} VSS straps do not pair")
    low = max(strap[1] for strap in found["VDD"] + found["VSS"]) + PAD / 2
    high = min(strap[2] for strap in found["VDD"] + found["VSS"]) - PAD / 2
    if high < low:
        raise Refusal("the straps are shorter than a bump")
    rows = int((high - low) // ROW_PITCH) + 1
    start = low + (high - low - (rows - 1) * ROW_PITCH) / 2
    sources = {rail: [] for rail in RAILS}
    count = 0
    for column, pair in enumerate(pairs):
        if abs(pair[0][0] - pair[1][0]) > ROW_PITCH:
            raise Refusal(f"VDD strap at {pair[0][0]} um and VSS strap at {pair[1][0]} um are no pair")
        for row in range(rows):
            rail = RAILS[(row + column) % 2]
            x = pair[RAILS.index(rail)][0]
            y = start + row * ROW_PITCH
            sources[rail].extend((x, y + offset) for offset in FEEDS)
            count += 1
    return sources, count, len(pairs), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the top's DEF with its power grid")
    parser.add_argument("--out", type=Path, required=True, help="TOML lines to paste into the top's configuration")
    options = parser.parse_args()
    try:
        if not options.def_file.is_file():
            raise Refusal(f"{options.def_file} does not exist")
        found, outline = straps(options.def_file)
        sources, count, columns, rows = bumps(found)
    except (Refusal, OSError, ValueError) as error:
        print(f"bumps: cannot run: {error}", file=sys.stderr)
        return 2

    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    lines = [
        f"# Bump feed points on the M9 straps, written by scripts/bumps.py from {options.def_file}:",
        f"# {count} bumps of {PAD:g} um in {columns} columns over the strap pairs and {rows} rows {ROW_PITCH:g} um apart,",
        f"# VDD and VSS alternating, over a die of {width:g} x {height:g} um.",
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
