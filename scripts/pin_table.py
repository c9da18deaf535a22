#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_match

BEGIN = ".. pin table begin"
END = ".. pin table end"
EDGES = ("west", "east", "south and north", "over the core")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def directions(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
        found[pin.group(1)] = DIRECTIONS.get(direction.group(1), direction.group(1).lower()) if direction else "?"
    return found


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(shapes, die):
    x0, y0, x1, y1 = die
    layer, left, bottom, right, top = shapes[0]
    if len(shapes) > 1:
        return "over the core", None
    if left == x0:
        return "west", (bottom + top) / 2
    if right == x1:
        return "east", (bottom + top) / 2
    if bottom == y0:
        return "south", (left + right) / 2
    if top == y1:
        return "north", (left + right) / 2
    return "inside", None


def bus_label(base, bits):
    if bits == [None]:
        return f"``{base}``"
    return f"``{base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``"


def runs(entries, positions):
    """splits a port into runs of bits with no other pin between them"""
    entries = sorted(entries, key=lambda entry: (entry[0] is None, entry[0] or 0))
    result = [[entries[0]]]
    for entry in entries[1:]:
        low, high = sorted((result[-1][-1][1], entry[1]))
        between = [position for position in positions if low < position < high]
        if between or abs(entry[0] - result[-1][-1][0]) != 1:
            result.append([entry])
        else:
            result[-1].append(entry)
    return result


def offsets(run):
    first, last = run[0][1], run[-1][1]
    if len(run) == 1:
        return f"{first:.3f}", ""
    steps = sorted({abs(b[1] - a[1]) for a, b in zip(run, run[1:])})
    step = f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"
    return f"{first:.3f} to {last:.3f}", step


def table(path):
    die, pins, units_per_nm = pin_match.lef_pins(path, None)
    count, worst, misses = pin_match.check(die, pins, units_per_nm)
    if misses or not count:
        raise pin_match.Miss(f"{path}: pin_match finds {len(misses)} misses: " + "; ".join(misses[:5]))
    direction = directions(path)

    ports = {}
    positions = {edge: [] for edge in ("west", "east", "south", "north")}
    for name, shapes in pins.items():
        edge, position = edge_of(shapes, die)
        if edge == "inside":
            raise pin_match.Miss(f"{path}: pin {name} touches no edge")
        base, bit = split_name(name)
        layer = "/".join(sorted({shape[0] for shape in shapes}))
        ports.setdefault((edge, base), []).append((bit, position, layer, direction.get(name, "?")))
        if position is not None:
            positions[edge].append(position)

    rows = {edge: [] for edge in EDGES}
    for (edge, base), entries in sorted(ports.items()):
        if edge == "north":
            continue
        if edge == "over the core":
            centres = [(shape[1] + shape[3]) / 2 for shape in pins[base]]
            run = [(None, centre) for centre in sorted(centres)]
            offset, step = offsets(run)
            rows[edge].append((run[0][1], [f"``{base}``", entries[0][3], entries[0][2], offset, step]))
            continue
        for run in runs(entries, positions[edge]):
            bits = [entry[0] for entry in run]
            layers = {entry[2] for entry in run}
            directions_seen = {entry[3] for entry in run}
            offset, step = offsets(run)
            label = bus_label(base, bits)
            if edge == "south":
                partner = pin_match.partner(f"{base}[{bits[0]}]" if bits[0] is not None else base)
                north_base, _ = split_name(partner)
                north = ports[("north", north_base)]
                north_direction = {entry[3] for entry in north}
                label = f"{label}, {bus_label(north_base, bits)}"
                direction_text = f"{'/'.join(sorted(directions_seen))}, {'/'.join(sorted(north_direction))}"
                rows["south and north"].append((run[0][1], [label, direction_text, "/".join(sorted(layers)),
                                                            offset, step]))
            else:
                rows[edge].append((run[0][1], [label, "/".join(sorted(directions_seen)), "/".join(sorted(layers)),
                                               offset, step]))
    return die, count, worst, rows, pins


def shape_sizes(pins):
    sizes = {}
    for name, shapes in pins.items():
        if len(shapes) != 1:
            continue
        layer, left, bottom, right, top = shapes[0]
        sizes.setdefault(layer, set()).add(tuple(sorted((right - left, top - bottom))))
    parts = []
    for layer, found in sorted(sizes.items()):
        text = " or ".join(f"{width} um wide and {depth} um deep" for width, depth in sorted(found))
        parts.append(f"{layer} {text}")
    return ", ".join(parts)


def supply_extent(pins):
    shapes = [shape for name in ("VDD", "VSS") for shape in pins.get(name, [])]
    if not shapes:
        return ""
    widths = sorted({shape[3] - shape[1] for shape in shapes})
    bottom = min(shape[2] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    return (f"The supply straps are {' or '.join(str(width) for width in widths)} um wide and run from y = "
            f"{bottom} to {top} um, clear of the north and south edges.")


def render(path, die, count, worst, rows, pins):
    header = ["pins", "direction", "layer", "offset (um)", "step (um)"]
    paragraph = (f"The outline is {die[2] - die[0]} um by {die[3] - die[1]} um. Offsets are pin centre lines "
                 "in um from the south-west corner, along y on the west and east edges, and along x on the "
                 "south and north edges and for the supply straps. A south pin and its north partner share "
                 f"one row, with the south direction first. Signal pin shapes are {shape_sizes(pins)}. "
                 f"{supply_extent(pins)} The check of ``scripts/pin_match.py`` on the same file found "
                 f"{count} pairs, with the largest x offset between partners {worst} nm.")
    lines = [f"{BEGIN}: generated by scripts/pin_table.py from {os.path.basename(path)}, do not edit by hand",
             "", textwrap.fill(paragraph, 80), ""]
    for edge in EDGES:
        if not rows[edge]:
            continue
        body = [cells for _, cells in sorted(rows[edge], key=lambda row: row[0])]
        widths = [max(len(header[index]), *(len(cells[index]) for cells in body)) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [f".. rubric:: {edge.capitalize()}", "", rule,
                  "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in body]
        lines += [rule, ""]
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin table of the abstract LEF, in reStructuredText")
    parser.add_argument("lef")
    parser.add_argument("--update", metavar="RST", help="replace the generated table in this document")
    arguments = parser.parse_args()

    try:
        text = render(arguments.lef, *table(arguments.lef))
    except (pin_match.Miss, OSError) as error:
        print(f"pin_table: FAIL, {error}")
        return 1

    if not arguments.update:
        sys.stdout.write(text)
        return 0
    document = open(arguments.update).read()
    pattern = re.compile(rf"^{re.escape(BEGIN)}.*?^{re.escape(END)}\n", re.M | re.S)
    if len(pattern.findall(document)) != 1:
        print(f"pin_table: FAIL, {arguments.update} has no single generated table")
        return 1
    with open(arguments.update, "w") as handle:
        handle.write(pattern.sub(lambda match: text, document))
    print(f"pin_table: table of {arguments.lef} written into {arguments.update}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
