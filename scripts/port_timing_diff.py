#!/usr/bin/env python3
"""Port arcs of two layouts at one corner, from flat timing: what moved, and by how much."""

import argparse
import sys
from pathlib import Path

from port_timing_compare import ARCS, LATER, Refusal, read_figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--after", type=Path, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--shown", type=float, default=0.05, help="smallest change listed (ps)")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        before, before_bare = read_figures(args.before)
        after, after_bare = read_figures(args.after)
    except Refusal as error:
        print(f"port timing diff {args.corner}: cannot run: {error}", file=sys.stderr)
        return 2
    if set(before) != set(after) or before_bare != after_bare:
        missing = sorted(set(before) ^ set(after)) + sorted(before_bare ^ after_bare)
        print(f"port timing diff {args.corner}: the two layouts have different arcs: {missing[:5]}", file=sys.stderr)
        return 1

    # A later figure of a setup, hold or late arc asks more of the chip.
    moved = []
    for key in sorted(before):
        change = after[key] - before[key]
        if abs(change) >= args.shown:
            side = "asks more" if (change > 0) == (key[2] in LATER) else "asks less"
            moved.append((abs(change), key, before[key], after[key], change, side))
    moved.sort(key=lambda item: (-item[0], item[1]))
    lines = [f"port timing diff {args.corner}: {len(before)} arcs, {sum(1 for key in before if after[key] != before[key])} "
             f"changed, {len(moved)} by {args.shown} ps or more (before, after, change in ps)"]
    for _, (port, other, arc), old, new, change, side in moved:
        lines.append(f"  {port:14s} {other:10s} {arc:16s} {old:9.2f} {new:9.2f} {change:+7.2f}  {side}, {ARCS[arc]}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
