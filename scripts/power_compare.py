#!/usr/bin/env python3
"""Power breakdown of two sets of sign-off runs, the base scaled to the clock period of the new one."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_breakdown import (CLOCK_BUFFERS, CLOCK_GATES, CLOCK_TREE, MACRO_INPUTS, TILE_UNITS, TOP_UNITS,
                             Level, Refusal, Summary, clock_sets, print_table, read_lef_directions, unit_of)

HOLD = re.compile(r"^hold\d+$")
SRAM_GATE = re.compile(r"^u_sram_f\d_b\d\.u_clock_gate\.u_icg$")

REGISTERS = "registers"
TREE = "clock tree"
HOLD_BUFFERS = "hold buffers"
COMBINATIONAL = "combinational"
CELL_CLASSES = (REGISTERS, TREE, HOLD_BUFFERS, COMBINATIONAL)

# tap stages, by the registers that close them
TAP_STAGES = [
    ("quadratic form", r"\.u_tap\.form_"),
    ("weight table", r"\.u_tap\.table_"),
    ("temporal weight product", r"\.u_tap\.scale_"),
    ("pixel product", r"\.u_tap\.(contribution|tap_weight)\["),
]
NO_STAGE = "feeds no tap register"

TILES = "tile clock pins"
SRAMS = "SRAMs and their gates"
TRUNK = "shared trunk"
NOTHING = "reaches no sink"
FREE = {"clk, free running": "free-running registers on clk",
        "clk_reg, free running": "free-running registers on clk_reg",
        "not clocked (spares)": "not clocked (spares)"}


def gate_branch(gate):
    return SRAMS if SRAM_GATE.match(gate) else re.sub(r"\[\d+\]", "[*]", gate)


# one set of runs

class Runs:
    def __init__(self, label, top_folder, tile_folder, config, top_pins, tile_pins, directions):
        self.label = label
        self.tile = Level("stsr_tile", tile_folder, TILE_UNITS, tile_pins, directions)
        self.top = Level("stsr_top", top_folder, TOP_UNITS, top_pins, directions)
        if self.tile.report.get("top") != "stsr_tile" or self.top.report.get("top") != "stsr_top":
            raise Refusal(f"{label}: the folders hold {self.top.report.get('top')} and "
                          f"{self.tile.report.get('top')}, where the top and the tile are expected")

        self.period = round(self.top.periods["clk"], 4)
        if abs(self.tile.periods["clk"] - self.period) > 1e-4:
            raise Refusal(f"{label}: the top's power run clocked clk at {self.period:.4f} ns and the tile's at "
                          f"{self.tile.periods['clk']:.4f} ns")
        for level in (self.top, self.tile):
            edges = level.activity.get("clk", (0.0,))[0]
            if abs(edges * self.period * 1e-9 - 2.0) > 0.02:
                raise Refusal(f"{label}: clk of {level.name} toggles {edges:.5g} times a second, "
                              f"which is not a {self.period:.4f} ns clock")

        for level in (self.tile, self.top):
            level.attribute()
        self.summary = Summary(config, self.top, self.tile)
        self.notes = self.count_tiles()
        self.checks = []
        failures = self.summary.check(self.checks)
        if failures:
            raise Refusal(f"{label}: " + "; ".join(failures))

        self.cells = {level.name: cell_classes(level) for level in (self.top, self.tile)}
        self.stages = tap_stages(self.tile)
        self.branches = clock_branches(self.top)

    def count_tiles(self):
        """A top run of the power check alone leaves the tiles out of power_mw, as its macro_power_mw shows.
        Each tile then counts with its own run's power, as in a whole sign-off run."""
        summary = self.summary
        figures = self.top.report["figures"]
        srams = summary.sram_liberty + summary.sram_added
        tiles = summary.tile_count * summary.tile_mw
        if abs(figures["macro_power_mw"] - srams - tiles) < 0.005:
            return []
        if abs(figures["macro_power_mw"] - srams) > 0.005:
            raise Refusal(f"{self.label}: the top's macro_power_mw of {figures['macro_power_mw']:.3f} mW is neither "
                          f"its SRAMs' {srams:.3f} mW nor that and its tiles' {tiles:.3f} mW")
        summary.total += tiles
        return [f"{self.label}: the top's power_mw of {figures['power_mw']:.3f} leaves out the tiles, its "
                f"macro_power_mw being its SRAMs' alone, so each of the {summary.tile_count} tiles counts with the "
                f"{summary.tile_mw:.4f} mW of the tile's run, {summary.total:.3f} mW in all"]

    def part(self, level, name):
        parts = self.summary.top_parts if level == "stsr_top" else self.summary.tile_parts
        return sum(parts[name][:3]) if name in parts else None


def cell_classes(level):
    """mW and cells by unit and cell class; a register's clock pin goes to its unit's clock tree."""
    table = defaultdict(lambda: [0.0, 0])
    for name, (cell, internal, switching, leakage) in level.instances.items():
        unit = level.classes.get(name)
        if unit is None or unit in MACRO_INPUTS:
            continue
        power = internal + switching + leakage
        if unit in (CLOCK_BUFFERS, CLOCK_GATES):
            cell_class = TREE
        elif name in level.clock_pins:
            table[unit, TREE][0] += level.clock_pins[name][1]
            power -= level.clock_pins[name][1]
            cell_class = REGISTERS
        elif HOLD.match(name):
            cell_class = HOLD_BUFFERS
        else:
            cell_class = COMBINATIONAL
        table[unit, cell_class][0] += power
        table[unit, cell_class][1] += 0 if unit == "physical cells" else 1
    return table


def tap_stages(tile):
    """Combinational cells of the tap units by the stage whose registers most of their paths end at."""
    def stage_end(name, pin):
        return unit_of(name, TAP_STAGES) if name in tile.clock_pins else None

    table = defaultdict(lambda: [0.0, 0])
    for name, unit in tile.classes.items():
        if not unit.startswith("tap unit") or name in tile.clock_pins or HOLD.match(name):
            continue
        ends = tile.cone(name, forward=True, end_of=stage_end)
        stage = sorted(ends.items(), key=lambda item: (-item[1], item[0]))[0][0] if ends else NO_STAGE
        table[stage][0] += sum(tile.instances[name][1:])
        table[stage][1] += 1
    return table


def clock_branches(top):
    """The top's clock tree by branch: each buffer goes to the one branch that its fan-out cone reaches,
    or to the shared trunk where it reaches several."""
    netlist = top.netlist
    clock = top.groups["clock"]
    behind, sets = clock_sets(top)
    branch_of = {register: FREE[label] for label, names in sets.items() if label in FREE for register in names}
    for gate, registers in behind.items():
        for register in registers:
            branch_of[register] = gate_branch(gate)

    def sink(name, pin):
        cell = netlist.cells.get(name)
        if cell == "stsr_tile" and pin == "clk":
            return TILES
        if cell == "fakeram_256x128" and pin == "clk":
            return SRAMS
        if name in clock and cell.startswith("ICG") and pin == "CLK":
            return gate_branch(name)
        if name in top.clock_pins and pin == "CLK":
            return branch_of[name]
        raise Refusal(f"stsr_top: a clock net reaches pin {pin} of {name} ({cell}), which belongs to no branch")

    reached = {}

    def reach(buffer):
        if buffer not in reached:
            found = set()
            for net in netlist.outputs[buffer]:
                for name, pin in netlist.loads.get(net, []):
                    if name in clock and not netlist.cells[name].startswith("ICG"):
                        found |= reach(name)
                    else:
                        found.add(sink(name, pin))
            reached[buffer] = found
        return reached[buffer]

    # buffers, buffer mW, gates, gate mW, registers, register clock pin mW
    table = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name in clock:
        if name not in netlist.cells or name not in top.instances:
            raise Refusal(f"stsr_top: clock cell {name} is missing from the netlist or the power run")
        power = sum(top.instances[name][1:])
        if netlist.cells[name].startswith("ICG"):
            row = table[gate_branch(name)]
            row[2] += 1
            row[3] += power
            continue
        ends = reach(name)
        row = table[next(iter(ends)) if len(ends) == 1 else TRUNK if ends else NOTHING]
        row[0] += 1
        row[1] += power
    for name, (_, pin_power) in top.clock_pins.items():
        row = table[branch_of[name]]
        row[4] += 1
        row[5] += pin_power
    return table


# printing

def mw(value):
    if value is None:
        return "-"
    return "0.000" if abs(value) < 0.0005 else f"{value:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


class Comparison:
    def __init__(self, new, base):
        self.new = new
        self.base = base
        self.scale = base.period / new.period
        self.output = []
        self.checks = []
        self.failures = []
        self.ranked = []
        self.at = f"{base.label} at {new.period * 1000:.0f} ps"

    def columns(self, new, base, fixed=False):
        """new, base, base scaled and the difference; None where a side has no such part."""
        scaled = None if base is None else base if fixed else base * self.scale
        return [mw(new), mw(base), mw(scaled), mw((new or 0.0) - (scaled or 0.0))], (new or 0.0), (scaled or 0.0)

    def expect(self, what, value, wanted, tolerance=0.0005):
        self.checks.append(f"check {what}: {value:.4f} mW here, {wanted:.4f} mW expected")
        if abs(value - wanted) > tolerance:
            self.failures.append(f"{what}: {value:.4f} mW against {wanted:.4f} mW")

    def header(self):
        new, base = self.new, self.base
        for runs in (new, base):
            self.output.append(f"{runs.label}: top {runs.top.folder}, tile {runs.tile.folder}, clk period "
                               f"{runs.period * 1000:.0f} ps, power_mw {runs.summary.total:.3f}")
        for runs in (new, base):
            self.output += runs.notes
        leakage = sum(values[3] for values in base.top.instances.values()) + \
            base.summary.tile_count * sum(values[3] for values in base.tile.instances.values())
        self.output.append(f"{base.label} is scaled by {base.period * 1000:.0f} / {new.period * 1000:.0f} = "
                           f"{self.scale:.5f}, the same energy a cycle, except the SRAMs' power.macro_mw "
                           f"({base.summary.sram_added:.3f} mW), which is fixed.")
        self.output.append(f"Leakage ({leakage:.3f} mW in {base.label}, most of it the SRAMs') is scaled with the "
                           f"rest, which overstates {base.label} by {leakage * (self.scale - 1):.3f} mW.")
        self.output.append("")

    def whole_top(self):
        new, base = self.new.summary, self.base.summary
        if new.tile_count != base.tile_count or len(new.srams) != len(base.srams):
            raise Refusal(f"the runs hold {new.tile_count} and {base.tile_count} tiles, "
                          f"{len(new.srams)} and {len(base.srams)} SRAMs")

        def own(summary, names):
            return sum(sum(summary.top_parts[name][:3]) for name in names if name in summary.top_parts)

        parts = [
            (f"{new.tile_count} tiles", new.tile_count * new.tile_mw, base.tile_count * base.tile_mw, False),
            (f"{len(new.srams)} SRAMs, Liberty", new.sram_liberty, base.sram_liberty, False),
            (f"{len(new.srams)} SRAMs, power.macro_mw", new.sram_added, base.sram_added, True),
            ("top logic by unit", own(new, new.units["stsr_top"]), own(base, base.units["stsr_top"]), False),
            ("top clock tree", own(new, CLOCK_TREE), own(base, CLOCK_TREE), False),
        ]
        rows = []
        sums = [0.0, 0.0]
        for label, new_value, base_value, fixed in parts:
            cells, new_sum, base_sum = self.columns(new_value, base_value, fixed)
            rows.append([label] + cells)
            sums = [sums[0] + new_sum, sums[1] + base_sum]
        wanted = (base.total - base.sram_added) * self.scale + base.sram_added
        rows.append(["sum", mw(sums[0]), mw(base.total), mw(sums[1]), mw(sums[0] - sums[1])])
        standard = [new.total - new.sram_liberty - new.sram_added,
                    (base.total - base.sram_liberty - base.sram_added)]
        rows.append(["standard cells (sum less SRAMs)"] + self.columns(*standard)[0])
        print_table("whole top (mW)", ["part", f"{self.new.label}", f"{self.base.label}", self.at, "difference"],
                    rows, self.output)
        self.expect(f"{self.new.label} whole top", sums[0], new.total, 0.005)
        self.expect(f"{self.at} whole top", sums[1], wanted, 0.005)
        for label, new_value, base_value, fixed in parts[1:3]:
            self.ranked.append((label, new_value - (base_value if fixed else base_value * self.scale)))

    def unit_order(self, level):
        names = sorted(self.new.summary.units[level], key=lambda name: -(self.new.part(level, name) or 0.0))
        return names + [name for name in self.base.summary.units[level] if name not in names]

    def units(self, level):
        new, base = self.new, self.base
        copies = new.summary.tile_count if level == "stsr_tile" else 1
        names = self.unit_order(level) + list(CLOCK_TREE)
        rows = []
        sums = [0.0, 0.0]
        for name in names:
            cells, new_value, base_value = self.columns(new.part(level, name), base.part(level, name))
            rows.append([name] + cells + ([mw((new_value - base_value) * copies)] if copies > 1 else []))
            sums = [sums[0] + new_value, sums[1] + base_value]
            self.ranked.append((f"{'tile' if copies > 1 else 'top'} {name}", (new_value - base_value) * copies))
        rows.append(["sum", mw(sums[0]), mw(sums[1] / self.scale), mw(sums[1]), mw(sums[0] - sums[1])]
                    + ([mw((sums[0] - sums[1]) * copies)] if copies > 1 else []))
        title = "one tile by unit (mW of one tile)" if copies > 1 else "top level, own logic by unit (mW)"
        header = ["unit", self.new.label, self.base.label, self.at, "difference"] + \
            ([f"difference x{copies}"] if copies > 1 else [])
        print_table(title, header, rows, self.output)
        whole = {"stsr_top": lambda runs: runs.summary.top_own, "stsr_tile": lambda runs: runs.summary.tile_mw}[level]
        self.expect(f"{self.new.label} {level} units", sums[0], whole(new))
        self.expect(f"{self.at} {level} units", sums[1], whole(base) * self.scale)

    def cell_classes(self, level):
        new, base = self.new.cells[level], self.base.cells[level]
        copies = self.new.summary.tile_count if level == "stsr_tile" else 1
        units = self.unit_order(level)
        units += [unit for unit, _ in list(new) + list(base) if unit not in units and unit not in CLOCK_TREE]
        units += [CLOCK_BUFFERS, CLOCK_GATES]

        # differences by unit and class
        rows = []
        totals = defaultdict(float)
        for unit in units:
            row = [unit]
            differences = []
            for cell_class in CELL_CLASSES:
                key = (unit, cell_class)
                difference = new[key][0] - base[key][0] * self.scale if key in new or key in base else None
                differences.append(difference or 0.0)
                totals[cell_class] += difference or 0.0
                row.append(mw(difference) if difference is not None else "")
            row.append(mw(sum(differences)))
            rows.append(row + ([mw(sum(differences) * copies)] if copies > 1 else []))
        whole = sum(totals.values())
        rows.append(["sum"] + [mw(totals[cell_class]) for cell_class in CELL_CLASSES] + [mw(whole)]
                    + ([mw(whole * copies)] if copies > 1 else []))
        scope = "one tile" if copies > 1 else "top level, own logic"
        print_table(f"{scope}, {self.new.label} less {self.at} by unit and cell class (mW of one copy; clock tree: "
                    "register clock pins of the unit, and the clock buffers and gates)",
                    ["unit"] + list(CELL_CLASSES) + ["sum"] + ([f"sum x{copies}"] if copies > 1 else []),
                    rows, self.output)
        wanted = {"stsr_top": lambda runs: runs.summary.top_own, "stsr_tile": lambda runs: runs.summary.tile_mw}[level]
        self.expect(f"{level} class differences", whole, wanted(self.new) - wanted(self.base) * self.scale)

        # both sides, by class
        rows = []
        for cell_class in CELL_CLASSES:
            values = [sum(value[index] for key, value in side.items() if key[1] == cell_class)
                      for side in (new, base) for index in (0, 1)]
            cells = self.columns(values[0], values[2])[0]
            count = [str(values[1]), str(values[3])] if cell_class != TREE else ["", ""]
            rows.append([cell_class] + count + cells
                        + ([mw((values[0] - values[2] * self.scale) * copies)] if copies > 1 else []))
        print_table(f"{scope} by cell class (cells and mW of one copy)",
                    ["class", f"cells {self.new.label}", f"cells {self.base.label}", self.new.label,
                     self.base.label, self.at, "difference"] + ([f"difference x{copies}"] if copies > 1 else []),
                    rows, self.output)
        self.tree_cells(level, new, base)

        if level == "stsr_tile":
            self.class_detail(units, new, base, copies)

    def tree_cells(self, level, new, base):
        for side, label in ((new, self.new.label), (base, self.base.label)):
            count = side[CLOCK_BUFFERS, TREE][1] + side[CLOCK_GATES, TREE][1]
            self.output.append(f"{level} {label}: {side[CLOCK_BUFFERS, TREE][1]} clock buffers, "
                               f"{side[CLOCK_GATES, TREE][1]} clock gates ({count} tree cells)")
        self.output.append("")

    def class_detail(self, units, new, base, copies):
        rows = []
        for unit in units:
            for cell_class in CELL_CLASSES:
                key = (unit, cell_class)
                if key not in new and key not in base:
                    continue
                new_value, new_cells = new[key] if key in new else (None, 0)
                base_value, base_cells = base[key] if key in base else (None, 0)
                if not new_value and not base_value:
                    continue
                cells, new_sum, base_sum = self.columns(new_value, base_value)
                counts = [str(new_cells), str(base_cells)] if cell_class != TREE or unit in CLOCK_TREE else ["", ""]
                rows.append([unit, cell_class] + counts + cells + [mw((new_sum - base_sum) * copies)])
        print_table("one tile by unit and cell class (cells and mW of one tile)",
                    ["unit", "class", f"cells {self.new.label}", f"cells {self.base.label}", self.new.label,
                     self.base.label, self.at, "difference", f"difference x{copies}"], rows, self.output)

    def stages(self):
        new, base = self.new.stages, self.base.stages
        copies = self.new.summary.tile_count
        rows = []
        sums = [0.0, 0.0]
        for stage in [name for name, _ in TAP_STAGES] + [NO_STAGE]:
            if stage not in new and stage not in base:
                continue
            cells, new_value, base_value = self.columns(new[stage][0] if stage in new else None,
                                                        base[stage][0] if stage in base else None)
            rows.append([stage, new[stage][1], base[stage][1]] + cells + [mw((new_value - base_value) * copies)])
            sums = [sums[0] + new_value, sums[1] + base_value]
        rows.append(["sum", "", "", mw(sums[0]), mw(sums[1] / self.scale), mw(sums[1]), mw(sums[0] - sums[1]),
                     mw((sums[0] - sums[1]) * copies)])
        print_table("combinational cells of the five tap units by the stage whose registers they feed "
                    "(cells and mW of one tile, hold buffers apart)",
                    ["stage", f"cells {self.new.label}", f"cells {self.base.label}", self.new.label,
                     self.base.label, self.at, "difference", f"difference x{copies}"], rows, self.output)
        for runs, value in ((self.new, sums[0]), (self.base, sums[1] / self.scale)):
            taps = sum(power for (unit, cell_class), (power, _) in runs.cells["stsr_tile"].items()
                       if unit.startswith("tap unit") and cell_class == COMBINATIONAL)
            self.expect(f"{runs.label} tap stages", value, taps)

    def branches(self):
        new, base = self.new.branches, self.base.branches
        names = sorted(new, key=lambda name: -(new[name][1] + new[name][3] + new[name][5]))
        names += [name for name in sorted(base) if name not in names]
        for runs, table, scale in ((self.new, new, 1.0), (self.base, base, self.scale)):
            rows = []
            sums = [0, 0.0, 0, 0.0, 0, 0.0]
            for name in names:
                if name not in table:
                    continue
                values = table[name]
                sums = [total + value for total, value in zip(sums, values)]
                rows.append([name, values[0], mw(values[1] * scale), values[2], mw(values[3] * scale), values[4],
                             mw(values[5] * scale), mw((values[1] + values[3] + values[5]) * scale)])
            whole = sums[1] + sums[3] + sums[5]
            rows.append(["sum", sums[0], mw(sums[1] * scale), sums[2], mw(sums[3] * scale), sums[4],
                         mw(sums[5] * scale), mw(whole * scale)])
            where = f" (mW scaled to {self.new.period * 1000:.0f} ps)" if runs is self.base else " (mW)"
            print_table(f"top clock tree of {runs.label} by branch{where}",
                        ["branch", "tree buffers", "buffers mW", "gates", "gates mW", "registers",
                         "register clock pins mW", "sum mW"], rows, self.output)
            clock = sum(runs.part("stsr_top", name) or 0.0 for name in CLOCK_TREE)
            self.expect(f"{runs.label} clock branches", whole, clock)

        rows = []
        sums = [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0]
        for name in names:
            new_values = new.get(name, [0, 0.0, 0, 0.0, 0, 0.0])
            base_values = base.get(name, [0, 0.0, 0, 0.0, 0, 0.0])
            cells, new_value, base_value = self.columns(sum(new_values[1::2]) if name in new else None,
                                                        sum(base_values[1::2]) if name in base else None)
            parts = [new_values[index] - base_values[index] * self.scale for index in (1, 3, 5)]
            rows.append([name, new_values[0] if name in new else "-", base_values[0] if name in base else "-"]
                        + cells + [mw(part) for part in parts])
            sums = [total + value for total, value in
                    zip(sums, [new_values[0], base_values[0], new_value, base_value] + parts)]
        rows.append(["sum", sums[0], sums[1], mw(sums[2]), mw(sums[3] / self.scale), mw(sums[3]), mw(sums[2] - sums[3])]
                    + [mw(value) for value in sums[4:7]])
        print_table(f"top clock tree by branch, {self.new.label} against {self.at} (tile and SRAM clock pins are "
                    "counted in the tiles' and SRAMs' own power)",
                    ["branch", f"buffers {self.new.label}", f"buffers {self.base.label}", self.new.label,
                     self.base.label, self.at, "difference", "of it buffers", "gates", "register clock pins"],
                    rows, self.output)

    def srams(self):
        new, base = self.new, self.base
        if not new.summary.srams:
            return
        rows = []
        for name in new.summary.srams:
            if name not in base.top.instances:
                raise Refusal(f"{base.label}: no SRAM {name}")
            cells, _, _ = self.columns(sum(new.top.instances[name][1:]), sum(base.top.instances[name][1:]))
            rows.append([name] + cells)
        print_table("SRAMs by bank, Liberty power (mW)",
                    ["bank", self.new.label, self.base.label, self.at, "difference"], rows, self.output)

    def ranking(self, limit=0.01):
        difference = self.new.summary.total - \
            ((self.base.summary.total - self.base.summary.sram_added) * self.scale + self.base.summary.sram_added)
        ranked = sorted(self.ranked, key=lambda item: -item[1])
        rows = []
        running = 0.0
        rest = []
        for name, value in ranked:
            if abs(value) < limit:
                rest.append(value)
                continue
            running += value
            rows.append([name, mw(value), share(value, difference), mw(running)])
        running += sum(rest)
        rows.append([f"{len(rest)} other parts, each under {limit} mW", mw(sum(rest)), share(sum(rest), difference),
                     mw(running)])
        print_table(f"differences of at least {limit} mW, {self.new.label} less {self.at}, largest excess first "
                    f"(tile parts for all {self.new.summary.tile_count} tiles)",
                    ["part", "difference mW", "% of the difference", "running mW"], rows, self.output)
        self.expect("ranked differences", running, difference, 0.005)

    def close(self):
        for runs in (self.new, self.base):
            self.output += [f"{runs.label}: {line}" for line in runs.checks]
        self.output += self.checks
        if self.failures:
            raise Refusal("; ".join(self.failures))
        self.output.append("power comparison: both sets add up, and every table of differences sums to the "
                           "difference of its totals")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for prefix, side in (("", "new"), ("base-", "base")):
        parser.add_argument(f"--{prefix}top", type=Path, required=True, help=f"sign-off folder of the {side} top")
        parser.add_argument(f"--{prefix}tile", type=Path, required=True, help=f"sign-off folder of the {side} tile")
        parser.add_argument(f"--{prefix}config", type=Path, required=True,
                            help=f"sign-off configuration of the {side} top")
        parser.add_argument(f"--{prefix}top-clock-pins", type=Path, required=True,
                            help=f"clock pin table of the {side} top")
        parser.add_argument(f"--{prefix}tile-clock-pins", type=Path, required=True,
                            help=f"clock pin table of the {side} tile")
        parser.add_argument(f"--{prefix}label", default=side, help=f"name of the {side} runs in the tables")
    parser.add_argument("--base-period", type=float, metavar="PS",
                        help="clock period that the base runs must have been made at")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF for pin directions")
    parser.add_argument("-o", "--output", type=Path, help="report file, besides standard output")
    options = parser.parse_args()

    comparison = None
    try:
        directions = read_lef_directions(options.lef)
        new = Runs(options.label, options.top, options.tile, options.config, options.top_clock_pins,
                   options.tile_clock_pins, directions)
        base = Runs(options.base_label, options.base_top, options.base_tile, options.base_config,
                    options.base_top_clock_pins, options.base_tile_clock_pins, directions)
        if options.base_period is not None and abs(base.period * 1000 - options.base_period) > 0.5:
            raise Refusal(f"{base.label} ran at {base.period * 1000:.0f} ps, not at {options.base_period:g} ps")
        comparison = Comparison(new, base)
        comparison.header()
        comparison.whole_top()
        comparison.units("stsr_top")
        comparison.units("stsr_tile")
        comparison.cell_classes("stsr_tile")
        comparison.stages()
        comparison.cell_classes("stsr_top")
        comparison.branches()
        comparison.srams()
        comparison.ranking()
        comparison.close()
    except Refusal as refusal:
        if comparison:
            print("\n".join(comparison.output))
        print(f"power comparison: {refusal}", file=sys.stderr)
        return 1

    text = "\n".join(comparison.output) + "\n"
    print(text, end="")
    if options.output:
        options.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
