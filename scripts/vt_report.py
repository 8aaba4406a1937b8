#!/usr/bin/env python3
"""Vt mix of each level's netlist or DEF against the specification's targets."""

import argparse
import re
import sys
from pathlib import Path

# The specification's targets, in percent of the standard cells of a level
SLVT_MAX = 25.0
RVT_MIN = 35.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Refusal(Exception):
    pass


def def_masters(path):
    """Master of every component of a DEF."""
    masters = []
    declared = None
    inside = False
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not inside:
            found = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
            if found:
                declared = int(found.group(1))
                inside = True
            continue
        if text.startswith("END COMPONENTS"):
            break
        pending = f"{pending} {text}".strip()
        if not pending.endswith(";"):
            continue
        found = re.match(r"^-\s+(\S+)\s+(\S+)(\s|;)", pending)
        if not found:
            raise Refusal(f"{path}:{number}: component not understood: {pending[:80]}")
        masters.append(found.group(2))
        pending = ""
    if declared is None:
        raise Refusal(f"{path}: no COMPONENTS section")
    if not inside or len(masters) != declared:
        raise Refusal(f"{path}: COMPONENTS declares {declared} and holds {len(masters)}")
    return masters


def verilog_masters(path, top):
    """Master of every instance in the top module of a structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        modules[found.group(1)] = found.group(2)
    if not modules:
        raise Refusal(f"{path}: no module")
    name = top or list(modules)[-1]
    if name not in modules:
        raise Refusal(f"{path}: no module {name}")
    masters = []
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
    body = modules[name].split(";", 1)[1] if ";" in modules[name] else ""
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in keywords:
            continue
        found = re.match(r"^(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(", statement, flags=re.S)
        if not found:
            raise Refusal(f"{path}: statement in {name} not understood: {statement[:80]}")
        masters.append(found.group(1))
    return masters


def count(masters):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    others = {}
    for master in masters:
        kit = KIT_CELL.match(master)
        if not kit:
            others[master] = others.get(master, 0) + 1
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        if kit.group(2) not in FLAVOURS:
            raise Refusal(f"{master}: a kit cell of no known threshold flavour")
        counts[FLAVOURS[kit.group(2)]] += 1
    return counts, physical, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a level and its netlist (.v) or DEF (.def)")
    parser.add_argument("-o", "--output", type=Path, help="report file, besides standard output")
    options = parser.parse_args()

    rows = []
    notes = []
    failures = []
    try:
        for item in options.levels:
            if "=" not in item:
                raise Refusal(f"{item}: give LEVEL=FILE")
            level, name = item.split("=", 1)
            path = Path(name)
            if not path.is_file():
                raise Refusal(f"{level}: {path} does not exist")
            if path.suffix == ".def":
                masters = def_masters(path)
            elif path.suffix in {".v", ".sv"}:
                masters = verilog_masters(path, level)
            else:
                raise Refusal(f"{path}: neither a netlist (.v) nor a DEF (.def)")
            counts, physical, others = count(masters)
            total = sum(counts.values())
            if total == 0:
                raise Refusal(f"{level}: {path} holds no standard cell")
            shares = {flavour: 100.0 * number / total for flavour, number in counts.items()}
            verdict = "pass"
            if shares["SLVT"] > SLVT_MAX:
                failures.append(f"{level}: SLVT {shares['SLVT']:.1f} % is over {SLVT_MAX:.0f} %")
                verdict = "FAIL"
            if shares["RVT"] < RVT_MIN:
                failures.append(f"{level}: RVT {shares['RVT']:.1f} % is under {RVT_MIN:.0f} %")
                verdict = "FAIL"
            rows.append((level, total, counts, shares, verdict))
            left_out = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
            notes.append(f"{level}: {path}, {physical} taps, fillers and decaps left out"
                         + (f", and the macros {left_out}" if left_out else ""))
    except (Refusal, OSError, UnicodeDecodeError) as error:
        print(f"vt report: cannot count: {error}", file=sys.stderr)
        return 2

    lines = [
        "Vt mix by level",
        "",
        "Counted: standard cells of the level itself by the suffix of their master",
        "(_R RVT, _L LVT, _SL SLVT). Taps, fillers, decaps and macros are left out,",
        "and a hardened block is counted at its own level.",
        f"Targets: SLVT at most {SLVT_MAX:.0f} %, RVT at least {RVT_MIN:.0f} % of the cells of each level.",
        "",
        f"{'level':<12} {'cells':>8} {'RVT':>15} {'LVT':>15} {'SLVT':>15}  result",
    ]
    for level, total, counts, shares, verdict in rows:
        cells = "".join(f" {counts[flavour]:>7} {shares[flavour]:5.1f} %" for flavour in ("RVT", "LVT", "SLVT"))
        lines.append(f"{level:<12} {total:>8}{cells}  {verdict}")
    lines.append("")
    lines.extend(notes)
    lines.append("")
    lines.extend(failures)
    lines.append(f"VT MIX {'FAIL' if failures else 'PASS'}")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if options.output:
        options.output.parent.mkdir(parents=True, exist_ok=True)
        options.output.write_text(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
