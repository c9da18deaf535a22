import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

interfaces = [
    ("pyramid stream", r"pyr_", 0x1f77b4),
    ("vectors", r"vec_", 0xd62728),
    ("column bus, south", r"south_", 0x2ca02c),
    ("column bus, north", r"north_", 0x9467bd),
    ("clocks, reset and test", r"(clk|axil_clk|reset_n|scan_enable|test_mode)$", 0x000000),
]


# PNG text chunk after the header, so that the file names its maker
def note_png(path, text):
    data = open(path, "rb").read()
    body = b"Comment\0" + text.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(path, "wb").write(data[:33] + chunk + data[33:])


class Picture:
    # Pins are a fraction of a pixel wide at this scale, so each one is drawn
    # as a tick of fixed length outside its die edge.
    tick = 4.0

    # The view draws text in a fixed font of about 8 by 11 pixels, so sizes are
    # set in pixels, and the given lines of text are kept free in the height.
    def __init__(self, die, core, macros, pins, height, lines):
        self.die = die
        self.core = core
        self.macros = macros
        self.pins = pins
        self.pixel = (die.height() + 2 * self.tick) / (height - 15 * lines - 16)
        self.text_size = 11 * self.pixel
        self.spacing = 15 * self.pixel
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.extent = db.DBox()

    def layer(self, color, frame=None, width=1, pattern=0):
        index = len(self.styles) + 1
        self.styles.append((index, color, color if frame is None else frame, width, pattern))
        return self.layout.layer(index, 0)

    def insert(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, x, y, string):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)
        box = db.DBox(x, y, x + 8 * self.pixel * len(string), y + self.text_size)
        self.extent += box
        return box

    def pin_tick(self, box, offset):
        die = self.die
        centre = box.center()
        edges = {
            "west": centre.x - die.left,
            "east": die.right - centre.x,
            "south": centre.y - die.bottom,
            "north": die.top - centre.y,
        }
        side = min(edges, key=edges.get)
        half = max(0.3, box.width() / 2, box.height() / 2)
        if side == "west":
            shape = db.DBox(die.left - self.tick, centre.y - half, die.left, centre.y + half)
        elif side == "east":
            shape = db.DBox(die.right, centre.y - half, die.right + self.tick, centre.y + half)
        elif side == "south":
            shape = db.DBox(centre.x - half, die.bottom - self.tick, centre.x + half, die.bottom)
        else:
            shape = db.DBox(centre.x - half, die.top, centre.x + half, die.top + self.tick)
        return shape.moved(offset, 0)

    def frame(self, offset, labels, sram_fill=True):
        die_layer = self.layer(0xffffff, 0x000000, 2, 1)
        core_layer = self.layer(0xffffff, 0x808080, 1, 1)
        sram_layer = self.layer(0xd9d9d9, 0x000000, 2, 0 if sram_fill else 1)
        backing_layer = self.layer(0xffffff)
        text_layer = self.layer(0x000000)
        self.insert(die_layer, self.die.moved(offset, 0))
        if self.core is not None:
            self.insert(core_layer, self.core.moved(offset, 0))
        for name, master, box in self.macros:
            self.insert(sram_layer, box.moved(offset, 0))
            if labels:
                # labels of macros side by side are staggered, because they are wider than the macros
                beside = sum(1 for other in self.macros if other[2].bottom == box.bottom and other[2].left < box.left)
                y = box.center().y - beside * 1.5 * self.spacing
                label = self.text(text_layer, box.left + offset + 2 * self.pixel, y, name.split(".")[0])
                self.insert(backing_layer, label.enlarged(self.pixel, self.pixel))
        for label, pattern, color in interfaces:
            pin_layer = self.layer(color)
            for name, box in self.pins:
                if re.match(pattern, name):
                    self.insert(pin_layer, self.pin_tick(box, offset))

    def legend(self, x, y, title, entries):
        text_layer = self.layer(0x000000)
        self.text(text_layer, x, y, title)
        for label, color in entries:
            y -= self.spacing
            if color is not None:
                swatch = self.layer(color, 0x000000)
                self.insert(swatch, db.DBox(x, y, x + self.text_size, y + self.text_size))
            self.text(text_layer, x + 1.6 * self.text_size, y, label)
        return y

    def pin_legend(self, x, y):
        return self.legend(x, y, "pin faces", [(label, color) for label, pattern, color in interfaces])

    def caption(self, lines):
        text_layer = self.layer(0x000000)
        y = self.die.bottom - self.tick - 2 * self.spacing
        for string in lines:
            self.text(text_layer, self.die.left, y, string)
            y -= self.spacing

    def save(self, path, note):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, color, frame, width, pattern in self.styles:
            style = lay.LayerProperties()
            style.source = f"{index}/0"
            style.fill_color = color
            style.frame_color = frame
            style.dither_pattern = pattern
            style.width = width
            view.insert_layer(view.end_layers(), style)
        box = (self.top.dbbox() + self.extent).enlarged(8 * self.pixel, 8 * self.pixel)
        view.zoom_box(box)
        width = round(box.width() / self.pixel)
        height = round(box.height() / self.pixel)
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        note_png(path, note)
        return width, height
