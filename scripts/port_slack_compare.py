#!/usr/bin/env python3
"""Compare port slack and constraints under the hand-off SDC with those under the flow's own SDC."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NUMBER = r"-?\d+\.\d+|none|constant|unconnected"
WORDS = ("none", "constant", "unconnected")
DELAY = re.compile(r"^(set_(?:input|output)_delay) -?\d+(?:\.\d+)? (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
CLOCK = re.compile(r"^(set_\w+_delay -clock \[get_clocks \{[^}]*\}\])(.*)$")


class Refusal(Exception):
    pass


def read_slacks(path):
    """{port: (setup, hold)} in ps, or a word where no path is timed: none, constant or unconnected."""
    if not path.is_file():
        raise Refusal(f"{path}: no such file")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not all(re.fullmatch(NUMBER, word) for word in words[1:]):
            raise Refusal(f"{path}:{number}: line not understood: {line}")
        slacks[words[0]] = tuple(word if word in WORDS else float(word) for word in words[1:])
    if not slacks:
        raise Refusal(f"{path}: no ports")
    return slacks


def read_constraints(path):
    """The statements that write_sdc gave, with each port delay's value and reference pin left out."""
    if not path.is_file():
        raise Refusal(f"{path}: no such file")
    statements = Counter()
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        delay = DELAY.match(line)
        if not delay:
            statements[line] += 1
            continue
        # A delay with equal -max and -min values is written once.
        line = f"{delay.group(1)} {REFERENCE.sub('', delay.group(2)).replace(' -add_delay', '')}"
        clock = CLOCK.match(line)
        if clock and " -max " not in line and " -min " not in line:
            statements[f"{clock.group(1)} -max{clock.group(2)}"] += 1
            statements[f"{clock.group(1)} -min{clock.group(2)}"] += 1
        else:
            statements[line] += 1
    if not statements:
        raise Refusal(f"{path}: no constraints")
    return statements


def bus_text(ports, every):
    """Port names with the bits of each bus run together: a whole bus as [*], others as ranges."""
    buses = {}
    for port in every:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    bits = {}
    words = []
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            words.append(port)
    for base, found in bits.items():
        if found == buses[base]:
            words.append(f"{base}[*]")
            continue
        runs = []
        for bit in sorted(found):
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        words += [f"{base}[{low}]" if low == high else f"{base}[{low}:{high}]" for low, high in runs]
    return " ".join(sorted(words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="port slack under the flow's SDC")
    parser.add_argument("--handoff", type=Path, required=True, help="port slack under the hand-off SDC")
    parser.add_argument("--flow-constraints", type=Path, required=True)
    parser.add_argument("--handoff-constraints", type=Path, required=True)
    parser.add_argument("--name", required=True, help="mode and corner, for the messages")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference passed (ps)")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()
    name = args.name
    try:
        flow = read_slacks(args.flow)
        handoff = read_slacks(args.handoff)
        flow_constraints = read_constraints(args.flow_constraints)
        handoff_constraints = read_constraints(args.handoff_constraints)
    except Refusal as refusal:
        print(f"sdc trial {name}: cannot run: {refusal}")
        print(f"SDC TRIAL {name} FAIL")
        return 2

    failures = []
    for port in sorted(flow.keys() - handoff.keys()):
        failures.append(f"{port} is timed under the flow's SDC only")
    for port in sorted(handoff.keys() - flow.keys()):
        failures.append(f"{port} is timed under the hand-off SDC only")

    # slack at each port
    text = lambda value: value if isinstance(value, str) else f"{value:.3f}"
    lines = [f"# worst port slack, {name} (ps): flow's SDC, hand-off SDC, difference hand-off - flow",
             f"# {'port':<14} {'setup':>9} {'setup':>9} {'diff':>7} {'hold':>9} {'hold':>9} {'diff':>7}"]
    worst = (0.0, None, None)
    timed = Counter()
    differing = {"setup": [], "hold": []}
    untimed = {word: {} for word in WORDS}
    for port in sorted(flow.keys() & handoff.keys(), key=lambda port: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]):
        row = [f"{port:<16}"]
        for check, want, got in zip(("setup", "hold"), flow[port], handoff[port]):
            difference = None
            if isinstance(want, str) or isinstance(got, str):
                if want != got:
                    failures.append(f"{port} {check} is {text(want)} under the flow's SDC and {text(got)} under the hand-off SDC")
                else:
                    untimed[want].setdefault(port, []).append(check)
            else:
                timed[check] += 1
                difference = got - want
                if abs(difference) > abs(worst[0]):
                    worst = (difference, port, check)
                if abs(difference) > args.tolerance:
                    differing[check].append(port)
                    failures.append(f"{port} {check} slack differs by {difference:.3f} ps (flow {want:.3f}, hand-off {got:.3f})")
            row += [f"{text(want):>9}", f"{text(got):>9}", f"{'-' if difference is None else text(difference):>7}"]
        lines.append(" ".join(row))
    args.out.write_text("\n".join(lines) + "\n")

    # every other constraint
    # Port delays are matched by port, clock and side, since their values
    # are meant to differ.
    mismatches = []
    for statement, count in sorted((flow_constraints - handoff_constraints).items()):
        mismatches.append(f"constraint under the flow's SDC only ({count}x): {statement}")
    for statement, count in sorted((handoff_constraints - flow_constraints).items()):
        mismatches.append(f"constraint under the hand-off SDC only ({count}x): {statement}")
    failures += mismatches
    delays = sum(count for statement, count in flow_constraints.items()
                 if statement.startswith(("set_input_delay", "set_output_delay")))

    where = "" if worst[1] is None else f" ({worst[1]} {worst[2]})"
    print(f"sdc trial {name}: {len(flow)} ports, setup compared at {timed['setup']} and hold at {timed['hold']}, "
          f"worst difference {abs(worst[0]):.3f} ps{where}, tolerance {args.tolerance} ps")
    for kind, label in (("constant", "constant under case analysis"), ("unconnected", "unconnected"), ("none", "no path")):
        groups = {}
        for port, checks in untimed[kind].items():
            groups.setdefault(" and ".join(checks), []).append(port)
        for checks, ports in sorted(groups.items()):
            where = f" ({checks})" if kind == "none" else ""
            print(f"sdc trial {name}: {label} in both{where}: {bus_text(ports, flow)}")
    print(f"sdc trial {name}: {sum(flow_constraints.values())} constraints, of them {delays} port delays, "
          f"{'not ' if mismatches else ''}the same in both")
    if differing["setup"] or differing["hold"]:
        where = " and ".join(f"{check} at {bus_text(ports, flow)}" for check, ports in differing.items() if ports)
        print(f"sdc trial {name}: {sum(map(len, differing.values()))} slacks differ by more than {args.tolerance} ps, {where}")
    for failure in failures[:40]:
        print(f"sdc trial {name}: {failure}")
    if len(failures) > 40:
        print(f"sdc trial {name}: and {len(failures) - 40} more")
    print(f"SDC TRIAL {name} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
