#------------------------------------------------------------------
# report_congestion.py  Congestion maps by routing direction
#------------------------------------------------------------------
import collections
import csv
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

BUILD = os.environ["BUILD_DIR"]
REPORTS = os.path.join(BUILD, "reports")
MACROS = os.path.join(REPORTS, "congestion_macros.txt")

DIRECTIONS = {
    "horizontal": "M2, M4 and M6",
    "vertical":   "M3, M5 and M7",
}

# Ten steps of 10% from blue to red, and white for overflow
STEPS = [0x2040a0, 0x2070c0, 0x20a0c0, 0x20b090, 0x50c050,
         0xa0d040, 0xe0d030, 0xf0a020, 0xf06020, 0xd02020]
OVERFLOW = 0xffffff
MACRO_GREY = 0x505050
TEXT = 0xe0e0e0

# Gcells are 0.57 um wide. They are averaged two by two into tiles of
# about 1.1 um, which keeps the picture readable at 1,200 pixels.
TILE = 2
WIDTH = 1200
MARGIN = 1.0
FONT_SIZE = 3
FONT_PIXELS = 16


def read_map(path):
    if not os.path.exists(path):
        sys.exit("report_congestion: %s is missing, run report_congestion.tcl first" % path)
    cells = []
    with open(path) as table:
        for row in csv.DictReader(table):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["value (%)"])))
    if not cells:
        sys.exit("report_congestion: %s holds no gcell" % path)
    return cells


def tiles(cells):
    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: index // TILE for index, x in enumerate(xs)}
    row = {y: index // TILE for index, y in enumerate(ys)}
    values = collections.defaultdict(list)
    boxes = {}
    for x0, y0, x1, y1, value in cells:
        key = (column[x0], row[y0])
        values[key].append(value)
        box = boxes.get(key)
        boxes[key] = kdb.DBox(x0, y0, x1, y1) if box is None else box + kdb.DBox(x0, y0, x1, y1)
    return [(boxes[key], sum(values[key]) / len(values[key]), max(values[key])) for key in boxes]


def draw(direction, layer_names):
    cells = read_map(os.path.join(REPORTS, "congestion_%s.csv" % direction))
    picture = os.path.join(BUILD, "congestion_%s.png" % direction)

    die = None
    macros = []
    with open(MACROS) as lines:
        for line in lines:
            fields = line.split()
            box = kdb.DBox(*map(float, fields[1:5]))
            if fields[0] == "die":
                die = box
            else:
                macros.append(box)
    if die is None:
        sys.exit("report_congestion: no die in %s" % MACROS)

    scale = WIDTH / (die.width() + 2 * MARGIN)
    row = 1.4 * FONT_PIXELS / scale
    bottom = die.bottom - 3.0 * row
    area = kdb.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + 2.2 * row)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    colours = STEPS + [OVERFLOW, MACRO_GREY, 0x909090, TEXT]
    layers = [layout.layer(index + 1, 0) for index in range(len(colours))]
    overflow, macro, frame, text = range(len(STEPS), len(colours))

    def shapes(style):
        return top.shapes(layers[style])

    # A tile takes its mean, and any gcell over capacity marks the whole tile.
    over = 0
    boxes = tiles(cells)
    for box, mean, peak in boxes:
        if peak > 100.0:
            shapes(overflow).insert(box)
            over += 1
        else:
            shapes(min(int(mean // 10), len(STEPS) - 1)).insert(box)

    # The macros block M1 to M4, which leaves their gcells little capacity,
    # so the map over them says little. They are drawn solid.
    for box in macros:
        shapes(macro).insert(box)
    corners = [die.p1, kdb.DPoint(die.right, die.bottom), die.p2, kdb.DPoint(die.left, die.top), die.p1]
    shapes(frame).insert(kdb.DPath(corners, 0))

    def label(words, x, y):
        words = kdb.DText(words, kdb.DTrans(kdb.DVector(x, y)))
        words.valign = kdb.VAlign.VAlignCenter
        shapes(text).insert(words)

    label("Global route, %s layers %s: usage over capacity in percent" % (direction, layer_names),
          die.left, die.top + 1.1 * row)

    # Legend
    entries = [(step, "%d-%d" % (10 * step, 10 * step + 10)) for step in range(len(STEPS))]
    entries.append((overflow, "over 100"))
    pitch = die.width() / (len(entries) + 1)
    y = die.bottom - 1.2 * row
    for position, (style, words) in enumerate(entries):
        x = die.left + position * pitch
        shapes(style).insert(kdb.DBox(x, y - 0.35 * row, x + 0.7 * row, y + 0.35 * row))
        label(words, x + 1.0 * row, y)
    y -= row
    shapes(macro).insert(kdb.DBox(die.left, y - 0.35 * row, die.left + 0.7 * row, y + 0.35 * row))
    label("SRAM macros, blocked on M1 to M4", die.left + 1.0 * row, y)
    summary = "tiles of %d x %d gcells, " % (TILE, TILE)
    summary += "no gcell over capacity" if over == 0 else "%d tiles with a gcell over capacity" % over
    label(summary, die.left + 5 * pitch, y)

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour in zip(layers, colours):
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    height = int(round(area.height() * scale))
    if os.path.exists(picture):
        os.remove(picture)
    view.save_image_with_options(picture, WIDTH, height, 0, 1, 0, area, False)
    if not os.path.exists(picture) or os.path.getsize(picture) == 0:
        sys.exit("report_congestion: %s was not written" % picture)
    print("report_congestion: %s, %d x %d, %d tiles over capacity" % (picture, WIDTH, height, over))


if not os.path.exists(MACROS):
    sys.exit("report_congestion: %s is missing, run report_congestion.tcl first" % MACROS)
for direction, layer_names in DIRECTIONS.items():
    draw(direction, layer_names)
