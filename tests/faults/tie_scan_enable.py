#!/usr/bin/env python3
# deliberate test bug: the first scan flop of a built netlist gets its scan enable tied low
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()
flop = re.search(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"tie_scan_enable: no scan flop in {path}")
pins, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"tie_scan_enable: {flop.group(1)} has {count} SE pins")

# a new file renamed over the old one, so that a linked original is never written
temporary = path + ".tied"
with open(temporary, "w") as handle:
    handle.write(text[:flop.start(2)] + pins + text[flop.end(2):])
os.replace(temporary, path)
print(f"tie_scan_enable: SE of {flop.group(1)} tied to 0")
