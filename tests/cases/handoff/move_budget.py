#!/usr/bin/env python3
"""Copy a hand-off SDC with the budget of one port delay moved."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--command", choices=("set_input_delay", "set_output_delay"), required=True)
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--port", required=True, help="a port that the statement names")
    parser.add_argument("--ps", type=float, required=True)
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.sdc.is_file():
        print(f"move budget: cannot run: {args.sdc}: no such file", file=sys.stderr)
        return 2

    # Statements run on over lines that end in a backslash.
    statements = re.split(r"(?<!\\)\n", args.sdc.read_text())
    pattern = re.compile(rf"^({args.command} -clock \S+ -{args.side} )(-?\d+\.\d+)( .*)$", re.S)
    moved = 0
    for index, statement in enumerate(statements):
        match = pattern.match(statement)
        ports = re.search(r"\[get_ports (\{[^}]*\}|[^\s\]]+)\]", re.sub(r"\\\n\s*", " ", statement))
        if match and ports and args.port in ports.group(1).strip("{}").split():
            statements[index] = f"{match.group(1)}{float(match.group(2)) + args.ps:.2f}{match.group(3)}"
            moved += 1
    if moved != 1:
        print(f"move budget: cannot run: {moved} statements {args.command} -{args.side} name {args.port}", file=sys.stderr)
        return 2
    args.out.write_text("\n".join(statements))
    return 0


if __name__ == "__main__":
    sys.exit(main())
