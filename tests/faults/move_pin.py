#!/usr/bin/env python3
# deliberate test bug: moves one pin of a built LEF or GDS along x
import argparse
import os
import re
import sys
from decimal import Decimal


def move_lef(path, pin, offset_um):
    text = open(path).read()
    match = re.search(rf"^\s*PIN\s+{re.escape(pin)}\s*$(.*?)^\s*END\s+{re.escape(pin)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"move_pin: no pin {pin} in {path}")

    def shifted(rect):
        x1, y1, x2, y2 = (Decimal(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x1 + offset_um} {y1} {x2 + offset_um} {y2}"

    body, count = re.subn(r"(RECT\s+)(\S+\s+\S+\s+\S+\s+\S+)", shifted, match.group(1))
    if not count:
        sys.exit(f"move_pin: pin {pin} has no RECT")
    return text[:match.start(1)] + body + text[match.end(1):]


def move_gds(path, pin, offset_um, output):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    offset = round(offset_um / Decimal(str(layout.dbu)))

    # the label and every shape on its layer number that holds the label point
    moved = 0
    for index in layout.layer_indexes():
        for text in list(top.shapes(index).each()):
            if not (text.is_text() and text.text_string == pin):
                continue
            point = kdb.Point(text.text_pos.x, text.text_pos.y)
            number = layout.get_info(index).layer
            for other in layout.layer_indexes():
                if layout.get_info(other).layer != number:
                    continue
                for shape in list(top.shapes(other).each_overlapping(kdb.Box(point, point))):
                    if not shape.is_text():
                        shape.transform(kdb.Trans(offset, 0))
                        moved += 1
            text.transform(kdb.Trans(offset, 0))
    if not moved:
        sys.exit(f"move_pin: no shape of pin {pin} in {path}")
    layout.write(output)


def main():
    parser = argparse.ArgumentParser(description="move one pin along x")
    parser.add_argument("mode", choices=["lef", "gds"])
    parser.add_argument("file")
    parser.add_argument("pin")
    parser.add_argument("offset_um", type=Decimal)
    arguments = parser.parse_args()

    # Write a new file and rename it over the old one, so that a file linked
    # from the original build is never written through.
    root, extension = os.path.splitext(arguments.file)
    temporary = f"{root}.moved{extension}"
    if arguments.mode == "lef":
        with open(temporary, "w") as handle:
            handle.write(move_lef(arguments.file, arguments.pin, arguments.offset_um))
    else:
        move_gds(arguments.file, arguments.pin, arguments.offset_um, temporary)
    os.replace(temporary, arguments.file)
    print(f"move_pin: {arguments.pin} moved by {arguments.offset_um} um in {arguments.file}")


if __name__ == "__main__":
    main()
