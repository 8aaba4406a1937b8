#!/usr/bin/env python3
"""Power of the signed-off top and tile split by unit, clock tree and macro, from the sign-off power runs."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path


class Refusal(Exception):
    pass


# Instance names that the tools make up. Such a cell is charged to the unit
# whose registers or pins its output reaches, see attribute().
GENERATED = re.compile(r"^(_\d+_(_\d+)?|(rebuffer|hold|load_slew|remap|input|output|split|wire|max_length|max_cap|clone)\d+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
KIT_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

CLOCK_BUFFERS = "clock buffers"
CLOCK_GATES = "clock gates"
CLOCK_PINS = "register clock pins"
CLOCK_TREE = (CLOCK_BUFFERS, CLOCK_GATES, CLOCK_PINS)
TEST = "scan and test"
TIES = "tie cells"
REPEATERS = "broadcast repeaters"

# units by instance name, first match
TOP_UNITS = [
    ("broadcaster", r"^u_broadcaster\."),
    ("steering", r"^u_steering\."),
    ("gradient", r"^u_gradient\."),
    ("patch loader", r"^u_loader\."),
    ("read sequencer", r"^u_sequencer\."),
    ("merger", r"^u_merger\."),
    ("register front end", r"^u_reg_frontend\."),
    ("register file", r"^u_reg_file\."),
    ("resets", r"^(u_core_reset_sync|u_core_reset_reg_sync|u_reg_reset_sync)\.|^tile_reset_n"),
    ("spares", r"^spare_\d+_\d+$"),
    (TEST, r"^(test_mode_buffer\d+|scan_out_\d+__buffer)$"),
]
TILE_UNITS = [
    ("tap unit 0", r"^units\[0\]\.u_tap\."),
    ("tap unit 1", r"^units\[1\]\.u_tap\."),
    ("tap unit 2", r"^units\[2\]\.u_tap\."),
    ("tap unit 3", r"^units\[3\]\.u_tap\."),
    ("tap unit 4", r"^units\[4\]\.u_tap\."),
    ("accumulator", r"^u_accumulator\."),
    ("divider", r"^u_divider\."),
    ("input register", r"^(reset|lane_input|pixels_input|weight_input|frame_input|row_input|first_input|valid_input|phase_input|steer_input)[\[$]|^pixel_inputs\["),
    ("steering record", r"^(shadow_record|active_record|active_phase|in_group)[\[$]"),
    ("row control", r"^(stage_valid|stage_first|stage_last|sums_done)[\[$]"),
    ("row terms", r"^(row_c11|row_square|row_cross|row_weight|row_pixels|form_weight|table_weight)[\[$]"),
    (TEST, r"^(test_mode_buffer\d+|scan_out_buffer\d*)$"),
]

# Ports and macro pins as the end of a traced path, by level: forward from a
# cell to what it feeds, backward to what drives it.
PORT_UNITS = {
    "stsr_top": [
        (r"^px_", "merger"), (r"^pw_", "patch loader"),
        (r"^reg_", "register front end"), (r"^rst_", "resets"), (r"^(scan_|test_mode)", TEST),
    ],
    "stsr_tile": [
        (r"^res_", "divider"), (r"^(bc_|lane)", "input register"), (r"^rst_n$", "input register"),
        (r"^(scan_|test_mode)", TEST),
    ],
}
MACRO_INPUTS = {
    "stsr_tile": [(r"^bc_", REPEATERS), (r"^rst_n$", "resets"), (r"^(scan_|test_mode)", TEST), (r"^lane$", TIES)],
    # An SRAM's inputs come from the loader and the sequencer together, so
    # the cells in front of them are charged by what drives them.
    "fakeram_256x128": [],
}
MACRO_OUTPUTS = {
    "stsr_tile": [(r"^res_", "merger"), (r"^scan_out$", TEST)],
    "fakeram_256x128": [(r"^rd_out$", "read sequencer")],
}


def unit_of(name, rules):
    for unit, pattern in rules:
        if re.search(pattern, name):
            return unit
    return None


def match_pin(pin, rules):
    for pattern, unit in rules:
        if re.search(pattern, pin):
            return unit
    return None


# inputs of a sign-off folder

def existing(path):
    if not path.is_file():
        raise Refusal(f"{path} does not exist")
    return path


def read_report(folder):
    path = existing(folder / "report.json")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            raise Refusal(f"{path}: no figure {key}")
    return report


def read_instances(folder):
    path = existing(folder / "power" / "instances.tsv")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Refusal(f"{path}: header not understood: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Refusal(f"{path}:{number}: line not understood")
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Refusal(f"{path}:{number}: parts do not add up to the total")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Refusal(f"{path}: no instance")
    return rows


def read_groups(folder):
    path = existing(folder / "power" / "clocks.log")
    groups = defaultdict(set)
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[1]].add(fields[2])
    if not groups["clock"]:
        raise Refusal(f"{path}: no GROUP clock line")
    return groups


def read_periods(folder):
    """Clock periods in ns that the power run used. A run of the power check alone writes no period_clk_ns."""
    path = existing(folder / "power" / "clocks.log")
    periods = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "CLOCK":
            if len(fields) != 4:
                raise Refusal(f"{path}: line not understood: {line}")
            periods[fields[1]] = float(fields[2]) * 1e9
    if "clk" not in periods:
        raise Refusal(f"{path}: no CLOCK clk line")
    return periods


def read_activity(folder):
    path = existing(folder / "activity" / "activity.tcl")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if found:
            name = found.group(1).replace("\\", "")
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Refusal(f"{path}: no activity")
    return activity


def read_clock_pins(path, instances):
    if not path.is_file():
        raise Refusal(f"{path} does not exist (make it with scripts/clock_pin_power.tcl)")
    pins = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock_density", "instance_w", "clock_pin_w"]:
            raise Refusal(f"{path}: header not understood: {header}")
        for number, line in enumerate(table, 2):
            name, cell, density, before, clock = line.rstrip("\n").split("\t")
            if name not in instances:
                raise Refusal(f"{path}:{number}: {name} is not in the power run")
            total = sum(instances[name][1:])
            if abs(float(before) * 1e3 - total) > 1e-9 + 1e-6 * total:
                raise Refusal(f"{path}:{number}: {name} has {float(before) * 1e3:.6g} mW here and "
                              f"{total:.6g} mW in the power run, so the inputs differ")
            pins[name] = (float(density), float(clock) * 1e3)
    if not pins:
        raise Refusal(f"{path}: no register")
    return pins


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in existing(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro, pin] = words[1].lower()
    return directions


# netlist

class Netlist:
    def __init__(self, path, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", existing(path).read_text(), flags=re.S)
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword == "module":
                modules += 1
                continue
            if keyword in ("input", "output"):
                self.declare(keyword, statement[len(keyword):])
                continue
            if keyword in ("wire", "inout"):
                continue
            if keyword == "assign":
                raise Refusal(f"{path}: assign statements are not read: {statement[:80]}")
            found = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not found:
                raise Refusal(f"{path}: statement not understood: {statement[:80]}")
            cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
            self.cells[name] = cell
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                direction = directions.get((cell, pin))
                if direction is None:
                    raise Refusal(f"{path}: no direction for pin {pin} of {cell} in the LEF files given")
                for net in self.nets(expression):
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)
        if modules != 1:
            raise Refusal(f"{path}: {modules} modules, where one flat module is read")

    def declare(self, direction, text):
        found = re.match(r"^\s*(\[(\d+):(\d+)\])?\s*(.+)$", text, flags=re.S)
        for port in found.group(4).split(","):
            port = port.strip().lstrip("\\")
            if found.group(1):
                high, low = int(found.group(2)), int(found.group(3))
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            for bit in bits:
                self.ports[bit] = (port, direction)
                if direction == "input":
                    self.drivers[bit] = (None, port)
                else:
                    self.loads[bit].append((None, port))

    @staticmethod
    def nets(expression):
        for token in expression.strip("{}").split(","):
            token = token.strip().lstrip("\\").strip()
            if token and not re.match(r"^\d+'[bhd]", token):
                yield token


# attribution

class Level:
    def __init__(self, name, folder, rules, clock_pins_path, lef_directions):
        self.name = name
        self.folder = folder
        self.rules = rules
        self.report = read_report(folder)
        self.instances = read_instances(folder)
        self.groups = read_groups(folder)
        self.periods = read_periods(folder)
        self.activity = read_activity(folder)
        self.clock_pins = read_clock_pins(clock_pins_path, self.instances)
        self.netlist = Netlist(folder / "layout" / "final.v", lef_directions)
        self.classes = {}
        self.traced = Counter()
        self.split = [0, 0.0]
        self.unclassified = []

    def named_class(self, name, cell):
        if cell in MACRO_INPUTS:
            return cell
        if name in self.groups["clock"]:
            return CLOCK_GATES if cell.startswith("ICG") else CLOCK_BUFFERS
        if PHYSICAL.match(cell):
            return "physical cells"
        unit = unit_of(name, self.rules)
        if unit:
            return unit
        if TIE.match(cell):
            return TIES
        return None

    def unit_of_instance(self, name):
        unit = unit_of(name, self.rules)
        return unit if unit else self.classes.get(name)

    def load_end(self, name, pin):
        cell = self.netlist.cells.get(name)
        if name is None:
            return match_pin(pin, PORT_UNITS[self.name])
        if cell in MACRO_INPUTS:
            return match_pin(pin, MACRO_INPUTS[cell])
        if pin in ("SI", "SE") and not cell.startswith("ICG"):
            return TEST
        if cell.startswith("ICG"):
            return TEST if pin == "SE" else unit_of(name, self.rules)
        return self.unit_of_instance(name)

    def driver_end(self, name, pin):
        cell = self.netlist.cells.get(name)
        if name is None:
            return match_pin(pin, PORT_UNITS[self.name])
        if cell in MACRO_OUTPUTS:
            return match_pin(pin, MACRO_OUTPUTS[cell])
        if cell.startswith("ICG"):
            return unit_of(name, self.rules)
        return self.unit_of_instance(name)

    def cone(self, start, forward, end_of=None):
        if end_of is None:
            end_of = self.load_end if forward else self.driver_end
        ends = Counter()
        seen = {start}
        queue = deque([start])
        while queue:
            name = queue.popleft()
            nets = self.netlist.outputs[name] if forward else self.netlist.inputs[name]
            for net in nets:
                if forward:
                    others = self.netlist.loads.get(net, [])
                else:
                    others = [self.netlist.drivers[net]] if net in self.netlist.drivers else []
                for other, pin in others:
                    if other is not None and other in self.pending:
                        if other not in seen:
                            seen.add(other)
                            queue.append(other)
                        continue
                    end = end_of(other, pin)
                    if end:
                        ends[end] += 1
        return ends

    def attribute(self):
        self.pending = set()
        for name, (cell, *_) in self.instances.items():
            if name not in self.netlist.cells and not PHYSICAL.match(cell):
                raise Refusal(f"{self.name}: {name} is in the power run and not in the netlist")
            named = self.named_class(name, cell)
            if named:
                self.classes[name] = named
            elif GENERATED.match(name):
                self.pending.add(name)
            else:
                self.unclassified.append(name)

        # A generated cell goes to the unit that most of the registers and
        # pins after it belong to. Where nothing after it has a unit (an SRAM
        # input), it goes by what drives it.
        for name in sorted(self.pending):
            ends = self.cone(name, forward=True)
            how = "forward"
            if not ends:
                ends = self.cone(name, forward=False)
                how = "backward"
            if not ends:
                self.unclassified.append(name)
                continue
            unit, count = sorted(ends.items(), key=lambda item: (-item[1], item[0]))[0]
            self.classes[name] = unit
            self.traced[how] += 1
            if count < sum(ends.values()):
                self.split[0] += 1
                self.split[1] += sum(self.instances[name][1:])

        powered = [name for name in self.unclassified if sum(self.instances[name][1:]) > 0]
        if powered:
            shown = ", ".join(f"{name} ({self.instances[name][0]})" for name in sorted(powered)[:10])
            raise Refusal(f"{self.name}: {len(powered)} instances with power fall into no class: {shown}")

    def table(self):
        """mW by class: internal, switching, leakage, and the register clock pins moved out of it."""
        parts = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage) in self.instances.items():
            part = self.classes.get(name)
            if part is None:
                continue
            if name in self.clock_pins:
                moved = self.clock_pins[name][1]
                internal -= moved
                parts[part][3] += moved
                parts[CLOCK_PINS][0] += moved
            parts[part][0] += internal
            parts[part][1] += switching
            parts[part][2] += leakage
        return parts


# printing

def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def print_table(title, header, rows, output):
    output.append(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    output.append(rule)
    output.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    output.append(rule)
    for row in rows:
        output.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    output.append(rule)
    output.append("")


def split_columns(values):
    internal, switching, leakage = values[:3]
    power = internal + switching + leakage
    return [share(internal, power), share(switching, power), share(leakage, power)]


def macro_mw(config_path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    found = {}
    pending = [config_path]
    while pending:
        path = existing(pending.pop())
        settings = tomllib.loads(path.read_text())
        found.update(settings.get("power", {}).get("macro_mw", {}))
        if "include" in settings:
            pending.append(Path(settings["include"]))
    return found


def sram_clock_energy(folder):
    """Mean energy in pJ of one clk edge of fakeram_256x128, from the Liberty that the power run read."""
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        cell = re.search(r"cell\s*\(\s*\"?fakeram_256x128\"?\s*\)", text)
        if not cell:
            continue
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
                not re.search(r"voltage_unit\s*:\s*\"1V\"", text):
            raise Refusal(f"{path}: units other than pF and V")
        pin = re.search(r"pin\s*\(\s*clk\s*\)", text[cell.end():])
        if not pin:
            raise Refusal(f"{path}: fakeram_256x128 has no pin clk")
        block = text[cell.end() + pin.end():]
        block = block[:re.search(r"\n\s*(pin|bus)\s*\(", block).start()]
        energies = []
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", block)
            if not found:
                raise Refusal(f"{path}: no {edge} at pin clk of fakeram_256x128")
            values = [float(value) for value in found.group(1).split(",")]
            if max(values) - min(values) > 1e-9:
                raise Refusal(f"{path}: the {edge} of pin clk depends on the slew")
            energies.append(values[0])
        return sum(energies) / len(energies)
    raise Refusal(f"{folder / 'power'}: no Liberty of fakeram_256x128")


def gated_registers(level):
    """Registers under each clock gate, found along the clock nets from its output."""
    netlist = level.netlist
    behind = {}
    for gate, cell in netlist.cells.items():
        if not cell.startswith("ICG"):
            continue
        registers = []
        queue = deque(netlist.outputs[gate])
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for name, pin in netlist.loads.get(net, []):
                if name in level.clock_pins:
                    registers.append(name)
                elif name in level.groups["clock"] and not netlist.cells[name].startswith("ICG"):
                    for after in netlist.outputs[name]:
                        if after not in seen:
                            seen.add(after)
                            queue.append(after)
        behind[gate] = registers
    return behind


def clock_sets(level):
    """Each clocked register by what clocks it: a gate, clk itself, clk_reg or nothing."""
    behind = gated_registers(level)
    gate_of = {register: gate for gate, registers in behind.items() for register in registers}
    free = level.activity["clk"][0]
    slow = level.activity.get("clk_reg", (None,))[0]
    sets = defaultdict(list)
    for name, (density, _) in level.clock_pins.items():
        if name in gate_of:
            sets["behind a clock gate"].append(name)
        elif density == 0:
            sets["not clocked (spares)"].append(name)
        elif slow and abs(density - slow) < 0.01 * slow:
            sets["clk_reg, free running"].append(name)
        elif abs(density - free) < 0.01 * free:
            sets["clk, free running"].append(name)
        else:
            raise Refusal(f"{level.name}: {name} is clocked at {density:.4g} edges/s, behind no gate")
    return behind, sets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--tile", type=Path, required=True, help="sign-off folder of the tile")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the top")
    parser.add_argument("--top-clock-pins", type=Path, required=True, help="clock pin table of the top")
    parser.add_argument("--tile-clock-pins", type=Path, required=True, help="clock pin table of the tile")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF for pin directions")
    parser.add_argument("-o", "--output", type=Path, help="report file, besides standard output")
    parser.add_argument("--standard-cell-limit", type=float, metavar="MW",
                        help="only check the top's standard-cell power against this bound")
    if "--standard-cell-limit" in sys.argv:
        for option in parser._actions:
            if option.dest in ("tile", "top_clock_pins", "tile_clock_pins"):
                option.required = False
    options = parser.parse_args()
    if options.standard_cell_limit is not None:
        return check_standard_cells(options)

    output = []
    try:
        directions = read_lef_directions(options.lef)
        tile = Level("stsr_tile", options.tile, TILE_UNITS, options.tile_clock_pins, directions)
        top = Level("stsr_top", options.top, TOP_UNITS, options.top_clock_pins, directions)
        if tile.report.get("top") != "stsr_tile" or top.report.get("top") != "stsr_top":
            raise Refusal(f"the folders hold {top.report.get('top')} and {tile.report.get('top')}, "
                          "where the top and the tile are expected")
        for level in (tile, top):
            level.attribute()
        report_tables(options, top, tile, output)
    except Refusal as refusal:
        print("\n".join(output))
        print(f"power breakdown: {refusal}", file=sys.stderr)
        return 1

    text = "\n".join(output) + "\n"
    print(text, end="")
    if options.output:
        options.output.write_text(text)
    return 0


def check_standard_cells(options):
    """Block power less the SRAMs' Liberty power and their power.macro_mw, against a bound."""
    try:
        report = read_report(options.top)
        if report.get("top") != "stsr_top":
            raise Refusal(f"{options.top} holds {report.get('top')}, where the top is expected")
        instances = read_instances(options.top)
        srams = [values for cell, *values in instances.values() if cell == "fakeram_256x128"]
        if not srams:
            raise Refusal(f"{options.top}: no fakeram_256x128 instance")
        added = macro_mw(options.config).get("fakeram_256x128")
        if added is None:
            raise Refusal(f"{options.config}: no power.macro_mw for fakeram_256x128")
    except Refusal as refusal:
        print(f"standard-cell power: {refusal}", file=sys.stderr)
        return 1
    total = report["figures"]["power_mw"]
    liberty = sum(sum(values) for values in srams)
    standard = total - liberty - added * len(srams)
    verdict = "within" if standard <= options.standard_cell_limit else "over"
    text = (f"standard-cell power {standard:.3f} mW {verdict} the bound of {options.standard_cell_limit:.1f} mW "
            f"(power_mw {total:.3f}, {len(srams)} SRAMs: Liberty {liberty:.3f}, macro_mw {added * len(srams):.3f})")
    print(text)
    if options.output:
        options.output.write_text(text + "\n")
    return 0 if verdict == "within" else 1


class Summary:
    """Parts of both levels and the totals that every report starts from."""

    def __init__(self, config, top, tile):
        self.top = top
        self.tile = tile
        self.added = macro_mw(config)
        self.total = top.report["figures"]["power_mw"]
        self.tile_mw = tile.report["figures"]["power_mw"]
        self.tile_count = sum(1 for cell, *_ in top.instances.values() if cell == "stsr_tile")
        self.srams = sorted(name for name, (cell, *_) in top.instances.items() if cell == "fakeram_256x128")
        self.tile_parts = tile.table()
        self.top_parts = top.table()
        self.units = {level.name: [name for name in parts if name not in MACRO_INPUTS and name not in CLOCK_TREE]
                      for level, parts in ((top, self.top_parts), (tile, self.tile_parts))}
        self.top_own = sum(sum(values[:3]) for name, values in self.top_parts.items() if name not in MACRO_INPUTS)
        self.tile_sum = sum(sum(values[:3]) for values in self.tile_parts.values())
        self.sram_liberty = sum(self.top_parts["fakeram_256x128"][:3])
        self.sram_added = self.added.get("fakeram_256x128", 0.0) * len(self.srams)
        self.counted = self.top_own + self.sram_liberty + self.sram_added + self.tile_count * self.tile_mw

    def check(self, output):
        """Group and total checks of both levels, as lines of output and a list of failures."""
        failures = []
        for level in (self.top, self.tile):
            figures = level.report["figures"]
            groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
            for name, (cell, internal, switching, leakage) in level.instances.items():
                if cell in MACRO_INPUTS:
                    continue
                group = "clock" if name in level.groups["clock"] else \
                    "sequential" if name in level.groups["sequential"] else "combinational"
                groups[group] += internal + switching + leakage
            for group, value in groups.items():
                reported = figures[f"{group}_power_mw"]
                output.append(f"check {level.name} {group}: {value:.4f} mW here, {reported:.4f} mW reported")
                if abs(value - reported) > 0.0005 + 1e-4 * reported:
                    failures.append(f"{level.name}: {group} power {value:.4f} mW against {reported:.4f} mW reported")
            output.append(f"attributed {level.name}: {len(level.classes)} instances, of which "
                          f"{level.traced['forward']} generated cells by what they feed and "
                          f"{level.traced['backward']} by what drives them; {level.split[0]} of these by a "
                          f"majority of split ends ({level.split[1]:.3f} mW); {len(level.unclassified)} without "
                          "power left out")
        output.append(f"check stsr_tile total: classes {self.tile_sum:.4f} mW, report {self.tile_mw:.4f} mW")
        if abs(self.tile_sum - self.tile_mw) > 0.0005:
            failures.append(f"stsr_tile: classes sum to {self.tile_sum:.4f} mW against {self.tile_mw:.4f} mW reported")
        output.append(f"check stsr_top total: classes {self.counted:.4f} mW, report {self.total:.4f} mW")
        if abs(self.counted - self.total) > 0.005:
            failures.append(f"stsr_top: classes sum to {self.counted:.4f} mW against {self.total:.4f} mW reported")
        return failures


def report_tables(options, top, tile, output):
    summary = Summary(options.config, top, tile)
    added, total, tile_mw, tile_count = summary.added, summary.total, summary.tile_mw, summary.tile_count
    srams, tile_parts, top_parts, units = summary.srams, summary.tile_parts, summary.top_parts, summary.units
    top_own, sram_liberty, sram_added, counted = summary.top_own, summary.sram_liberty, summary.sram_added, \
        summary.counted
    energy = sram_clock_energy(top.folder)
    sram_clock = sum(energy * top.activity[f"{name}.clk"][0] * 1e-9 for name in srams)

    output.append(f"top: {options.top}, power_mw {total:.3f}")
    output.append(f"tile: {options.tile}, power_mw {tile_mw:.4f}, counted {tile_count} times")
    output.append("")

    # whole top
    rows = []
    tile_values = [tile_count * sum(values[index] for values in tile_parts.values()) for index in range(3)]
    rows.append([f"{tile_count} tiles", f"{sum(tile_values):.3f}", share(sum(tile_values), total)]
                + split_columns(tile_values))
    rows.append([f"{len(srams)} SRAMs, Liberty", f"{sram_liberty:.3f}", share(sram_liberty, total)]
                + split_columns(top_parts["fakeram_256x128"]))
    rows.append([f"{len(srams)} SRAMs, power.macro_mw", f"{sram_added:.3f}", share(sram_added, total), "-", "-", "-"])
    for label, names in (("top logic by unit", units["stsr_top"]), ("top clock tree", CLOCK_TREE)):
        values = [sum(top_parts[name][index] for name in names if name in top_parts) for index in range(3)]
        rows.append([label, f"{sum(values):.3f}", share(sum(values), total)] + split_columns(values))
    rows.append(["sum", f"{counted:.3f}", share(counted, total), "", "", ""])
    print_table("whole top (mW, and internal, switching and leakage in % of the part)",
                ["part", "mW", "% of total", "int %", "sw %", "leak %"], rows, output)

    # units of each level
    for level, parts, copies, whole in ((top, top_parts, 1, top_own), (tile, tile_parts, tile_count, tile_mw)):
        rows = []
        names = sorted(units[level.name], key=lambda name: -sum(parts[name][:3])) + list(CLOCK_TREE)
        for name in names:
            if name not in parts:
                continue
            power = sum(parts[name][:3])
            row = [name, f"{power:.3f}"] + ([f"{power * copies:.3f}"] if copies > 1 else [])
            row += [share(power, whole), share(power * copies, total)] + split_columns(parts[name])
            row.append(f"{parts[name][3]:.3f}" if parts[name][3] else "")
            rows.append(row)
        level_sum = sum(sum(parts[name][:3]) for name in names if name in parts)
        rows.append(["sum", f"{level_sum:.3f}"] + ([f"{level_sum * copies:.3f}"] if copies > 1 else [])
                    + [share(level_sum, whole), share(level_sum * copies, total), "", "", "", ""])
        header = ["unit", "mW"] + ([f"x{copies} mW"] if copies > 1 else []) + \
            ["% of level", "% of total", "int %", "sw %", "leak %", "reg. clk mW"]
        title = ("top level, own logic by unit" if copies == 1 else "one tile by unit") + \
            " (reg. clk: register clock pin power of the unit, counted under register clock pins)"
        print_table(title, header, rows, output)

    # clock tree
    top_behind, top_sets = clock_sets(top)
    tile_behind, tile_sets = clock_sets(tile)
    rows = []
    for name in CLOCK_TREE:
        tile_value = sum(tile_parts[name][:3])
        rows.append([name, f"{sum(top_parts[name][:3]):.3f}", f"{tile_value:.3f}", f"{tile_value * tile_count:.3f}",
                     share(sum(top_parts[name][:3]) + tile_value * tile_count, total)])
    top_clock = sum(sum(top_parts[name][:3]) for name in CLOCK_TREE)
    tile_clock = sum(sum(tile_parts[name][:3]) for name in CLOCK_TREE)
    rows.append(["sum", f"{top_clock:.3f}", f"{tile_clock:.3f}", f"{tile_clock * tile_count:.3f}",
                 share(top_clock + tile_clock * tile_count, total)])
    rows.append(["% of the level's own power", share(top_clock, top_own), share(tile_clock, tile_mw),
                 share(tile_clock, tile_mw), ""])
    print_table("clock tree (mW)", ["part", "top", "one tile", f"{tile_count} tiles", "% of total"], rows, output)

    rows = []
    for level, sets, copies in ((top, top_sets, 1), (tile, tile_sets, tile_count)):
        free = level.activity["clk"][0]
        registers = sum(len(names) for names in sets.values())
        for label in ("clk, free running", "behind a clock gate", "clk_reg, free running", "not clocked (spares)"):
            names = sets.get(label, [])
            if not names:
                continue
            power = sum(level.clock_pins[name][1] for name in names)
            kept = sum(level.clock_pins[name][0] for name in names) / (len(names) * free)
            rows.append([level.name, label, len(names), share(len(names), registers), f"{power:.3f}",
                         f"{power * copies:.3f}", f"{kept:.4f}"])
    print_table("register clock pins by what clocks them (edges: clock edges at the pins against clk's)",
                ["level", "clock", "registers", "%", "mW", "mW, all copies", "edges"], rows, output)

    rows = []
    for level, sets, copies in ((top, top_sets, 1), (tile, tile_sets, tile_count)):
        by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for label, names in sets.items():
            for name in names:
                column = 0 if label == "behind a clock gate" else 2
                unit = level.classes[name]
                by_unit[unit][column] += 1
                by_unit[unit][column + 1] += level.clock_pins[name][1]
        for unit in sorted(by_unit, key=lambda unit: -(by_unit[unit][1] + by_unit[unit][3])):
            gated_count, gated_mw, other_count, other_mw = by_unit[unit]
            rows.append([level.name, unit, gated_count, f"{gated_mw:.3f}", other_count, f"{other_mw:.3f}",
                         f"{(gated_mw + other_mw) * copies:.3f}"])
    print_table("register clock pins by unit, gated or not (mW of one copy, and of all copies)",
                ["level", "unit", "gated", "mW", "not gated", "mW", "mW, all copies"], rows, output)

    # gates
    rows = []
    gated = 0
    for level, behind, copies in ((top, top_behind, 1), (tile, tile_behind, tile_count)):
        groups = defaultdict(list)
        for gate, registers in behind.items():
            groups[re.sub(r"\[\d+\]", "[*]", gate)].append((gate, registers))
        for group in sorted(groups):
            opens = [level.activity[f"{gate}.GCLK"][0] / level.activity[f"{gate}.CLK"][0]
                     for gate, _ in groups[group]]
            registers = sum(len(names) for _, names in groups[group])
            shown = f"{min(opens):.4f}" if max(opens) - min(opens) < 5e-5 else f"{min(opens):.4f} to {max(opens):.4f}"
            power = sum(level.clock_pins[name][1] for _, names in groups[group] for name in names)
            rows.append([level.name, group, len(groups[group]), registers, shown, f"{power:.3f}"])
            if max(opens) < 0.9999:
                gated += registers * copies
    print_table("clock gates (open: GCLK edges against CLK edges; mW: clock pins of the registers behind them)",
                ["level", "gate", "gates", "registers", "open", "mW"], rows, output)
    clocked = sum(len(names) for label, names in top_sets.items() if label != "not clocked (spares)") + \
        tile_count * sum(len(names) for label, names in tile_sets.items() if label != "not clocked (spares)")
    output.append(f"clocked registers behind a gate that is off in some cycles, both levels, all {tile_count} "
                  f"tiles: {gated} of {clocked} ({share(gated, clocked)} %)")
    output.append("")

    # SRAMs
    rows = []
    for name in srams:
        enable = top.activity[f"{name}.ce_in"][1]
        write = top.activity[f"{name}.we_in"][1]
        liberty = sum(top.instances[name][1:])
        clock = energy * top.activity[f"{name}.clk"][0] * 1e-9
        rows.append([name.split(".")[0], f"{enable - write:.4f}", f"{write:.4f}", f"{liberty:.3f}", f"{clock:.3f}",
                     f"{added.get('fakeram_256x128', 0.0):.3f}"])
    print_table(f"SRAMs (read, write: fraction of cycles, duty of ce_in less that of we_in and of we_in; "
                f"clk pin: {energy} pJ a clock edge in its Liberty)",
                ["bank", "read", "write", "Liberty mW", "of it at clk pin", "macro_mw"], rows, output)

    # workload
    clock_density = top.activity["clk"][0]
    cycles = top.report["figures"]["workload_ns"] / top.periods["clk"]
    gate = tile.activity["u_clock_gate.u_icg.GCLK"][0] / tile.activity["u_clock_gate.u_icg.CLK"][0]
    rows = [["clk cycles in the power window", f"{cycles:.0f}", "workload_ns / clk period of the power run"],
            ["clk edges a second", f"{clock_density:.5g}", "pin activity of clk"],
            ["tile datapath clock open (tiles compute)", f"{gate:.4f}", "tile gate, GCLK / CLK edges"],
            ["tile bc_valid high (rows broadcast)", f"{tile.activity['bc_valid'][1]:.4f}", "duty of the tile's bc_valid"]]
    print_table("workload activity in the power window (fractions of clk cycles)", ["figure", "value", "from"],
                rows, output)

    # leakage
    rows = []
    for level, copies in ((top, 1), (tile, tile_count)):
        leakage = Counter()
        cells = Counter()
        for name, (cell, internal, switching, leak) in level.instances.items():
            found = KIT_VT.search(cell)
            if found and not PHYSICAL.match(cell):
                leakage[VT_NAMES[found.group(1)]] += leak * 1e3
                cells[VT_NAMES[found.group(1)]] += 1
        for vt in ("RVT", "LVT", "SLVT"):
            rows.append([level.name if copies == 1 else f"{copies} x {level.name}", vt, cells[vt] * copies,
                         share(cells[vt], sum(cells.values())), f"{leakage[vt] * copies:.1f}",
                         share(leakage[vt], sum(leakage.values()))])
    sram_leakage = top_parts["fakeram_256x128"][2] * 1e3
    rows.append([f"{len(srams)} SRAMs", "-", len(srams), "-", f"{sram_leakage:.1f}", "-"])
    print_table("leakage by threshold (uW, at the power run's corner)",
                ["level", "Vt", "cells", "% of cells", "leakage uW", "% of level's cell leakage"], rows, output)

    # ranked
    ranked = []
    for name in units["stsr_tile"] + list(CLOCK_TREE):
        if name in tile_parts:
            ranked.append((f"tile {name}", sum(tile_parts[name][:3]) * tile_count))
    for name in units["stsr_top"] + list(CLOCK_TREE):
        if name in top_parts:
            ranked.append((f"top {name}", sum(top_parts[name][:3])))
    ranked.append(("SRAM clk pins, Liberty", sram_clock))
    ranked.append(("SRAM other pins and leakage, Liberty", sram_liberty - sram_clock))
    ranked.append(("SRAM power.macro_mw", sram_added))
    ranked.sort(key=lambda item: -item[1])
    rows = []
    running = 0.0
    for name, power in ranked:
        if power < 0.1:
            continue
        running += power
        rows.append([name, f"{power:.3f}", share(power, total), share(running, total)])
    print_table(f"parts of at least 0.1 mW, ranked (tile parts for all {tile_count} tiles)",
                ["part", "mW", "% of total", "running %"], rows, output)

    # checks
    failures = summary.check(output)
    if sram_clock > sram_liberty:
        failures.append(f"the SRAMs' clk pins take {sram_clock:.3f} mW, more than their {sram_liberty:.3f} mW")
    if failures:
        raise Refusal("; ".join(failures))
    output.append("power breakdown: classes add up at both levels")


if __name__ == "__main__":
    sys.exit(main())
