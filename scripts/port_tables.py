#!/usr/bin/env python3
"""Port timing tables of the integration notes from the hand-off trials' figures."""

import argparse
import re
import sys
from pathlib import Path

INPUTS = [
    ("``pw_valid``", "clk", r"pw_valid"),
    ("``pw_addr``", "clk", r"pw_addr\[\d+\]"),
    ("``pw_frame``", "clk", r"pw_frame\[\d+\]"),
    ("``pw_bank``", "clk", r"pw_bank"),
    ("``pw_data``", "clk", r"pw_data\[\d+\]"),
    ("``px_ready``", "clk", r"px_ready"),
    ("``reg_req``", "clk_reg", r"reg_req"),
    ("``reg_write``", "clk_reg", r"reg_write"),
    ("``reg_addr``", "clk_reg", r"reg_addr\[\d+\]"),
    ("``reg_wdata``", "clk_reg", r"reg_wdata\[\d+\]"),
    ("``scan_in[15:0]``", "clk", r"scan_in\[(\d|1[0-5])\]"),
    ("``scan_in[18:16]``", "clk", r"scan_in\[1[6-8]\]"),
    ("``scan_in[19]``", "clk_reg", r"scan_in\[19\]"),
]
OUTPUTS = [
    ("``pw_ready``", "clk", r"pw_ready"),
    ("``px_data``", "clk", r"px_data\[\d+\]"),
    ("``px_valid``", "clk", r"px_valid"),
    ("``px_line``", "clk", r"px_line"),
    ("``px_frame``", "clk", r"px_frame"),
    ("``reg_ack``", "clk_reg", r"reg_ack"),
    ("``reg_rdata``", "clk_reg", r"reg_rdata\[\d+\]"),
    ("``scan_out[15:0]``", "clk", r"scan_out\[(\d|1[0-5])\]"),
    ("``scan_out[18:16]``", "clk", r"scan_out\[1[6-8]\]"),
    ("``scan_out[19]``", "clk_reg", r"scan_out\[19\]"),
]
SLACK_PORTS = [
    "``pw_valid``", "``pw_addr``", "``pw_frame``", "``pw_bank``", "``pw_data``", "``px_ready``",
    "``pw_ready``", "``px_data``", "``px_valid``", "``px_line``", "``px_frame``",
    "``reg_req``", "``reg_write``", "``reg_addr``", "``reg_wdata``", "``reg_ack``", "``reg_rdata``",
    "``scan_in[15:0]``", "``scan_in[18:16]``", "``scan_in[19]``",
    "``scan_out[15:0]``", "``scan_out[18:16]``", "``scan_out[19]``",
    "``rst_n``", "``rst_reg_n``",
]
PATTERNS = {name: pattern for name, _, pattern in INPUTS + OUTPUTS}
PATTERNS.update({"``rst_n``": r"rst_n", "``rst_reg_n``": r"rst_reg_n"})
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
ARCS = ("setup", "hold", "out_max", "out_min")


def refuse(message):
    sys.exit(f"port tables: {message}")


def read_rows(path, width):
    if not path.exists():
        refuse(f"cannot run: {path} does not exist")
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != width:
            refuse(f"{path}: line not understood: {line}")
        rows.append(fields)
    return rows


def number(text, path):
    """A figure, or None where the file gives none."""
    if text in ("-", "none"):
        return None
    try:
        return float(text)
    except ValueError:
        refuse(f"{path}: figure not understood: {text}")


def model_arcs(path):
    arcs = {}
    for port, clock, arc, figure in read_rows(path, 4):
        value = number(figure, path)
        if arc in ARCS and value is not None:
            arcs.setdefault((port, clock, arc), value)
    return arcs


def port_slacks(path):
    slacks = {}
    for port, setup, hold in read_rows(path, 3):
        if setup in ("unconnected", "constant"):
            continue
        slacks[port] = (number(setup, path), number(hold, path))
    return slacks


def worst(values, pick, name):
    if not values:
        refuse(f"no figure for {name}")
    return pick(values)


def table(header, rows):
    widths = [max(len(row[i]) for row in [*header, *rows]) for i in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in header:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, type=Path, help="folder of make trial-timing")
    parser.add_argument("--sdc", required=True, type=Path, help="folder of make trial-sdc")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    models = {tag: model_arcs(args.timing / f"model_{corner}.txt") for tag, corner in CORNERS}
    slacks = {tag: port_slacks(args.sdc / f"flow_func_{corner}.txt") for tag, corner in CORNERS}

    def figures(tag, name, clock, arc, pick):
        pattern = re.compile(PATTERNS[name] + "$")
        values = [value for (port, arc_clock, kind), value in models[tag].items()
                  if kind == arc and arc_clock == clock and pattern.match(port)]
        return f"{worst(values, pick, f'{name} {arc} at {tag}'):.1f}"

    inputs = [[name, clock] + [figures(tag, name, clock, arc, max) for tag, _ in CORNERS for arc in ("setup", "hold")]
              for name, clock, _ in INPUTS]
    outputs = [[name, clock] + [figures(tag, name, clock, arc, pick) for tag, _ in CORNERS
                                for arc, pick in (("out_max", max), ("out_min", min))]
               for name, clock, _ in OUTPUTS]

    def slack(tag, name, side):
        pattern = re.compile(PATTERNS[name] + "$")
        values = [pair[side] for port, pair in slacks[tag].items() if pattern.match(port) and pair[side] is not None]
        return f"{min(values):.1f}" if values else "-"

    ports = [[name] + [slack(tag, name, 0) for tag, _ in CORNERS] + [slack(tag, name, 1) for tag, _ in CORNERS]
             for name in SLACK_PORTS]

    text = [
        "Port timing tables of the integration notes, generated by scripts/port_tables.py (make port-tables)",
        f"from {args.timing} and {args.sdc}",
        "",
        table([["input", "clock", "SS", "SS", "TT", "TT", "FF", "FF"],
               ["", "", "setup", "hold", "setup", "hold", "setup", "hold"]], inputs),
        "",
        table([["output", "clock", "SS", "SS", "TT", "TT", "FF", "FF"],
               ["", "", "late", "early", "late", "early", "late", "early"]], outputs),
        "",
        table([["port", "setup", "setup", "setup", "hold", "hold", "hold"],
               ["", "SS", "TT", "FF", "SS", "TT", "FF"]], ports),
        "",
    ]
    args.output.write_text("\n".join(text))
    print(f"port tables: {len(inputs)} input groups, {len(outputs)} output groups and {len(ports)} ports written to {args.output}")


if __name__ == "__main__":
    main()
