"""Copy of a kit SEQ Liberty with the clock gates' falling CLK-to-GCLK arc made unconditional.

The kit gives each ICG cell an unconditional rising arc and a falling arc
under (ENA) + (!ENA * SE). OpenSTA takes an arc without a condition for the
default of its pin pair and drops it where another arc of that pair has a
condition that case analysis makes true. With SE or ENA held at 1 the gate
then passes only the falling edge. Without the condition both arcs stay,
as in sign-off's own copy of the kit's Liberty.
"""

import argparse
import os
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def convert(lines):
    cell = None
    gating = set()
    pin = None
    timing_type = None
    edits = {}
    output = []
    for line in lines:
        text = line.strip()
        match = re.match(r"cell \((\S+)\)", text)
        if match:
            cell = match.group(1)
            pin = None
        if text.startswith("clock_gating_integrated_cell"):
            gating.add(cell)
        match = re.match(r"pin \((\w+)\)", text)
        if match:
            pin = match.group(1)
        if text.startswith("timing ()"):
            timing_type = None
        match = re.match(r"timing_type : (\w+);", text)
        if match:
            timing_type = match.group(1)
        if text == CONDITION and cell in gating and pin == "GCLK" and timing_type == "combinational_fall":
            edits[cell] = edits.get(cell, 0) + 1
            continue
        output.append(line)
    return output, gating, edits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="kit SEQ Liberty")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # The copy never goes beside the kit's own files.
    folders = {os.path.realpath(os.path.dirname(os.path.abspath(path))) for path in (arguments.liberty, arguments.output)}
    if len(folders) == 1:
        print(f"clock gate liberty: cannot run: {arguments.output} is in the folder of {arguments.liberty}", file=sys.stderr)
        return 2
    try:
        with open(arguments.liberty) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"clock gate liberty: cannot run: {error}", file=sys.stderr)
        return 2
    output, gating, edits = convert(lines)
    if not gating:
        print(f"clock gate liberty: {arguments.liberty} has no clock gate cell", file=sys.stderr)
        return 1
    wrong = sorted(cell for cell in gating if edits.get(cell) != 1)
    if wrong:
        print(f"clock gate liberty: {arguments.liberty}: no single conditional falling GCLK arc in {', '.join(wrong)}",
              file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"clock gate liberty: {len(edits)} clock gates in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
