#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_shift_arc.py
# Liberty copy with one clock-to-output arc moved
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True, help="output pin whose rising_edge arc is moved")
    parser.add_argument("--ps", type=float, required=True, help="shift of cell_rise and cell_fall, in ps")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    if not any(re.fullmatch(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        print(f"FAIL {args.source}: time unit is not 1ps")
        return 1

    in_pin = in_arc = False
    table = None
    shifted = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped == f'pin("{args.pin}") {{':
            in_pin = True
        elif in_pin and stripped.startswith("pin("):
            in_pin = False
        elif in_pin and stripped == "timing_type : rising_edge;":
            in_arc = True
        elif in_arc and re.match(r"(cell_rise|cell_fall)\(", stripped):
            table = stripped
        elif in_arc and stripped.startswith(("rise_transition(", "fall_transition(")):
            table = None
        elif table and stripped.startswith("values("):
            figures = re.fullmatch(r'values\("([^"]*)"\);', stripped)
            if not figures:
                print(f"FAIL {args.source} line {number + 1}: a table of more than one row")
                return 1
            values = [float(value) + args.ps for value in figures.group(1).split(",")]
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
            shifted += 1
            table = None
            if shifted == 2:
                in_pin = in_arc = False

    if shifted != 2:
        print(f"FAIL {args.source}: found {shifted} of the two delay tables of {args.pin}'s rising_edge arc")
        return 1
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.target}: {args.pin} clock to output moved by {args.ps:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
