#!/usr/bin/env python3
"""Vt mix, cell area and leakage of each level's netlist or DEF, against the specification's targets."""

import argparse
import gzip
import os
import re
import sys
import textwrap
from pathlib import Path

# The specification's targets, in percent of the standard cells of a level
SLVT_MAX = 25.0
RVT_MIN = 35.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ORDER = ("RVT", "LVT", "SLVT")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The Liberty files that the layout reads, by cell group and date
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
LEAKAGE_CORNERS = ("TT", "FF")
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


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


def read_masters(level, path):
    if not path.is_file():
        raise Refusal(f"{level}: {path} does not exist")
    if path.suffix == ".def":
        return def_masters(path)
    if path.suffix in {".v", ".sv"}:
        return verilog_masters(path, level)
    raise Refusal(f"{path}: neither a netlist (.v) nor a DEF (.def)")


def liberty_cells(path):
    """Area (um2) and leakage (W) of every cell of one Liberty file.

    A cell's leakage_power groups with a when condition are averaged, each
    state taken as equally likely, for each supply pin, and the pins are
    summed. A cell with no conditional group takes its unconditional ones."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1\s*(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in POWER_UNITS:
        raise Refusal(f"{path}: no leakage_power_unit that is understood")
    scale = POWER_UNITS[unit.group(1)]
    cells = {}
    for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = body.split(")", 1)[0].strip().strip('"')
        area = re.search(r"\n\s*area\s*:\s*([-\d.eE+]+)", body)
        if not area:
            raise Refusal(f"{path}: {name} has no area")
        conditional = {}
        unconditional = {}
        for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{(.*?)\}", body, flags=re.S):
            value = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group)
            if not value:
                raise Refusal(f"{path}: a leakage_power group of {name} has no value")
            pin = re.search(r'\brelated_pg_pin\s*:\s*"?(\w+)', group)
            pin = pin.group(1) if pin else ""
            if re.search(r"\bwhen\s*:", group):
                conditional.setdefault(pin, []).append(float(value.group(1)))
            else:
                unconditional[pin] = unconditional.get(pin, 0.0) + float(value.group(1))
        if conditional:
            leakage = sum(sum(values) / len(values) for values in conditional.values())
        elif unconditional:
            leakage = sum(unconditional.values())
        else:
            raise Refusal(f"{path}: {name} has no leakage_power")
        cells[name] = (float(area.group(1)), leakage * scale)
    if not cells:
        raise Refusal(f"{path}: no cell")
    temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.eE+]+)", text)
    voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.eE+]+)", text)
    if not temperature or not voltage:
        raise Refusal(f"{path}: no nominal temperature or voltage")
    return cells, (float(temperature.group(1)), float(voltage.group(1)))


def kit_library(platform, corner):
    """Area and leakage of every kit cell at one corner, from the files that the
    layout reads, and the corner's temperature and voltage."""
    cells = {}
    conditions = set()
    for vt in ORDER:
        for group, date in LIBRARY_GROUPS.items():
            base = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
            found = [path for path in (base, base.with_name(base.name + ".gz")) if path.is_file()]
            if not found:
                raise Refusal(f"no Liberty file {base}(.gz)")
            library, condition = liberty_cells(found[0])
            cells.update(library)
            conditions.add(condition)
    if len(conditions) != 1:
        raise Refusal(f"the {corner} Liberty files differ in temperature or voltage: {sorted(conditions)}")
    return cells, conditions.pop()


class Figures:
    """Cells, area and leakage of one netlist, by threshold flavour."""

    def __init__(self):
        self.cells = {flavour: 0 for flavour in ORDER}
        self.area = {flavour: 0.0 for flavour in ORDER}
        self.leakage = {corner: {flavour: 0.0 for flavour in ORDER} for corner in LEAKAGE_CORNERS}

    def add(self, other, times=1):
        for flavour in ORDER:
            self.cells[flavour] += times * other.cells[flavour]
            self.area[flavour] += times * other.area[flavour]
            for corner in LEAKAGE_CORNERS:
                self.leakage[corner][flavour] += times * other.leakage[corner][flavour]


def measure(masters, libraries, levels, platform):
    """Figures of a level's own standard cells, the count of each block in it, and what was left out."""
    figures = Figures()
    blocks = {}
    macros = {}
    physical = 0
    for master in masters:
        kit = KIT_CELL.match(master)
        if not kit:
            if master in levels:
                blocks[master] = blocks.get(master, 0) + 1
            elif (platform / "lib" / "NLDM" / f"{master}.lib").is_file():
                macros[master] = macros.get(master, 0) + 1
            else:
                raise Refusal(f"unknown cell {master}: no kit cell, level given or macro of the platform")
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        if kit.group(2) not in FLAVOURS:
            raise Refusal(f"{master}: a kit cell of no known threshold flavour")
        flavour = FLAVOURS[kit.group(2)]
        for corner in LEAKAGE_CORNERS:
            if master not in libraries[corner]:
                raise Refusal(f"unknown cell {master}: not in the kit's {corner} Liberty files")
        figures.cells[flavour] += 1
        figures.area[flavour] += libraries["TT"][master][0]
        for corner in LEAKAGE_CORNERS:
            figures.leakage[corner][flavour] += libraries[corner][master][1]
    return figures, blocks, macros, physical


def level_pairs(items, what):
    pairs = {}
    for item in items:
        if "=" not in item:
            raise Refusal(f"{item}: give LEVEL=FILE")
        level, name = item.split("=", 1)
        if level in pairs:
            raise Refusal(f"{level}: {what} given twice")
        pairs[level] = Path(name)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE",
                        help="a level and its netlist (.v) or DEF (.def) after Vt recovery")
    parser.add_argument("--before", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist before Vt recovery; give one for every level or none")
    parser.add_argument("--platform", type=Path, default=os.environ.get("PLATFORM_DIR") or None,
                        help="the kit's platform folder (default: $PLATFORM_DIR)")
    parser.add_argument("-o", "--output", type=Path, help="report file, besides standard output")
    options = parser.parse_args()

    rows = []
    notes = []
    failures = []
    try:
        after = level_pairs(options.levels, "a netlist")
        before = level_pairs(options.before, "a netlist before")
        if before and set(before) != set(after):
            raise Refusal(f"netlists before are given for {', '.join(sorted(before))}, "
                          f"and after for {', '.join(sorted(after))}")
        for level, path in list(after.items()) + list(before.items()):
            if not path.is_file():
                raise Refusal(f"{level}: {path} does not exist")
        if options.platform is None:
            raise Refusal("no platform folder: set PLATFORM_DIR or give --platform")
        libraries = {}
        conditions = {}
        for corner in LEAKAGE_CORNERS:
            libraries[corner], conditions[corner] = kit_library(options.platform, corner)

        stages = {"after": after, "before": before} if before else {"after": after}
        results = {}
        for stage, netlists in stages.items():
            for level, path in netlists.items():
                masters = read_masters(level, path)
                figures, blocks, macros, physical = measure(masters, libraries, set(after) - {level}, options.platform)
                if sum(figures.cells.values()) == 0:
                    raise Refusal(f"{level}: {path} holds no standard cell")
                results[stage, level] = (figures, blocks)
                left_out = ", ".join(f"{number} {master}" for master, number in sorted(macros.items()))
                notes.append(f"{level} {stage}: {path}, {physical} taps, fillers and decaps left out"
                             + (f", and the macros {left_out}" if left_out else ""))

        for level in after:
            counts = results["after", level][0].cells
            total = sum(counts.values())
            shares = {flavour: 100.0 * number / total for flavour, number in counts.items()}
            verdict = "pass"
            if shares["SLVT"] > SLVT_MAX:
                failures.append(f"{level}: SLVT {shares['SLVT']:.1f} % is over {SLVT_MAX:.0f} %")
                verdict = "FAIL"
            if shares["RVT"] < RVT_MIN:
                failures.append(f"{level}: RVT {shares['RVT']:.1f} % is under {RVT_MIN:.0f} %")
                verdict = "FAIL"
            rows.append((level, total, counts, shares, verdict))

        # A level that holds other levels gives the block: its own cells and
        # every copy of theirs.
        def block(stage, level, path=()):
            if level in path:
                raise Refusal(f"{level} holds itself")
            figures, blocks = results[stage, level]
            total = Figures()
            total.add(figures)
            for inner, number in blocks.items():
                total.add(block(stage, inner, path + (level,)), number)
            return total

        table = []
        for stage in stages:
            for level in after:
                table.append((level, stage, results[stage, level][0]))
        held = {inner for figures, blocks in results.values() for inner in blocks}
        for level in after:
            blocks = results["after", level][1]
            if level in held or not blocks:
                continue
            parts = " and ".join(f"{number} {inner}" for inner, number in sorted(blocks.items()))
            notes.append(f"block: {level} with {parts}")
            for stage in stages:
                table.append(("block", stage, block(stage, level)))
    except (Refusal, OSError, UnicodeDecodeError, EOFError) as error:
        print(f"vt report: cannot count: {error}", file=sys.stderr)
        return 2

    # levels in the order given, the block last, each before and after
    levels = list(after)
    table.sort(key=lambda row: (levels.index(row[0]) if row[0] in levels else len(levels), row[1] != "before"))

    lines = [
        "Vt mix by level, generated by scripts/vt_report.py (make check-vt) from the netlists named at the end",
        "",
        "Counted: standard cells of the level itself by the suffix of their master",
        "(_R RVT, _L LVT, _SL SLVT). Taps, fillers, decaps and macros are left out,",
        "and a hardened block is counted at its own level.",
        f"Targets: SLVT at most {SLVT_MAX:.0f} %, RVT at least {RVT_MIN:.0f} % of the cells of each level.",
        "",
        f"{'level':<12} {'cells':>8} {'RVT':>15} {'LVT':>15} {'SLVT':>15}  result",
    ]
    for level, total, counts, shares, verdict in rows:
        cells = "".join(f" {counts[flavour]:>7} {shares[flavour]:5.1f} %" for flavour in ORDER)
        lines.append(f"{level:<12} {total:>8}{cells}  {verdict}")

    lines += [
        "",
        "Cells and area by threshold" + (", before and after Vt recovery" if before else ""),
        "",
        f"{'':<12} {'':<7}" + "".join(f" {flavour + ' cells':>11} {'um2':>9}" for flavour in ORDER),
    ]
    for name, stage, figures in table:
        lines.append(f"{name:<12} {stage:<7}"
                     + "".join(f" {figures.cells[flavour]:>11} {figures.area[flavour]:>9.1f}" for flavour in ORDER))

    lines += [
        "",
        "Leakage (uW)",
        "",
        textwrap.fill(
            "From each cell's leakage_power in the kit's Liberty files at "
            + " and ".join(f"{corner} ({conditions[corner][0]:g} C, {conditions[corner][1]:.2f} V)"
                           for corner in LEAKAGE_CORNERS)
            + ". The values with a when condition are averaged, each state taken as equally likely,"
            " and summed over the supply pins. Macros (the SRAMs) are left out.", width=78),
        "",
        f"{'':<12} {'':<7}" + "".join(f" {'TT ' + flavour:>9}" for flavour in ORDER) + f" {'TT':>9} {'FF':>9}",
    ]
    for name, stage, figures in table:
        typical = figures.leakage["TT"]
        lines.append(f"{name:<12} {stage:<7}" + "".join(f" {typical[flavour] * 1e6:>9.3f}" for flavour in ORDER)
                     + f" {sum(typical.values()) * 1e6:>9.3f} {sum(figures.leakage['FF'].values()) * 1e6:>9.3f}")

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
