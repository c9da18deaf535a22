#!/usr/bin/env python3
# deliberate test bug: adds a delay to one table of one arc in a built Liberty view
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="shift one Liberty table")
    parser.add_argument("liberty")
    parser.add_argument("pin")
    parser.add_argument("timing_type", help="setup_rising, rising_edge and so on")
    parser.add_argument("table", help="rise_constraint, cell_rise and so on")
    parser.add_argument("delta", type=float, help="in the library's time unit")
    arguments = parser.parse_args()

    lines = open(arguments.liberty).read().split("\n")
    pin = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)')
    in_pin = in_arc = in_table = False
    changed = None
    for number, line in enumerate(lines):
        if pin.match(line):
            in_pin = True
        elif in_pin and re.match(r"^\s*pin\s*\(", line):
            break
        elif in_pin and re.match(r"^\s*timing\s*\(", line):
            in_arc = in_table = False
        elif in_pin and re.match(rf"^\s*timing_type\s*:\s*{arguments.timing_type}\s*;", line):
            in_arc = True
        elif in_arc and re.match(rf"^\s*{arguments.table}\s*\(", line):
            in_table = True
        elif in_table and re.match(r"^\s*values\s*\(", line):
            shifted = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?",
                             lambda value: f"{float(value.group(0)) + arguments.delta:.5f}", line)
            lines[number] = shifted
            changed = (line.strip(), shifted.strip())
            break
    if changed is None:
        sys.exit(f"shift_arc: no {arguments.table} of a {arguments.timing_type} arc on pin {arguments.pin}")

    # a new file renamed over the old one, so that a linked original is never written
    temporary = arguments.liberty + ".shifted"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, arguments.liberty)
    print(f"shift_arc: {arguments.pin} {arguments.timing_type} {arguments.table} from {changed[0]} to {changed[1]}")


if __name__ == "__main__":
    main()
