#!/usr/bin/env python3
"""Copies a flat netlist and its SPEF with every '/' inside a name replaced.

Used by scripts/abutted_timing.tcl. OpenSTA's SPEF reader can't find, from the
top of a two-instance wrapper, a pin of a flat instance whose own name holds
the divider (u_upper + u_column_slice/wire1644): it drops that pin's parasitics.
With the names rewritten alike in both files, every name is one level below its
instance. The script stops when the replacement already occurs in a name.

usage: flat_names.py NETLIST SPEF OUT_NETLIST OUT_SPEF
"""
import re
import sys

TOKEN = "_sl_"


def fail(message):
    print(f"flat_names: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: flat_names.py NETLIST SPEF OUT_NETLIST OUT_SPEF")
    netlist, spef, out_netlist, out_spef = sys.argv[1:]
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"can't read {netlist}: {error}")
    if TOKEN in text:
        fail(f"{netlist} already holds '{TOKEN}'")
    count = 0

    def escaped(match):
        nonlocal count
        if "/" in match.group(1):
            count += 1
        return "\\" + match.group(1).replace("/", TOKEN)

    text = re.sub(r"\\(\S+)", escaped, text)
    open(out_netlist, "w").write(text)

    mapped = 0
    try:
        source = open(spef)
    except OSError as error:
        fail(f"can't read {spef}: {error}")
    with source, open(out_spef, "w") as out:
        section = "header"
        for line in source:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and (line.startswith("*PORTS") or line.startswith("*D_NET")):
                section = "nets"
            if section == "map" and line.startswith("*") and "/" in line:
                if TOKEN in line:
                    fail(f"{spef} already holds '{TOKEN}'")
                index, _, name = line.partition(" ")
                # OpenROAD's SPEF escapes a '/' that is part of a flat name
                line = index + " " + name.replace("\\/", TOKEN).replace("/", TOKEN)
                mapped += 1
            out.write(line)
    if section != "nets":
        fail(f"{spef}: no name map followed by nets")
    print(f"flat_names: {count} netlist names and {mapped} SPEF names rewritten")


if __name__ == "__main__":
    main()
