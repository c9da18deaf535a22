#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal


class Miss(Exception):
    pass


def partner(name):
    if name.startswith("south_scan_in["):
        return name.replace("south_scan_in[", "north_scan_out[", 1)
    if name.startswith("south_"):
        return "north_" + name[len("south_"):]
    return None


def lef_pins(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss(f"{path}: {error.strerror}")
    match = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if macro:
        match = re.search(rf"^\s*MACRO\s+({re.escape(macro)})\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not match:
        raise Miss(f"{path}: no MACRO {macro or ''}".rstrip())
    body = match.group(2)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Miss(f"{path}: macro {match.group(1)} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    x0, y0 = (Decimal(origin.group(1)), Decimal(origin.group(2))) if origin else (Decimal(0), Decimal(0))
    die = (-x0, -y0, -x0 + Decimal(size.group(1)), -y0 + Decimal(size.group(2)))

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = words[1:]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4 or layer is None:
                    raise Miss(f"{path}: pin {name}: can't read '{line.strip()}'")
                try:
                    x1, y1, x2, y2 = (Decimal(value) for value in numbers)
                except ArithmeticError:
                    raise Miss(f"{path}: pin {name}: can't read '{line.strip()}'")
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "VIA"):
                raise Miss(f"{path}: pin {name}: {words[0]} shapes are not read")
        pins[name] = shapes
    return die, pins, Decimal("0.001")


def layer_map(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss(f"{path}: {error.strerror}")
    entries = dict(re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+/\d+)'", text))
    if not entries:
        raise Miss(f"{path}: no layer-map entries")
    purposes = {}
    for name, number in entries.items():
        layer, _, purpose = name.partition(".")
        purposes.setdefault(layer, {})[purpose] = tuple(int(value) for value in number.split("/"))
    return purposes


def gds_pins(path, cell_name, map_path):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Miss("no klayout module in this python; run it with $PYTHON_EXE")
    if not os.path.isfile(path):
        raise Miss(f"{path}: no such file")
    purposes = layer_map(map_path)

    layout = kdb.Layout()
    layout.read(path)
    if cell_name:
        top = layout.cell(cell_name)
        if top is None:
            raise Miss(f"{path}: no cell {cell_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Miss(f"{path}: {len(tops)} top cells, name one with --cell")
        top = tops[0]

    def shapes_on(number):
        index = layout.find_layer(number[0], number[1])
        return [] if index is None else list(top.shapes(index).each())

    outline = None
    for layer in ("DIEAREA", "BOUNDARY"):
        number = purposes.get(layer, {}).get("")
        if number:
            boxes = [shape.bbox() for shape in shapes_on(number)]
            if boxes:
                outline = boxes[0]
                for box in boxes[1:]:
                    outline += box
                break
    if outline is None:
        raise Miss(f"{path}: no DIEAREA or BOUNDARY shape in {top.name}")
    die = (outline.left, outline.bottom, outline.right, outline.top)

    pins = {}
    labelled = 0
    for layer, numbers in sorted(purposes.items()):
        if "PIN" not in numbers or "LABEL" not in numbers:
            continue
        boxes = [shape.bbox() for shape in shapes_on(numbers["PIN"]) if not shape.is_text()]
        for text in shapes_on(numbers["LABEL"]):
            if not text.is_text():
                continue
            labelled += 1
            name = text.text_string
            point = kdb.Point(text.text_pos.x, text.text_pos.y)
            found = [box for box in boxes if box.contains(point)]
            if len(found) != 1:
                raise Miss(f"{path}: label {name} on {layer} lies on {len(found)} pin shapes")
            box = found[0]
            pins.setdefault(name, []).append((layer, box.left, box.bottom, box.right, box.top))
    if not labelled:
        raise Miss(f"{path}: no pin labels in {top.name} on the layers of {map_path}")
    return die, pins, Decimal(1) / Decimal(str(layout.dbu)) / Decimal(1000)


def edge_shape(name, shapes, die, side):
    if not shapes:
        raise Miss(f"pin {name} has no shape")
    edge = die[3] if side == "north" else die[1]
    index = 4 if side == "north" else 2
    touching = [shape for shape in shapes if shape[index] == edge]
    if len(touching) != 1:
        raise Miss(f"pin {name}: {len(touching)} shapes on the {side} edge")
    return touching[0]


def check(die, pins, units_per_nm):
    north = sorted(name for name in pins if name.startswith("north_"))
    south = sorted(name for name in pins if name.startswith("south_"))
    misses = []
    pairs = []
    for name in south:
        other = partner(name)
        if other not in pins:
            misses.append(f"{name} has no partner {other}")
        else:
            pairs.append((other, name))
    paired = {pair[0] for pair in pairs}
    for name in north:
        if name not in paired:
            misses.append(f"{name} has no south partner")
    for family in ("north_axil_", "north_axil_reset_n", "north_frame_sync", "north_strap[", "north_scan_out["):
        if not any(pair[0].startswith(family) for pair in pairs):
            misses.append(f"no pair of {family}*")

    worst = Decimal(0)
    for north_name, south_name in pairs:
        try:
            top = edge_shape(north_name, pins[north_name], die, "north")
            bottom = edge_shape(south_name, pins[south_name], die, "south")
        except Miss as miss:
            misses.append(str(miss))
            continue
        offset = max(abs(top[1] - bottom[1]), abs(top[3] - bottom[3])) / units_per_nm
        worst = max(worst, offset)
        if top[0] != bottom[0]:
            misses.append(f"{north_name} on {top[0]}, {south_name} on {bottom[0]}")
        if top[3] - top[1] != bottom[3] - bottom[1]:
            misses.append(f"{north_name} and {south_name} differ in width")
        if offset != 0:
            misses.append(f"{north_name} and {south_name} differ by {offset} nm in x")
    return len(pairs), worst, misses


def main():
    parser = argparse.ArgumentParser(description="north and south pins pair by name at one x offset")
    parser.add_argument("mode", choices=["lef", "gds"])
    parser.add_argument("file")
    parser.add_argument("--cell", help="macro or top cell name (default: the only one)")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/asap7/KLayout/asap7.lyt"), help="KLayout technology file with the layer map")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "lef":
            die, pins, units_per_nm = lef_pins(arguments.file, arguments.cell)
        else:
            die, pins, units_per_nm = gds_pins(arguments.file, arguments.cell, arguments.layer_map)
        count, worst, misses = check(die, pins, units_per_nm)
    except Miss as miss:
        print(f"pin_match {arguments.mode}: FAIL, {miss}")
        return 1

    for miss in misses[:20]:
        print(f"  {miss}")
    verdict = "FAIL" if misses or count == 0 else "PASS"
    print(f"pin_match {arguments.mode}: {verdict}, {count} pairs, largest x offset {worst} nm, {len(misses)} misses")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"pin_match: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
