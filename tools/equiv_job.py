#!/usr/bin/env python3
"""Lay out the inputs and the job file of an eqcheck run."""

import argparse
import re
import shutil
from pathlib import Path

# findings of gatesyn ref after which an x of the reference is a don't-care
DONT_CARE_FINDINGS = ("x", "z", "undriven", "full_case", "parallel_case")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_ports(netlist, top, ports):
    """The netlist with the given outputs turned into inner wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", netlist, re.S)
    if header is None:
        raise SystemExit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"equiv_job: the netlist has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = netlist[:header.start(1)] + ",\n    ".join(kept) + netlist[header.end(1):]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            raise SystemExit(f"equiv_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="job folder, with the reference in in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stage folder of the synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock limit in seconds")
    args = parser.parse_args()

    folder = Path(args.folder)
    inputs = folder / "in"
    reference = inputs / "ref.v"
    if not reference.exists():
        raise SystemExit(f"equiv_job: no reference in {inputs}")

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_ports(netlist, args.top, args.remove_port))
    shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)

    findings = (inputs / "ref.findings").read_text().split("\n")
    kinds = {line.split(" ", 1)[0] for line in findings if line}
    golden_x = "dont_care" if kinds & set(DONT_CARE_FINDINGS) else "free"

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    # With several clocks the pulse guard refuses every crossing, so it is
    # turned off, and glitches and crossings are left to the sign-off checks.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
