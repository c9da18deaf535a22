import argparse
import collections
import fnmatch
import hashlib
import os
import re
import time

import klayout.db as db
import klayout.lay as lay

from picture import Picture

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layers", help="KLayout layer properties of the kit")
parser.add_argument("png", help="small picture for the README")
parser.add_argument("width", nargs="?", type=int, default=400)
parser.add_argument("--units", help="larger picture with the cells coloured by unit")
parser.add_argument("--height", type=int, default=1000)
parser.add_argument("--run", help="name of the flow run, for the caption of the larger picture")
args = parser.parse_args()
generator = "flow/layout_picture.py"
metals = (20, 30, 40, 50, 60, 70)
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(args.gds, args.layers, True)
view.max_hier()
layout = view.active_cellview().layout()

# The SRAMs have no layout of their own here, so draw each one's LEF outline.
outline = layout.layer(db.LayerInfo(1000, 0))
for cell in layout.each_cell():
    lef = os.path.join(lef_dir, cell.name + ".lef")
    if not cell.name.startswith("fakeram") or not os.path.exists(lef):
        continue
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
    cell.shapes(outline).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))

# M2 to M7 and the SRAM outlines, so the picture shows the floorplan rather than the cells' base layers
for entry in view.each_layer():
    entry.visible = entry.source_layer in metals and entry.source_datatype == 0
sram = lay.LayerProperties()
sram.source = "1000/0"
sram.fill_color = 0x303030
sram.frame_color = 0x000000
sram.dither_pattern = 0
view.insert_layer(view.end_layers(), sram)

# the die's own aspect, from the top cell
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"layout_picture: {args.png} {args.width}x{height}")

if not args.units:
    raise SystemExit(0)

# cells coloured by the top-level instance they belong to, in data-flow order
flow_order = [
    r"u_column_slice",
    r"u_control_regs",
    r"u_pyramid_writer",
    r"u_tile_fetch",
    r"u_tile_sequencer",
    r"u_fft_engine",
    r"u_corner_turn",
    r"g_cross\[\d+\]\.u_cross_power",
    r"u_peak_finder",
    r"u_vector_out",
]
palette = [0x2ca02c, 0x98df8a, 0x1f77b4, 0x17becf, 0xbcbd22, 0xff7f0e, 0x8c564b, 0xe377c2, 0x9467bd, 0xd62728,
           0xaec7e8, 0xffbb78, 0xc5b0d5, 0xc49c94, 0xf7b6d2, 0xdbdb8d]
physical = ("FILLER_", "TAP_", "PHY_EDGE_")
clock_cells = ("clkbuf_", "clkload", "clkdelay_", "delaybuf_")
hold_class = "hold buffers, top level"
other_class = "other top-level cells"


def unit_of(name):
    # tree buffers take the driven net's name, which can hold a hierarchy separator
    if name.startswith(clock_cells):
        return "clock"
    if "/" in name:
        return name.split("/")[0]
    if re.match(r"hold\d+$", name):
        return hold_class
    return other_class


top = layout.top_cell()
die = top.dbbox()
macros = []
cells = collections.defaultdict(list)
roots = []
for inst in top.each_inst():
    name = inst.property(1) if inst.has_prop_id() else None
    if name is None or name.startswith(physical):
        continue
    if inst.cell.name.startswith("fakeram"):
        macros.append((name, inst.cell.name, inst.dbbox()))
    elif fnmatch.fnmatch(name, "*_root"):
        roots.append((name, inst.dbbox()))
    else:
        cells[unit_of(name)].append(inst.dbbox())

pins = []
trunk = db.Region()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        if shape.text_string not in ("VDD", "VSS"):
            position = shape.dtext.position()
            pins.append((shape.text_string, db.DBox(position, position)))
    for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        if shape.has_prop_id() and fnmatch.fnmatch(str(shape.property(1)), "*_trunk"):
            trunk.insert(shape.polygon)

# the names come from the GDS writer's properties, and without them the picture would be empty
missing = [what for what, found in (("named cells", cells), ("SRAMs", macros), ("root buffers", roots),
                                    ("*_trunk wires", not trunk.is_empty()), ("pin labels", pins)) if not found]
if missing:
    raise SystemExit(f"layout_picture: {args.gds} has no {', '.join(missing)}")

units = [name for name in cells if name not in ("clock", hold_class, other_class)]
ordered = []
for pattern in flow_order:
    ordered += sorted(name for name in units if re.fullmatch(pattern, name) and name not in ordered)
ordered += sorted(name for name in units if name not in ordered)
colors = {name: palette[index % len(palette)] for index, name in enumerate(ordered)}
colors[hold_class] = 0x7f7f7f
colors[other_class] = 0xc7c7c7

os.makedirs(os.path.dirname(os.path.abspath(args.units)), exist_ok=True)
picture = Picture(die, None, macros, pins, args.height, 4)
for name in [other_class, hold_class] + ordered:
    layer = picture.layer(colors[name])
    for box in cells.get(name, []):
        picture.insert(layer, box)

# clock: trunk wires, tree buffers drawn larger than they are, and the root buffers
clock_layer = picture.layer(0x000000)
minimum = 2.5 * picture.pixel
for box in cells["clock"]:
    picture.insert(clock_layer, box.enlarged(max(0, (minimum - box.width()) / 2), max(0, (minimum - box.height()) / 2)))
trunk_layer = picture.layer(0x000000, 0x000000, 2)
for polygon in trunk.each():
    picture.insert(trunk_layer, polygon.to_dtype(layout.dbu))
picture.frame(0, True)
root_layer = picture.layer(0xffffff, 0x000000, 3, 1)
backing_layer = picture.layer(0xffffff)
text_layer = picture.layer(0x000000)
for index, (name, box) in enumerate(sorted(roots)):
    marker = box.enlarged(4 * picture.pixel, 4 * picture.pixel)
    picture.insert(root_layer, marker)
    label = picture.text(text_layer, marker.right + 2 * picture.pixel,
                         marker.bottom - (index + 1) * 1.4 * picture.spacing, name)
    picture.insert(backing_layer, label.enlarged(picture.pixel, picture.pixel))

legend_x = picture.extent.right + 2 * picture.text_size
entries = [(f"{name}: {len(cells[name]):,} cells", colors[name]) for name in ordered]
entries += [(f"{hold_class}: {len(cells[hold_class]):,}", colors[hold_class]),
            (f"{other_class}: {len(cells[other_class]):,}", colors[other_class])]
y = picture.legend(legend_x, die.top - picture.spacing, "standard cells by unit", entries)
y = picture.legend(legend_x, y - 2 * picture.spacing, "clock", [
    ("*_trunk nets and clock tree cells", 0x000000),
    (f"{len(cells['clock'])} cells: clkbuf_*, clkload*, delaybuf_*, clkdelay_*", None),
    ("drawn at least 2.5 pixels wide", None),
    ("root buffers (*_root), framed", None),
])
y = picture.legend(legend_x, y - 2 * picture.spacing, "macros", [(f"{len(macros)} SRAMs", 0xd9d9d9)])
picture.pin_legend(legend_x, y - 2 * picture.spacing)

checksum = hashlib.sha256(open(args.gds, "rb").read()).hexdigest()[:12]
stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(args.gds)))
run = args.run or args.gds
source = f"{os.path.basename(args.gds)} sha256 {checksum} ({stamp} UTC)"
picture.caption([f"routed layout of {run}, {source}, north up",
                 f"drawn by {generator}; fillers, tap and end cells are not drawn"])
width, height = picture.save(args.units, f"{generator}, {run}, {source}")
print(f"layout_picture: {args.units} {width}x{height}")
