#!/usr/bin/env python3
"""Compare the port arcs of a timing model with flat timing of the same corner."""

import argparse
import re
import sys
from pathlib import Path

ARCS = {
    "setup": "setup",
    "hold": "hold",
    "bound": "share of a path delay bound, flat timing only",
    "out_max": "clock to output, late",
    "out_min": "clock to output, early",
    "comb_max": "through, late",
    "comb_min": "through, early",
    "period": "minimum period",
    "pulse_high": "minimum high pulse",
    "pulse_low": "minimum low pulse",
    "latency_max_rise": "insertion delay, latest rise",
    "latency_max_fall": "insertion delay, latest fall",
    "latency_min_rise": "insertion delay, earliest rise",
    "latency_min_fall": "insertion delay, earliest fall",
}

# Where a larger model figure is the safe side: more setup, hold, period or
# pulse width asked of the chip, or a late arc made later. For the other
# arcs an earlier figure is the safe side.
LATER = {"setup", "hold", "bound", "out_max", "comb_max", "period", "pulse_high", "pulse_low",
         "latency_max_rise", "latency_max_fall"}


class Refusal(Exception):
    pass


def read_figures(path):
    """{(port, clock or port, arc): ps} and the ports without an arc, from a file of scripts/port_timing.tcl."""
    if not path.is_file():
        raise Refusal(f"{path}: no such file")
    figures = {}
    bare = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) == 4 and words[1:] == ["-", "none", "-"]:
            bare.add(words[0])
            continue
        if len(words) != 4 or words[2] not in ARCS or not re.fullmatch(r"-?\d+(\.\d+)?", words[3]):
            raise Refusal(f"{path}:{number}: line not understood: {line}")
        figures[tuple(words[:3])] = float(words[3])
    if not figures:
        raise Refusal(f"{path}: no arcs")
    return figures, bare


def group_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest optimistic difference passed (ps)")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        model, model_bare = read_figures(args.model)
        flat, flat_bare = read_figures(args.flat)
    except Refusal as refusal:
        print(f"model timing {args.corner}: cannot run: {refusal}")
        print(f"MODEL TIMING {args.corner} FAIL")
        return 2

    # every arc
    rows = []
    for key in sorted(set(model) | set(flat), key=lambda key: (group_of(key[0]), key)):
        got, want = model.get(key), flat.get(key)
        difference = None if got is None or want is None else got - want
        rows.append((key, got, want, difference))
    text = lambda value: "-" if value is None else f"{value:.1f}"
    lines = [f"# port arcs of the {args.corner} model against flat timing (ps), difference model - flat",
             f"# {'port':<14} {'against':<10} {'arc':<16} {'model':>8} {'flat':>8} {'diff':>7}"]
    for (port, against, arc), got, want, difference in rows:
        lines.append(f"{port:<16} {against:<10} {arc:<16} {text(got):>8} {text(want):>8} {text(difference):>7}")
    for port in sorted(model_bare | flat_bare, key=lambda port: (group_of(port), port)):
        lines.append(f"{port:<16} {'-':<10} {'none':<16} {'-' if port in model_bare else 'arcs':>8} "
                     f"{'-' if port in flat_bare else 'arcs':>8} {'-':>7}")
    args.out.write_text("\n".join(lines) + "\n")

    # worst of each bus and arc
    worst = {}
    for (port, against, arc), got, want, difference in rows:
        group = (group_of(port), against if against.startswith(("clk", "clk_reg")) else group_of(against), arc)
        size = float("inf") if difference is None else abs(difference)
        if group not in worst or size > worst[group][0]:
            worst[group] = (size, port, got, want, difference)
    print(f"model timing {args.corner}: {len(rows)} arcs, worst of each port group (model, flat, difference in ps):")
    for (group, against, arc), (_, port, got, want, difference) in sorted(worst.items()):
        print(f"  {group:<14} {against:<10} {arc:<16} {port:<14} {text(got):>8} {text(want):>8} {text(difference):>7}")

    # A model is pessimistic where it asks more of the setup or hold of an
    # input, or makes a late arc later or an early arc earlier. That costs
    # the chip margin but hides nothing, so only an optimistic arc past the
    # tolerance fails, and a pessimistic one past it is listed. Below the
    # tolerance every difference is listed in the output file only.
    failures = 0
    for (port, against, arc), got, want, difference in rows:
        # A model has no arc for the share of a bound that ignores clock
        # latency, so that figure of flat timing is printed for the chip.
        if arc == "bound":
            if got is not None or want is None:
                failures += 1
                print(f"model timing {args.corner}: {port} {against} bound is given by the model, which can't hold it")
            else:
                print(f"model timing {args.corner}: {port} {against} bound is {text(want)} ps in flat timing, not in the model (listed)")
            continue
        if difference is None:
            side = "only in the model" if want is None else "only in flat timing"
        elif abs(difference) <= args.tolerance:
            continue
        else:
            side = "pessimistic" if (difference > 0) == (arc in LATER) else "optimistic"
        failed = side != "pessimistic"
        failures += failed
        print(f"model timing {args.corner}: {port} {against} {arc} differs by {text(difference)} ps, {side}"
              + ("" if failed else " (listed)"))

    # A port without an arc is not compared, and both views must agree that
    # it has none. Where the other view has arcs for it, they were refused
    # above as arcs of one view only.
    for port in sorted(model_bare | flat_bare, key=lambda port: (group_of(port), port)):
        view = "the model" if port in model_bare else "flat timing"
        if port in model_bare and port in flat_bare:
            print(f"model timing {args.corner}: {port} has no arc in the model or in flat timing (not compared)")
        elif not any(key[0] == port for key in (flat if port in model_bare else model)):
            failures += 1
            print(f"model timing {args.corner}: {port} has no arc in {view} and is missing from the other view")
    if failures:
        print(f"model timing {args.corner}: {failures} arcs or ports are missing or optimistic by more than {args.tolerance} ps")
    print(f"MODEL TIMING {args.corner} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
