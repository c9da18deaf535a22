import argparse
import os
import re
import sys

import klayout.db as db

from picture import Picture, interfaces

parser = argparse.ArgumentParser()
parser.add_argument("data", help="folder written by flow/congestion_maps.tcl")
parser.add_argument("out", help="folder for the pictures and figures")
parser.add_argument("--run", required=True, help="name of the flow run, for the captions")
parser.add_argument("--height", type=int, default=1000)
args = parser.parse_args()
generator = "flow/congestion_picture.py"
os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(name):
    path = os.path.join(args.data, name)
    if not os.path.exists(path):
        fail(f"{path} is missing")
    return open(path).read().splitlines()


# databases and outline
sources = {}
for line in read_lines("source.txt"):
    stage, path, checksum, date, time = line.split()
    sources[stage] = f"{stage}.odb sha256 {checksum[:12]} ({date} {time} UTC)"

die = core = None
macros = []
pins = []
for line in read_lines("outline.csv"):
    kind, name, other, *box = line.split(",")
    box = db.DBox(*map(float, box))
    if kind == "die":
        die = box
    elif kind == "core":
        core = box
    elif kind == "macro":
        macros.append((name, other, box))
    elif kind == "pin":
        pins.append((name, box))
    else:
        fail(f"outline.csv: unknown line {line}")
if die is None or not macros or not pins:
    fail("outline.csv has no die, macros or pins")

# placement density: cell area over row area per bin
bins = []
header = True
for line in read_lines("density.csv"):
    if header:
        header = False
        continue
    x0, y0, x1, y1, cells, rows = map(float, line.split(","))
    bins.append((db.DBox(x0, y0, x1, y1), cells, rows))
if not bins:
    fail("density.csv has no bins")

density_scale = [
    (0.0, "below 10%", 0xf0f0f0),
    (0.1, "10 to 30%", 0xdeebf7),
    (0.3, "30 to 40%", 0x9ecae1),
    (0.4, "40 to 50%", 0xfee08b),
    (0.5, "50 to 60%", 0xfdae61),
    (0.6, "60 to 70%", 0xf46d43),
    (0.7, "70% and over", 0xa50026),
]

picture = Picture(die, core, macros, pins, args.height, 5)
layers = [picture.layer(color) for bound, label, color in density_scale]
densities = []
for box, cells, rows in bins:
    # a bin mostly under a macro or outside the rows says nothing about placement
    if rows < 0.25 * box.area():
        continue
    density = cells / rows
    densities.append(density)
    level = max(index for index, (bound, label, color) in enumerate(density_scale) if density >= bound)
    picture.insert(layers[level], box)
picture.frame(0, True)
legend_x = picture.extent.right + 2 * picture.text_size
y = picture.legend(legend_x, die.top - picture.spacing, "cell area / row area, 2.7 um bins",
                [(label, color) for bound, label, color in density_scale])
picture.pin_legend(legend_x, y - 2 * picture.spacing)
over = sum(1 for density in densities if density >= 0.7)
density_line = (f"{len(densities)} bins, mean {100 * sum(densities) / len(densities):.1f}%, "
                f"highest {100 * max(densities):.1f}%, {over} at 70% or more")
picture.caption([f"placement density of {args.run}, {sources['place']}", density_line,
                  f"drawn by {generator} from flow/congestion_maps.tcl"])
density_png = os.path.join(args.out, "placement_density.png")
width, height = picture.save(density_png, f"{generator}, {args.run}, {sources['place']}")
print(f"{generator}: {density_png} {width}x{height}")
with open(os.path.join(args.out, "placement_density.txt"), "w") as figures:
    figures.write(f"placement_density.png: {generator} with flow/congestion_maps.tcl\n")
    figures.write(f"run: {args.run}, {sources['place']}\n")
    figures.write(f"standard-cell area over row area in 2.7 um bins: {density_line}\n")
print(f"placement density: {density_line}")

# the router's overflow table
table = {}
for line in read_lines("congestion_report.txt"):
    match = re.match(r"(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$", line)
    if match:
        table[match.group(1)] = match.groups()[1:]
    elif not re.match(r"Final congestion report:$|Layer\s+Resource\s+Demand|-+$", line):
        fail(f"congestion_report.txt: unparsed line: {line}")
if "Total" not in table:
    fail("congestion_report.txt has no Total line")

# usage over capacity per gcell, usage counting blocked and derated tracks
edges_x = edges_y = None
maps = {}
for line in read_lines("congestion.csv"):
    name, row, *cells = line.split(",")
    if name == "grid_x":
        edges_x = [float(value) for value in [row] + cells]
        continue
    if name == "grid_y":
        edges_y = [float(value) for value in [row] + cells]
        continue
    pairs = [cell.split("/") for cell in cells]
    maps.setdefault(name, {})[int(row)] = [(float(usage), float(capacity)) for usage, capacity in pairs]
if edges_x is None or edges_y is None or not maps:
    fail("congestion.csv has no grid or no layers")
for name in maps:
    if name not in table:
        fail(f"layer {name} is in congestion.csv but not in the router's table")

totals = {}
columns = len(edges_x) - 1
rows = len(edges_y) - 1
for row in range(rows):
    totals[row] = [(sum(maps[name][row][column][0] for name in maps),
                    sum(maps[name][row][column][1] for name in maps)) for column in range(columns)]
panels = [("M2 to M7", totals)] + list(maps.items())

congestion_scale = [
    (0.0, "below 40%", 0xffffe5),
    (0.4, "40 to 60%", 0xfee391),
    (0.6, "60 to 80%", 0xfe9929),
    (0.8, "80 to 95%", 0xcc4c02),
    (0.95, "95 to 100% (full)", 0x662506),
    (1.0001, "over 100% (overflow)", 0x00e5ff),
]

picture = Picture(die, core, macros, pins, args.height, 8)
layers = [picture.layer(color) for bound, label, color in congestion_scale]
pitch = die.width() + 2 * picture.tick + 3 * picture.text_size
figures = []
for panel, (name, grid) in enumerate(panels):
    offset = panel * pitch
    usage = capacity = excess = 0.0
    over = 0
    fullest = 0.0
    for row in range(rows):
        for column in range(columns):
            used, available = grid[row][column]
            usage += used
            capacity += available
            if available <= 0:
                continue
            ratio = used / available
            fullest = max(fullest, ratio)
            if used > available:
                over += 1
                excess += used - available
            level = max(index for index, (bound, label, color) in enumerate(congestion_scale) if ratio >= bound)
            box = db.DBox(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1])
            picture.insert(layers[level], box.moved(offset, 0))
    picture.frame(offset, False, False)
    text_layer = picture.layer(0x000000)
    picture.text(text_layer, offset, die.top + picture.tick + 2 * picture.spacing, name)
    picture.text(text_layer, offset, die.top + picture.tick + picture.spacing, f"{100 * usage / capacity:.1f}% used, {over} over")
    figures.append((name, usage, capacity, over, excess, fullest))
legend_x = len(panels) * pitch
y = picture.legend(legend_x, die.top - picture.spacing, "usage / capacity per gcell",
                [(label, color) for bound, label, color in congestion_scale])
picture.pin_legend(legend_x, y - 2 * picture.spacing)
total = table["Total"]
overflow_line = f"router overflow, total {total[5]} (horizontal {total[3]}, vertical {total[4]}), " + ", ".join(
    f"{name} {table[name][5]}" for name in maps)
picture.caption([f"global-route congestion of {args.run}, {sources['cts']}, routed as the route stage",
                  overflow_line,
                  "usage counts blocked tracks and the layer adjustment, so a gcell at 100% is full",
                  f"drawn by {generator} from flow/congestion_maps.tcl"])
congestion_png = os.path.join(args.out, "route_congestion.png")
width, height = picture.save(congestion_png, f"{generator}, {args.run}, {sources['cts']}")
print(f"{generator}: {congestion_png} {width}x{height}")

lines = [
    f"route_congestion.png: {generator} with flow/congestion_maps.tcl",
    f"run: {args.run}, {sources['cts']}",
    "",
    "global router's final congestion report",
    f"{'layer':8} {'resource':>10} {'demand':>10} {'usage':>8} {'overflow H / V / total':>24}",
]
for name, (resource, demand, percent, horizontal, vertical, overflow) in table.items():
    lines.append(f"{name:8} {resource:>10} {demand:>10} {percent + '%':>8} "
                 f"{horizontal + ' / ' + vertical + ' / ' + overflow:>24}")
# bands 10 um deep inside each pin face, along the pins' extent
depth = 10.0
lines += ["", f"at the pin faces, gcells within {depth:g} um of the edge along each interface's pins",
          f"{'interface':24} {'band (um)':>26} " + " ".join(f"{name:>14}" for name, grid in panels)]
for label, pattern, color in interfaces:
    extent = db.DBox()
    for name, box in pins:
        if re.match(pattern, name):
            extent += box
    if extent.empty():
        fail(f"no pins for the {label}")
    centre = extent.center()
    side = min(["west", "east", "south", "north"], key=lambda edge: {
        "west": centre.x - die.left, "east": die.right - centre.x,
        "south": centre.y - die.bottom, "north": die.top - centre.y}[edge])
    if side == "west":
        band = db.DBox(die.left, extent.bottom, die.left + depth, extent.top)
    elif side == "east":
        band = db.DBox(die.right - depth, extent.bottom, die.right, extent.top)
    elif side == "south":
        band = db.DBox(extent.left, die.bottom, extent.right, die.bottom + depth)
    else:
        band = db.DBox(extent.left, die.top - depth, extent.right, die.top)
    cells = []
    for name, grid in panels:
        ratios = [grid[row][column][0] / grid[row][column][1]
                  for row in range(rows) for column in range(columns)
                  if grid[row][column][1] > 0
                  and db.DBox(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1]).overlaps(band)]
        cells.append(f"{100 * sum(ratios) / len(ratios):5.1f}/{100 * max(ratios):5.1f}%")
    where = f"{side} {band.left:.1f},{band.bottom:.1f} {band.right:.1f},{band.top:.1f}"
    lines.append(f"{label:24} {where:>26} " + " ".join(f"{cell:>14}" for cell in cells))
lines.append("(mean/highest usage over capacity per layer)")

lines += [
    "",
    "per gcell, usage over capacity (usage counts blocked tracks and the layer adjustment)",
    f"{'layer':8} {'usage':>8} {'gcells over':>12} {'excess tracks':>14} {'fullest':>8}",
]
for name, usage, capacity, over, excess, fullest in figures:
    lines.append(f"{name:8} {100 * usage / capacity:7.1f}% {over:12d} {excess:14.0f} {100 * fullest:7.1f}%")
with open(os.path.join(args.out, "route_congestion.txt"), "w") as text:
    text.write("\n".join(lines) + "\n")
print("\n".join(lines))
