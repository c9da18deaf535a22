#!/usr/bin/env python3
# deliberate test bug: gives every resistor of one net in a built SPEF a new value
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="set the resistors of one SPEF net")
    parser.add_argument("spef")
    parser.add_argument("net")
    parser.add_argument("ohms", type=float)
    arguments = parser.parse_args()

    index = None
    section = None
    changed = 0
    temporary = arguments.spef + ".damaged"

    # Write a new file and rename it over the old one, so that a file linked
    # from the original build is never written through.
    with open(arguments.spef) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if index is None and len(words) == 2 and words[1] == arguments.net and words[0].startswith("*"):
                index = words[0]
            elif words and words[0] == "*D_NET":
                section = "net" if words[1] in (index, arguments.net) else None
            elif section and words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = {"*RES": "resistors", "*END": None}.get(words[0], "net")
            elif section == "resistors" and len(words) == 4:
                line = f"{words[0]} {words[1]} {words[2]} {arguments.ohms:g}\n"
                changed += 1
            target.write(line)
    if not changed:
        os.remove(temporary)
        sys.exit(f"spef_resistance: no resistor of net {arguments.net} in {arguments.spef}")
    os.replace(temporary, arguments.spef)
    print(f"spef_resistance: {changed} resistors of {arguments.net} set to {arguments.ohms:g} ohm")


if __name__ == "__main__":
    main()
