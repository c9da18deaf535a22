#!/usr/bin/env python3
# deliberate test bug: an output port of a built netlist is gated after its last buffer by another net
import os
import re
import sys

path, port, other = sys.argv[1:4]
text = open(path).read()
inner = "gate_after_output_flop_in"
if re.search(rf"\b(gate_after_output_flop|{inner})\b", text):
    sys.exit(f"gate_after_output_flop: {path} already has the gate")

# the one cell that drives the port
pin = re.compile(rf"\.(Y|Q|QN)\(\s*{re.escape(port)}\s*\)")
drivers = []
for cell in re.finditer(r"^\s*(\w+_ASAP7_75t_(\w+))\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    found = pin.search(cell.group(4))
    if found:
        drivers.append((cell, found))
if len(drivers) != 1:
    sys.exit(f"gate_after_output_flop: {len(drivers)} cells drive {port} in {path}")
cell, found = drivers[0]
if not re.search(rf"^\s*(input|output|wire)\b[^;]*[\s,]{re.escape(other)}\s*[,;]", text, re.M):
    sys.exit(f"gate_after_output_flop: no net {other} in {path}")

start = cell.start(4) + found.start()
end = cell.start(4) + found.end()
gate = (f" AND2x2_ASAP7_75t_{cell.group(2)} gate_after_output_flop (.A({inner}),\n"
        f"    .B({other}),\n    .Y({port}));\n")
header = text.index(";", text.index("module")) + 1
tail = text.rindex("endmodule")
text = (text[:header] + f"\n wire {inner};" + text[header:start] + f".{found.group(1)}({inner})"
        + text[end:tail] + gate + text[tail:])

# a new file renamed over the old one, so that a linked original is never written
temporary = path + ".gated"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, path)
print(f"gate_after_output_flop: {port} of {cell.group(3)} gated with {other}")
