#!/usr/bin/env python3
"""Pin-order file of a routed level, and its check against the pin constraint."""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "west", "south", "east")
OFF_LOCATION_UM = 0.5

# DEF orientations as turns of the shape around the pin's origin
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Refusal(Exception):
    pass


# DEF pins

def def_pins(path):
    """Die box and signal pins of a DEF, {name: [(layer, box)]}, in um with boxes as (x0, y0, x1, y1)."""
    if not path.is_file():
        raise Refusal(f"{path}: no such file")
    scale = None
    die = None
    lines = []
    declared = None
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if declared is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;$", text)
                if found:
                    scale = float(found.group(1))
                found = re.match(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;$", text)
                if found:
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                found = re.match(r"^PINS\s+(\d+)\s*;$", text)
                if found:
                    declared = int(found.group(1))
                continue
            if text.startswith("END PINS"):
                break
            lines.append((number, text))
        else:
            if declared is not None:
                raise Refusal(f"{path}: PINS section has no end")
    if scale is None or die is None or declared is None:
        raise Refusal(f"{path}: no UNITS, DIEAREA or PINS section")

    statements = []
    pending = []
    first = None
    for number, text in lines:
        if not text:
            continue
        if not pending:
            first = number
        pending.append(text)
        if text.endswith(";"):
            statements.append((first, " ".join(pending)[:-1]))
            pending = []
    if pending:
        raise Refusal(f"{path}:{first}: pin not closed by ';'")
    if len(statements) != declared:
        raise Refusal(f"{path}: PINS declares {declared} and holds {len(statements)}")

    pins = {}
    for number, statement in statements:
        name, power, shapes = parse_pin(statement, f"{path}:{number}")
        if power:
            continue
        pins[name] = [(layer, tuple(value / scale for value in box)) for layer, box in shapes]
    return tuple(value / scale for value in die), pins


def parse_pin(statement, where):
    """Name, whether it is a supply, and placed shapes of one DEF pin."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise Refusal(f"{where}: pin not understood: {statement[:80]}")
    name = words[1]
    power = False
    ports = []
    shapes = []
    place = None

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise Refusal(f"{where}: point not understood in pin {name}")
        return int(words[at + 1]), int(words[at + 2])

    at = 2
    while at < len(words):
        if words[at] != "+":
            raise Refusal(f"{where}: '{words[at]}' not understood in pin {name}")
        key = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if key in {"NET", "DIRECTION"}:
            at += 1
        elif key == "USE":
            power = power or words[at] in {"POWER", "GROUND"}
            at += 1
        elif key == "SPECIAL":
            power = True
        elif key == "PORT":
            if shapes or place:
                ports.append((shapes, place))
            shapes, place = [], None
        elif key == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in {"MASK", "SPACING", "DESIGNRULEWIDTH"}:
                at += 2
            (x0, y0), (x1, y1) = point(at), point(at + 4)
            shapes.append((layer, (x0, y0, x1, y1)))
            at += 8
        elif key in {"PLACED", "FIXED", "COVER"}:
            place = (point(at), words[at + 4])
            at += 5
        else:
            raise Refusal(f"{where}: '+ {key}' not understood in pin {name}")
    if shapes or place:
        ports.append((shapes, place))

    placed = []
    for port_shapes, port_place in ports:
        if port_place is None:
            if power:
                continue
            raise Refusal(f"{where}: pin {name} is not placed")
        (px, py), orientation = port_place
        if orientation not in TURNS:
            raise Refusal(f"{where}: orientation {orientation} of pin {name} not understood")
        turn = TURNS[orientation]
        for layer, (x0, y0, x1, y1) in port_shapes:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [px + x for x, _ in corners]
            ys = [py + y for _, y in corners]
            placed.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not placed and not power:
        raise Refusal(f"{where}: pin {name} has no shape")
    return name, power, placed


def edge_of(box, die):
    """The die edge that a shape touches, or None."""
    x0, y0, x1, y1 = box
    if y1 >= die[3]:
        return "north"
    if y0 <= die[1]:
        return "south"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return None


# pin-order file

def order_rows(die, pins):
    """(edge, position, pin, layer, x, y) of every pin, in order along each edge."""
    placed = []
    for name, shapes in pins.items():
        touching = [(layer, box) for layer, box in shapes if edge_of(box, die)]
        layer, box = (touching or shapes)[0]
        edge = edge_of(box, die) or "inside"
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        placed.append((edge, name, layer, x, y))
    rows = []
    for edge in EDGES + ("inside",):
        along = sorted((item for item in placed if item[0] == edge),
                       key=lambda item: (item[4], item[3]) if edge in {"west", "east"} else (item[3], item[4]))
        for position, (_, name, layer, x, y) in enumerate(along, 1):
            rows.append((edge, position, name, layer, x, y))
    return rows


def write_order(def_path, out_path):
    die, pins = def_pins(def_path)
    rows = order_rows(die, pins)
    lines = [
        f"# {def_path.stem} pin order, generated by scripts/pin_order.py from {def_path.name}",
        f"# die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um",
        "# Positions count from the west end of the north and south edges and from the south end",
        "# of the west and east edges. Centres are in um.",
        f"# {'edge':<6} {'position':>8}  {'pin':<16} {'layer':<5} {'x':>9} {'y':>9}",
    ]
    for edge, position, name, layer, x, y in rows:
        lines.append(f"{edge:<8} {position:>8}  {name:<16} {layer:<5} {x:>9.3f} {y:>9.3f}")
    out_path.write_text("\n".join(lines) + "\n")
    inside = [row[2] for row in rows if row[0] == "inside"]
    counts = ", ".join(f"{sum(1 for row in rows if row[0] == edge)} {edge}" for edge in EDGES)
    print(f"pin order: {len(rows)} pins ({counts}) written to {out_path}")
    if inside:
        print(f"pin order: {len(inside)} pins touch no edge: {' '.join(inside[:5])}")


def read_order(path):
    """Rows of a pin-order file as {pin: (edge, position, layer, x, y)} and the die box."""
    if not path.is_file():
        raise Refusal(f"{path}: no such file")
    rows = {}
    die = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = re.match(r"^# die (\S+) (\S+) (\S+) (\S+) um$", line)
        if found:
            die = tuple(float(value) for value in found.groups())
            continue
        if line.startswith("#") or not line.strip():
            continue
        found = re.match(r"^(north|west|south|east|inside)\s+(\d+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if not found:
            raise Refusal(f"{path}:{number}: line not understood: {line}")
        edge, position, name, layer, x, y = found.groups()
        if name in rows:
            raise Refusal(f"{path}:{number}: pin {name} stands twice")
        rows[name] = (edge, int(position), layer, float(x), float(y))
    if die is None:
        raise Refusal(f"{path}: no die line")
    if not rows:
        raise Refusal(f"{path}: no pins")
    return die, rows


# pin rules, as the constraint gives them

def read_rules(path):
    """Ports, fixed locations, edge regions and excluded edges written by scripts/pin_rules.tcl."""
    if not path.is_file():
        raise Refusal(f"{path}: no such file")
    rules = {"die": None, "ports": set(), "fixed": {}, "regions": {}, "excluded": set(), "forbidden": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "die" and len(words) == 5:
                rules["die"] = tuple(float(value) for value in words[1:])
            elif words[0] == "port" and len(words) == 2:
                rules["ports"].add(words[1])
            elif words[0] == "fixed" and len(words) == 5:
                rules["fixed"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "region" and len(words) == 5:
                low, high = (None if value == "*" else float(value) for value in words[3:5])
                if words[2] not in EDGES:
                    raise ValueError
                rules["regions"][words[1]] = (words[2], low, high)
            elif words[0] == "exclude" and len(words) == 2 and words[1] in EDGES:
                rules["excluded"].add(words[1])
            elif words[0] == "forbid" and len(words) == 4 and words[1] in EDGES:
                rules["forbidden"].append((words[1], float(words[2]), float(words[3])))
            else:
                raise ValueError
        except ValueError:
            raise Refusal(f"{path}:{number}: rule not understood: {line}") from None
    if rules["die"] is None or not rules["ports"]:
        raise Refusal(f"{path}: no die or no ports (did the constraint run?)")
    return rules


def nearest_edge(x, y, die):
    gaps = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}
    return min(gaps, key=gaps.get)


def along(edge, x, y):
    return x if edge in {"north", "south"} else y


def check_order(order_path, rules_path):
    die, rows = read_order(order_path)
    rules = read_rules(rules_path)
    failures = []

    if any(abs(a - b) > 0.001 for a, b in zip(die, rules["die"])):
        failures.append(f"the file's die {die} is not the constraint's {rules['die']}")

    missing = sorted(rules["ports"] - set(rows))
    extra = sorted(set(rows) - rules["ports"])
    if missing:
        failures.append(f"{len(missing)} ports have no line: {' '.join(missing[:5])}")
    if extra:
        failures.append(f"{len(extra)} pins are no port of the design: {' '.join(extra[:5])}")
    for name in sorted(rows):
        if rows[name][0] == "inside":
            failures.append(f"{name} touches no edge")

    # fixed locations and their order along each edge
    expected_edge = {}
    for name, (layer, x, y) in rules["fixed"].items():
        edge = nearest_edge(x, y, rules["die"])
        expected_edge[name] = edge
        if name not in rows:
            continue
        got_edge, _, got_layer, got_x, got_y = rows[name]
        if got_edge != edge:
            failures.append(f"{name} stands on the {got_edge} edge, the constraint fixes it on the {edge} edge")
            continue
        if got_layer != layer:
            failures.append(f"{name} is on {got_layer}, the constraint fixes {layer}")
        offset = abs(along(edge, got_x, got_y) - along(edge, x, y))
        if offset > OFF_LOCATION_UM:
            failures.append(f"{name} stands {offset:.3f} um from its fixed location")
    for edge in EDGES:
        wanted = sorted((name for name, got in expected_edge.items() if got == edge),
                        key=lambda name: along(edge, *rules["fixed"][name][1:]))
        wanted = [name for name in wanted if name in rows and rows[name][0] == edge]
        placed = sorted(wanted, key=lambda name: rows[name][1])
        for want, got in zip(wanted, placed):
            if want != got:
                failures.append(f"{edge} edge out of order: {got} stands at position {rows[got][1]}, "
                                f"where the constraint puts {want}")
                break
        if wanted:
            print(f"pin order: {len(wanted)} fixed pins on the {edge} edge, from {wanted[0]} to {wanted[-1]}")

    # edge regions, then the free ports
    for name, (edge, low, high) in sorted(rules["regions"].items()):
        if name in rules["fixed"] or name not in rows:
            continue
        got_edge, _, _, x, y = rows[name]
        if got_edge != edge:
            failures.append(f"{name} stands on the {got_edge} edge, the constraint puts it on the {edge} edge")
        elif (low is not None and along(edge, x, y) < low) or (high is not None and along(edge, x, y) > high):
            failures.append(f"{name} stands outside {low} to {high} um of the {edge} edge")
    free = [name for name in rows if name not in rules["fixed"] and name not in rules["regions"]]
    for name in sorted(free):
        if rows[name][0] in rules["excluded"]:
            failures.append(f"{name} stands on the {rows[name][0]} edge, which the constraint excludes")
    for name in sorted(rows):
        if name in rules["fixed"]:
            continue
        edge, _, _, x, y = rows[name]
        for forbidden_edge, low, high in rules["forbidden"]:
            if edge == forbidden_edge and low <= along(edge, x, y) <= high:
                failures.append(f"{name} stands in the excluded stretch {low} to {high} um of the {edge} edge")

    # Every pin of the block is fixed by the constraint, since the chip routes
    # to a fixed pin list.
    unfixed = sorted(name for name in rules["ports"] if name not in rules["fixed"])
    if unfixed:
        failures.append(f"{len(unfixed)} ports are not fixed by the constraint: {' '.join(unfixed[:5])}")

    print(f"pin order: {len(rows)} pins, {len(rules['fixed'])} fixed, {len(rules['regions'])} held to an edge, "
          f"{len(free)} free{' of the ' + ', '.join(sorted(rules['excluded'])) + ' edges' if rules['excluded'] else ''}")
    for failure in failures:
        print(f"pin order: {failure}")
    print(f"PIN ORDER {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the pin-order file of a DEF")
    write.add_argument("--def", dest="def_file", type=Path, required=True)
    write.add_argument("-o", "--out", type=Path, required=True)
    check = modes.add_parser("check", help="check a pin-order file against the rules of the pin constraint")
    check.add_argument("--order", type=Path, required=True)
    check.add_argument("--rules", type=Path, required=True)
    args = parser.parse_args()
    try:
        if args.mode == "write":
            write_order(args.def_file, args.out)
            return 0
        return check_order(args.order, args.rules)
    except Refusal as refusal:
        print(f"pin order: cannot run: {refusal}", file=sys.stderr)
        print("PIN ORDER FAIL", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
