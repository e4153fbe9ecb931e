#------------------------------------------------------------------
# report_layout.py  Floorplan picture of the routed block
#------------------------------------------------------------------
# flow/report_final.tcl writes the shapes and runs this script, since
# OpenROAD's GUI cannot draw straps as hairlines.
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

BUILD = os.environ["BUILD_DIR"]
SHAPES = os.path.join(BUILD, "layout_shapes.txt")
PICTURE = os.path.join(BUILD, "routed.png")

#------------------------------------------------------------------
# Pin groups
#------------------------------------------------------------------
# The first match wins. A run of pins of one bus is named on its edge.
PIN_GROUPS = [
    (r"req\d_",      "request pins",     0xff9900),
    (r"rsp\d_",      "response pins",    0x40c0ff),
    (r"trn\d_",      "training pins",    0x60e060),
    (r"squash",      "squash pins",      0xff60ff),
    (r"s_axi_",      "AXI4-Lite pins",   0xffff40),
    (r"core_clk$",   "core_clk pin",     0xff3030),
    (r"scan_",       "scan pins",        0xc0a0ff),
    (r"",            "other pins",       0xffffff),
]
BUS = r"(req\d|rsp\d|trn\d|squash|s_axi|scan)"

CELL_GREY = 0x707070
MACRO_COLOUR = 0x6a4a8a
STRAP_COLOURS = {"M8": 0x8a6a30, "M9": 0x30608a}
FRAME = 0x909090
TEXT = 0xe0e0e0

# At the README's 700 pixels a micron is 3.3 pixels, so pins are drawn
# 2 um deep and the 1.6 um straps as hairlines on their centre.
WIDTH = 700
MARGIN = 1.0
PIN_DEPTH = 2.0
NAMED_RUN = 6.0
FONT_SIZE = 1
FONT_PIXELS = 10
COLUMNS = 4


def pin_group(name):
    for index, (pattern, _, _) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index


if not os.path.exists(SHAPES):
    sys.exit("report_layout: %s is missing" % SHAPES)
die = None
shapes_of = collections.defaultdict(list)
pins = []
with open(SHAPES) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            die = kdb.DBox(*map(float, fields[1:5]))
        elif fields[0] == "pin":
            pins.append((fields[1], kdb.DBox(*map(float, fields[2:6]))))
        else:
            shapes_of[fields[0]].append(kdb.DBox(*map(float, fields[1:5])))
for kind in ("cell", "macro", "M8", "M9"):
    if not shapes_of[kind]:
        sys.exit("report_layout: no %s shape in %s" % (kind, SHAPES))
if die is None or not pins:
    sys.exit("report_layout: no die or no pin in %s" % SHAPES)

#------------------------------------------------------------------
# Layers
#------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
styles = []


def style(colour, pattern=0):
    styles.append((layout.layer(len(styles) + 1, 0), colour, pattern))
    return top.shapes(styles[-1][0])


# Created bottom first, which is the drawing order.
cells = style(CELL_GREY)
macros = style(MACRO_COLOUR)
straps = {layer: style(colour) for layer, colour in STRAP_COLOURS.items()}
frame = style(FRAME)
pin_shapes = [style(colour) for _, _, colour in PIN_GROUPS]
text = style(TEXT)

#------------------------------------------------------------------
# Die, cells, macros and straps
#------------------------------------------------------------------
for box in shapes_of["cell"]:
    cells.insert(box)
for box in shapes_of["macro"]:
    macros.insert(box)
for layer in STRAP_COLOURS:
    for box in shapes_of[layer]:
        centre = box.center()
        if box.width() > box.height():
            ends = [kdb.DPoint(box.left, centre.y), kdb.DPoint(box.right, centre.y)]
        else:
            ends = [kdb.DPoint(centre.x, box.bottom), kdb.DPoint(centre.x, box.top)]
        straps[layer].insert(kdb.DPath(ends, 0))
corners = [die.p1, kdb.DPoint(die.right, die.bottom), die.p2, kdb.DPoint(die.left, die.top), die.p1]
frame.insert(kdb.DPath(corners, 0))

#------------------------------------------------------------------
# Pins
#------------------------------------------------------------------
scale = WIDTH / (die.width() + 2 * MARGIN)
row = 1.5 * FONT_PIXELS / scale


def label(words, x, y, halign=kdb.HAlign.HAlignLeft):
    words = kdb.DText(words, kdb.DTrans(kdb.DVector(x, y)))
    words.valign = kdb.VAlign.VAlignCenter
    words.halign = halign
    text.insert(words)


runs = collections.defaultdict(list)
used = set()
for name, box in pins:
    group = pin_group(name)
    used.add(group)
    x = box.center().x
    if box.center().y >= die.top - 0.5:
        tick = kdb.DBox(x - 0.2, die.top - PIN_DEPTH, x + 0.2, die.top)
        edge = "north"
    elif box.center().y <= die.bottom + 0.5:
        tick = kdb.DBox(x - 0.2, die.bottom, x + 0.2, die.bottom + PIN_DEPTH)
        edge = "south"
    else:
        tick = box.enlarged(0.5, 0.5)
        edge = None
    pin_shapes[group].insert(tick)
    bus = re.match(BUS, name)
    if edge and bus:
        runs[(edge, bus.group(1))].append(x)

for (edge, bus), xs in runs.items():
    if max(xs) - min(xs) < NAMED_RUN:
        continue
    y = die.top + MARGIN + 0.5 * row if edge == "north" else die.bottom - MARGIN - 0.5 * row
    label(bus, (min(xs) + max(xs)) / 2, y, kdb.HAlign.HAlignCenter)
for name, box in pins:
    if name == "core_clk":
        label("core_clk", box.center().x, die.bottom - MARGIN - 0.5 * row, kdb.HAlign.HAlignRight)

#------------------------------------------------------------------
# Legend
#------------------------------------------------------------------
legend = [(cells, "logic cells"), (macros, "SRAM macros"),
          (straps["M8"], "M8 straps"), (straps["M9"], "M9 straps")]
legend += [(pin_shapes[group], PIN_GROUPS[group][1])
           for group in range(len(PIN_GROUPS)) if group in used]
rows = (len(legend) + COLUMNS - 1) // COLUMNS
first = die.bottom - MARGIN - 1.6 * row
for position, (shapes, words) in enumerate(legend):
    x = die.left + (position % COLUMNS) * die.width() / COLUMNS
    y = first - (position // COLUMNS) * row
    if shapes in straps.values():
        shapes.insert(kdb.DPath([kdb.DPoint(x, y), kdb.DPoint(x + 0.6 * row, y)], 0))
    else:
        shapes.insert(kdb.DBox(x, y - 0.3 * row, x + 0.6 * row, y + 0.3 * row))
    label(words, x + row, y)
area = kdb.DBox(die.left - MARGIN, first - (rows - 0.4) * row, die.right + MARGIN,
                die.top + MARGIN + 1.1 * row)

#------------------------------------------------------------------
# Picture
#------------------------------------------------------------------
view = klay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(FONT_SIZE))
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, colour, pattern in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

height = int(round(area.height() * scale))
if os.path.exists(PICTURE):
    os.remove(PICTURE)
view.save_image_with_options(PICTURE, WIDTH, height, 0, 1, 0, area, False)
if not os.path.exists(PICTURE) or os.path.getsize(PICTURE) == 0:
    sys.exit("report_layout: %s was not written" % PICTURE)
print("report_layout: %s, %d x %d" % (PICTURE, WIDTH, height))
