#!/usr/bin/env python3
"""Scan shift simulation of a level: set-up of the testbench inputs, and the verdict on its log."""

import argparse
import json
import re
import sys
from pathlib import Path

# Kit cells that pass a chain link on, and whether they invert it
LINK_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
VT_SUFFIX = re.compile(r"(_ASAP7_75t_)(SL|L)\b")
# Inputs that shift mode holds high
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "rst_reg_n"}
CLOCKS = {"clk", "clk_reg"}


class Refusal(Exception):
    pass


# netlist reading

def identifier(text, at):
    """The identifier or escaped identifier that starts at text[at], and where it ends."""
    if text[at] == "\\":
        end = at
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[at + 1:end], end
    found = re.compile(r"[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?").match(text, at)
    if not found:
        raise Refusal(f"no name at: {text[at:at + 40]!r}")
    return re.sub(r"\s+", "", found.group(0)), found.end()


def skip_space(text, at):
    while at < len(text) and text[at].isspace():
        at += 1
    return at


def expression(text, at):
    """Nets of a connection, most significant first, up to its closing parenthesis."""
    at = skip_space(text, at)
    if text[at] == ")":
        return [], at
    if text[at] == "{":
        nets = []
        at += 1
        while True:
            part, at = expression(text, at)
            nets.extend(part)
            at = skip_space(text, at)
            if text[at] == ",":
                at += 1
                continue
            if text[at] == "}":
                return nets, at + 1
            raise Refusal(f"concatenation not understood at: {text[at:at + 40]!r}")
    constant = re.compile(r"(\d+)?'[bBhHdD][0-9a-fA-FxXzZ_]+").match(text, at)
    if constant:
        return [f"const:{constant.group(0)}"], constant.end()
    name, at = identifier(text, at)
    return [name], at


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def port_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(found.group(1).lstrip("\\"))
        body = found.group(2)
        header, _, body = body.partition(";")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in {"input", "output", "inout"}:
                declared = re.match(r"^(input|output|inout)\s+(wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, flags=re.S)
                width = (int(declared.group(4)), int(declared.group(5))) if declared.group(3) else None
                for name in declared.group(6).split(","):
                    module.ports[name.strip().lstrip("\\")] = (word, width)
                continue
            if word in {"wire", "reg", "supply0", "supply1", "tri"}:
                continue
            if word == "assign":
                target, at = expression(statement, len("assign"))
                at = skip_space(statement, at)
                if statement[at] != "=":
                    raise Refusal(f"{path}: assignment not understood: {statement[:80]}")
                source, _ = expression(statement, at + 1)
                module.assigns.extend(zip(source, target))
                continue
            master, at = identifier(statement, 0)
            at = skip_space(statement, at)
            name, at = identifier(statement, at)
            at = skip_space(statement, at)
            if statement[at] != "(":
                raise Refusal(f"{path}: instance not understood: {statement[:80]}")
            pins = {}
            at += 1
            while True:
                at = skip_space(statement, at)
                if statement[at] == ")":
                    break
                if statement[at] == ",":
                    at += 1
                    continue
                if statement[at] != ".":
                    raise Refusal(f"{path}: connection of {name} not understood: {statement[at:at + 40]!r}")
                pin, at = identifier(statement, at + 1)
                at = skip_space(statement, at)
                if statement[at] != "(":
                    raise Refusal(f"{path}: connection of {name}.{pin} not understood")
                nets, at = expression(statement, at + 1)
                at = skip_space(statement, at)
                if statement[at] != ")":
                    raise Refusal(f"{path}: connection of {name}.{pin} not closed")
                at += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            module.instances.append((master, name, pins))
        modules[module.name] = module
    if not modules:
        raise Refusal(f"{path}: no module")
    return modules


# chain tracing

def loads_of(module):
    loads = {}
    for master, name, pins in module.instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))
    for source, target in module.assigns:
        loads.setdefault(source, []).append(("assign", target, "A", {"A": source, "Y": target}))
    return loads


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {name: loads_of(module) for name, module in modules.items()}
        self.blocks = {}

    def next_stop(self, module, net):
        """The next scan input, block or scan output behind a net, through buffers and inverters."""
        loads = self.loads[module.name]
        outputs = {bit for name, (direction, width) in module.ports.items() if direction == "output"
                   for bit in port_bits(name, width)}
        links = []
        ports = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, inverted = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for master, name, pin, pins in loads.get(net, []):
                if pin == "SI" and SCAN_FLOP.match(master):
                    links.append(("flop", name, pins.get("QN"), inverted))
                elif master in self.modules and pin == "scan_in":
                    links.append(("block", name, pins.get("scan_out"), inverted, master))
                elif (master == "assign" or LINK_CELLS.match(master)) and pin == "A" and pins.get("Y"):
                    frontier.append((pins["Y"], inverted ^ bool(INVERTERS.match(master))))
            if net in outputs:
                ports.append(("port", net, None, inverted))
        if len(links) > 1:
            raise Refusal(f"the chain forks behind {net} in {module.name}: {' '.join(link[1] for link in links)}")
        ports.sort(key=lambda port: not port[1].startswith("scan_out"))
        return (links + ports or [None])[0]

    def trace(self, module, start):
        """Flops, inverters, blocks passed and the output port of the chain from a net."""
        flops = 0
        inverters = 0
        blocks = []
        net = start
        for _ in range(1_000_000):
            stop = self.next_stop(module, net)
            if stop is None:
                return flops, inverters, blocks, None
            inverters += stop[3]
            if stop[0] == "port":
                return flops, inverters, blocks, stop[1]
            if stop[0] == "flop":
                flops += 1
            else:
                inner_flops, inner_inverters, inner_blocks, ending = self.block_chain(stop[4])
                if ending is None:
                    return flops, inverters, blocks, None
                flops += inner_flops
                inverters += inner_inverters
                blocks.append(stop[1])
            net = stop[2]
            if net is None:
                return flops, inverters, blocks, None
        raise Refusal(f"the chain from {start} does not end")

    def block_chain(self, name):
        if name not in self.blocks:
            self.blocks[name] = self.trace(self.modules[name], "scan_in")
        return self.blocks[name]


def read_report(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[3].isdigit():
            raise Refusal(f"{path}:{number}: chain line not understood: {line}")
        chains.append({"input": fields[0], "output": fields[1], "clock": fields[2], "length": int(fields[3])})
    if not chains:
        raise Refusal(f"{path}: no chain")
    return chains


# set-up

def prepare(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = [(options.level, Path(options.netlist), Path(options.chains))]
    for item in options.block or []:
        name, _, rest = item.partition("=")
        netlist, _, report = rest.partition(",")
        if not report:
            raise Refusal(f"{item}: give NAME=NETLIST,CHAINS")
        sources.append((name, Path(netlist), Path(report)))
    for name, netlist, report in sources:
        for path in (netlist, report):
            if not path.is_file():
                raise Refusal(f"{name}: {path} does not exist")

    modules = {}
    reports = {}
    texts = []
    for name, netlist, report in sources:
        found = read_netlist(netlist)
        if name not in found:
            raise Refusal(f"{netlist}: no module {name}")
        modules[name] = found[name]
        reports[name] = read_report(report)
        # Every threshold flavour runs on the kit's RVT model, since the
        # flavours differ only in timing.
        texts.append(VT_SUFFIX.sub(r"\1R", netlist.read_text()))
    (out / "netlist.v").write_text("\n".join(texts))

    level = modules[options.level]
    tracer = Tracer(modules)
    reported = {chain["input"]: chain for chain in reports[options.level]}
    block_lengths = {name: sum(chain["length"] for chain in reports[name]) for name in modules if name != options.level}
    scan_inputs = [bit for name, (direction, width) in level.ports.items()
                   if direction == "input" and name.startswith("scan_in") for bit in port_bits(name, width)]
    scan_inputs.sort(key=lambda bit: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", bit)])
    if not scan_inputs:
        raise Refusal(f"{options.level} has no scan input")

    chains = []
    for scan_input in scan_inputs:
        flops, inverters, blocks, ending = tracer.trace(level, scan_input)
        if scan_input in reported:
            chain = reported[scan_input]
            length = chain["length"]
            clock = chain["clock"]
            if ending != chain["output"]:
                raise Refusal(f"{scan_input}: the netlist leads to {ending}, the report to {chain['output']}")
        elif blocks:
            masters = [master_of(level, block) for block in blocks]
            own = flops - sum(tracer.block_chain(master)[0] for master in masters)
            length = own + sum(block_lengths[master] for master in masters)
            clock = "through " + " ".join(blocks)
            if ending is None:
                raise Refusal(f"{scan_input}: the chain through {' '.join(blocks)} reaches no scan output")
        else:
            raise Refusal(f"{scan_input} is in no chain report and reaches no block")
        if flops != length:
            raise Refusal(f"{scan_input}: the netlist holds {flops} flops on the chain, the report {length}")
        chains.append({"input": scan_input, "output": ending, "clock": clock, "length": length,
                       "inverts": (flops + inverters) % 2, "inverters": inverters})

    missing = set(reported) - {chain["input"] for chain in chains}
    if missing:
        raise Refusal(f"reported chains without a scan input port: {' '.join(sorted(missing))}")
    (out / "expect.json").write_text(json.dumps(chains, indent=1) + "\n")

    # chain package
    count = len(chains)
    package = [
        "package scan_chains;",
        f"  localparam int COUNT = {count};",
        f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        "  localparam int LENGTH [COUNT] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "  localparam bit INVERTS [COUNT] = '{" + ", ".join(f"1'b{chain['inverts']}" for chain in chains) + "};",
        "  localparam string NAME [COUNT] = '{" + ", ".join(f'"{chain["input"]}"' for chain in chains) + "};",
        "endpackage",
    ]
    (out / "scan_chains.sv").write_text("\n".join(package) + "\n")

    # wrapper
    lines = [
        "module scan_dut (",
        "  input wire clock,",
        f"  input wire [{count - 1}:0] chain_in,",
        f"  output wire [{count - 1}:0] chain_out",
        ");",
        "",
    ]
    connections = []
    for name, (direction, width) in level.ports.items():
        size = 1 if width is None else abs(width[0] - width[1]) + 1
        if name.startswith("scan_in") or name.startswith("scan_out"):
            lines.append(f"  wire {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
            connections.append(f"    .{name} ({name})")
        elif direction == "output":
            connections.append(f"    .{name} ()")
        elif name in CLOCKS:
            connections.append(f"    .{name} (clock)")
        elif name in HELD_HIGH:
            connections.append(f"    .{name} (1'b1)")
        else:
            connections.append(f"    .{name} ({size}'d0)")
    lines.append("")
    for index, chain in enumerate(chains):
        lines.append(f"  assign {chain['input']} = chain_in[{index}];")
        lines.append(f"  assign chain_out[{index}] = {chain['output']};")
    lines.append("")
    lines.append(f"  {options.level} u_level (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    (out / "scan_dut.v").write_text("\n".join(lines) + "\n")

    models = sorted(Path(options.models).glob("asap7sc7p5t_*.v")) + [Path(options.models) / "empty.v"]
    if len(models) < 2:
        raise Refusal(f"{options.models}: no cell models")
    files = [str(path) for path in models] + [str(path) for path in options.extra]
    files += [str(out / "netlist.v"), str(out / "scan_chains.sv"), str(out / "scan_dut.v"), options.testbench]
    (out / "files.f").write_text("\n".join(files) + "\n")
    for chain in chains:
        print(f"{chain['input']} -> {chain['output']}: {chain['length']} flops, {chain['inverters']} inverting links, "
              f"{'inverting' if chain['inverts'] else 'true'} ({chain['clock']})")
    return 0


def master_of(level, instance):
    for master, name, pins in level.instances:
        if name == instance:
            return master
    raise Refusal(f"no instance {instance}")


# verdict

def judge(options):
    out = Path(options.out)
    chains = json.loads((out / "expect.json").read_text())
    log = Path(options.log)
    if not log.is_file():
        raise Refusal(f"{log} does not exist")
    pattern = re.compile(r"^chain (\S+): length (\d+) of (\d+), (inverted|true) of (inverted|true), "
                         r"pattern (intact|damaged): (PASS|FAIL)$")
    results = {}
    closing = None
    for line in log.read_text().splitlines():
        text = line.strip()
        if text.startswith("chain "):
            found = pattern.match(text)
            if not found:
                raise Refusal(f"{log}: line not understood: {text}")
            results[found.group(1)] = found.groups()
        elif text.startswith("SCAN SHIFT "):
            closing = text
    failures = []
    for chain in chains:
        result = results.get(chain["input"])
        if result is None:
            failures.append(f"{chain['input']}: no result in the log")
            continue
        _, length, expected, polarity, _, intact, verdict = result
        want = "inverted" if chain["inverts"] else "true"
        if int(expected) != chain["length"] or int(length) != chain["length"] or polarity != want \
                or intact != "intact" or verdict != "PASS":
            failures.append(f"{chain['input']}: length {length} of {chain['length']}, {polarity} of {want}, "
                            f"pattern {intact}")
    if closing != f"SCAN SHIFT PASS: {len(chains)} chains":
        failures.append(f"closing line: {closing or 'none'}")
    for failure in failures:
        print(f"scan shift: {failure}")
    print(f"{options.level}: {len(chains)} chains, {len(failures)} faults: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--block", action="append", metavar="NAME=NETLIST,CHAINS")
    setup.add_argument("--models", required=True, help="folder of the kit's cell models")
    setup.add_argument("--extra", nargs="*", default=[], help="macro models")
    setup.add_argument("--testbench", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    options = parser.parse_args()
    try:
        return prepare(options) if options.command == "prepare" else judge(options)
    except (Refusal, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
