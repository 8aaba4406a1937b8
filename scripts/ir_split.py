#!/usr/bin/env python3
"""Static IR drop of one rail of the top split by grid layer and via stage."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Stages from the bumps down. Each variant makes one stage ideal, so the
# drop that it saves is that stage's share. "cells" is M1 to M4 with their
# vias, which the top's cells and the SRAMs' pins hang on.
STAGES = [
    ("M9", ["M9"]),
    ("V8", ["V8"]),
    ("M8", ["M8"]),
    ("V7", ["V7"]),
    ("M7", ["M7"]),
    ("V6", ["V6"]),
    ("M6", ["M6"]),
    ("V5", ["V5"]),
    ("M5", ["M5"]),
    ("cells", ["V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]),
]
IDEAL = 1e-6
WORST = re.compile(r"^Worstcase IR drop:\s+(\S+) V", re.M)
TOTAL = re.compile(r"^Total power\s+:\s+(\S+) W", re.M)
MISSING = re.compile(r"^Power of instances not in the layout: (\S+) W", re.M)


class Refusal(Exception):
    pass


def sheet_resistances(rc_file):
    """Ohms a square of each layer and ohms a cut of each via, from the kit's
    wire resistance per um of a minimum-width wire (kohm/um) and its width."""
    widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
    ohms = {}
    for line in rc_file.read_text().splitlines():
        found = re.match(r"^set_layer_rc -(layer|via) (\w+) -resistance (\S+)", line)
        if not found:
            continue
        kind, name, value = found.groups()
        value = float(value) * 1000
        ohms[name] = value * widths[name] if kind == "layer" else value
    # The kit gives M8 and M9 no resistance. They are drawn like M7, so they
    # take its sheet resistance.
    ohms["M8"] = ohms["M9"] = ohms.get("M7", 0)
    missing = [name for _, names in STAGES for name in names if not ohms.get(name)]
    if missing:
        raise Refusal(f"{rc_file}: no resistance for {' '.join(missing)}")
    return ohms


def powers(table, blocks, macro_extra):
    """Watts of each instance: the power report's figure, the hardened blocks'
    own totals, and the extra power that sign-off gives each SRAM."""
    watts = {}
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or "total_w" not in reader.fieldnames:
            raise Refusal(f"{table}: no total_w column")
        for row in reader:
            value = float(row["total_w"])
            cell = row["cell"]
            if cell in blocks:
                value = blocks[cell]
            value += macro_extra.get(cell, 0.0)
            if value > 0:
                watts[row["instance"]] = value
    if not watts:
        raise Refusal(f"{table}: no instance draws power")
    return watts


def sources(config, net):
    """Feed points of the rail from a configuration's [power] section."""
    found = re.search(rf"^sources\.{net} = \[\n(.*?)^\]", config.read_text(), flags=re.M | re.S)
    if not found:
        raise Refusal(f"{config}: no sources.{net}")
    points = re.findall(r'^\s*\["(\w+)", (-?[\d.]+), (-?[\d.]+)\],?$', found.group(1), flags=re.M)
    lines = [line for line in found.group(1).splitlines() if line.strip()]
    if len(points) != len(lines):
        raise Refusal(f"{config}: {len(lines) - len(points)} lines of sources.{net} not understood")
    return [(layer, float(x), float(y)) for layer, x, y in points]


def script(layout, lefs, net, ohms, points, watts_file, voltage_file):
    """A layout session that solves the rail with the given resistances."""
    lines = [f"read_lef {lef}" for lef in lefs] + [
        f"read_def {layout}" if layout.suffix == ".def" else f"read_db {layout}",
        "set block [ord::get_db_block]",
        "set tech [ord::get_db_tech]",
        f"set net [$block findNet {net}]",
    ]
    for layer, value in ohms.items():
        lines.append(f"[$tech findLayer {layer}] setResistance {value!r}")
    lines += [
        "foreach other [$block getNets] {",
        "  if {[$other getSigType] eq \"POWER\"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }",
        "  if {[$other getSigType] eq \"GROUND\"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }",
        "}",
        "set instances [dict create]",
        "foreach inst [$block getInsts] { dict set instances [string map {\\\\ {}} [$inst getName]] $inst }",
        f"set watts [open {watts_file}]",
        "set missing 0.0",
        "while {[gets $watts line] >= 0} {",
        "  lassign [split $line \\t] name value",
        "  if {![dict exists $instances $name]} {",
        "    set missing [expr {$missing + $value}]",
        "    continue",
        "  }",
        "  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $value",
        "}",
        "puts \"Power of instances not in the layout: $missing W\"",
        "close $watts",
        "# The rail's pins become plain wires, and the bumps' feed points its only pins.",
        "set wire [odb::dbSWire_create $net ROUTED]",
        "foreach port [$net getBTerms] {",
        "  foreach pin [$port getBPins] {",
        "    foreach box [$pin getBoxes] {",
        "      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE",
        "    }",
        "    odb::dbBPin_destroy $pin",
        "  }",
        "}",
        "set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]",
        "set units [$block getDefUnits]",
    ]
    layers = sorted({layer for layer, _, _ in points})
    lines += [
        "set straps {}",
        "foreach swire [$net getSWires] {",
        "  foreach box [$swire getWires] {",
        f"    if {{![$box isVia] && [[$box getTechLayer] getName] in {{{' '.join(layers)}}}}} {{",
        "      lappend straps $box",
        "    }",
        "  }",
        "}",
        "foreach {layer x y} {" + " ".join(f"{layer} {x} {y}" for layer, x, y in points) + "} {",
        "  set x [expr {round($x * $units)}]",
        "  set y [expr {round($y * $units)}]",
        "  set found 0",
        "  foreach box $straps {",
        "    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x",
        "        && [$box yMin] <= $y && [$box yMax] >= $y} {",
        "      set half [expr {([$box xMax] - [$box xMin]) / 2}]",
        "      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]",
        "      set found 1",
        "      break",
        "    }",
        "  }",
        "  if {!$found} { error \"no $layer strap at $x $y\" }",
        "}",
    ]
    lines += [
        "$pin setPlacementStatus FIRM",
        f"analyze_power_grid -net {net} -voltage_file {voltage_file}",
    ]
    return "\n".join(lines) + "\n"


def solve(job):
    name, folder, text = job
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}.tcl").write_text(text)
    log = folder / f"{name}.log"
    with log.open("w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", f"{name}.tcl"],
                                cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    worst = WORST.search(text)
    total = TOTAL.search(text)
    missing = MISSING.search(text)
    if status != 0 or not worst or not total or not missing:
        raise Refusal(f"{log}: the solver did not report a worst drop (exit {status})")
    return name, float(worst.group(1)), float(total.group(1)), float(missing.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", type=Path, required=True, help="the routed top, as a DEF or a database")
    parser.add_argument("--lef", type=Path, nargs="*", default=[], help="technology, cell and block abstracts for a DEF")
    parser.add_argument("--net", required=True)
    parser.add_argument("--sources", type=Path, required=True, help="a configuration with [power] sources")
    parser.add_argument("--power", type=Path, required=True, help="power per instance (tab-separated, total_w)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the report.json of its own sign-off, for its power")
    parser.add_argument("--extra", action="append", default=[], metavar="CELL=MW", help="power added to each instance of a cell")
    parser.add_argument("--rc", type=Path, required=True, help="the kit's wire and via resistances")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    try:
        for path in [options.layout, options.sources, options.power, options.rc] + options.lef:
            if not path.is_file():
                raise Refusal(f"{path} does not exist")
        blocks = {}
        for entry in options.block:
            cell, report = entry.split("=", 1)
            figures = json.loads(Path(report).read_text())["figures"]
            blocks[cell] = figures["power_mw"] / 1000
        extra = {cell: float(mw) / 1000 for cell, mw in (entry.split("=", 1) for entry in options.extra)}
        ohms = sheet_resistances(options.rc)
        points = sources(options.sources, options.net)
        watts = powers(options.power, blocks, extra)
        options.out.mkdir(parents=True, exist_ok=True)
        watts_file = options.out / "watts.tsv"
        watts_file.write_text("".join(f"{name}\t{value!r}\n" for name, value in watts.items()))
        jobs = [("full", options.out, script(options.layout.resolve(), [lef.resolve() for lef in options.lef], options.net, ohms, points, watts_file.resolve(), "full.csv"))]
        for stage, names in STAGES:
            scaled = dict(ohms)
            for name in names:
                scaled[name] = ohms[name] * IDEAL
            jobs.append((stage, options.out, script(options.layout.resolve(), [lef.resolve() for lef in options.lef], options.net, scaled, points,
                                                    watts_file.resolve(), f"{stage}.csv")))
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            results = {name: (worst, total, missing) for name, worst, total, missing in pool.map(solve, jobs)}
    except (Refusal, OSError, ValueError, KeyError) as error:
        print(f"ir split: cannot run: {error}", file=sys.stderr)
        return 2

    full, total, missing = results["full"]
    rows = [f"{options.net}: worst drop {full * 1000:.2f} mV ({100 * full / 0.7:.2f} %) at {total * 1000:.1f} mW",
            f"power report entries not in this layout, left out: {missing * 1000:.2f} mW",
            f"{'stage':8} {'saved mV':>9} {'share':>7}"]
    for stage, _ in STAGES:
        saved = full - results[stage][0]
        rows.append(f"{stage:8} {saved * 1000:9.2f} {100 * saved / full:6.1f} %")
    report = "\n".join(rows) + "\n"
    (options.out / f"{options.net}.split.txt").write_text(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
