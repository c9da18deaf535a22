import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 400
metals = (20, 30, 40, 50, 60, 70)
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, layers, True)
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
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_picture: {png} {width}x{height}")
