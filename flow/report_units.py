#------------------------------------------------------------------
# report_units.py  Placement picture coloured by top-level unit
#------------------------------------------------------------------
# OpenROAD's Python reads the database but has no klayout module, and
# klayout's Python cannot read the database. The script therefore runs
# twice. Under OpenROAD it writes the cell boxes by unit, and under
# $PYTHON_EXE it draws them.
import collections
import itertools
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

BUILD = os.environ["BUILD_DIR"]
BOXES = os.path.join(BUILD, "unit_boxes.txt")
PICTURE = os.path.join(BUILD, "units.png")

#------------------------------------------------------------------
# Unit of a cell name
#------------------------------------------------------------------
# Top-level instances are named u_* and the slots of the generate loop
# request_slot[n]. A register that drives a wire of the top level takes
# the wire's name in synthesis and loses its hierarchy, so these wires
# are mapped to the unit that drives them. The first match wins.
TOP_WIRES = [
    (r"rsp\d_",                                             "u_response"),
    (r"(s_axi_|control_enable|threshold|axi_reset_out_n)",  "u_axi_slave"),
    (r"axi_phase",                                          "u_clock_divider"),
    (r"sweep_count",                                        "u_sweep"),
    (r"t1_(valid|pc|result|context|predicted)\\\[",         "u_input_ports"),
    (r"t[123]_",                                            "u_training"),
]
# Each slot drives 42 bits of bypass_history.
BYPASS_BITS_PER_SLOT = 42

SYNTHESIS = "synthesis"
GENERATED = "generated"


def name_unit(name):
    if re.fullmatch(r"_\d+_", name):
        return SYNTHESIS
    hierarchy = re.match(r"(u_\w+|request_slot\\\[\d+\\\])\.", name)
    if hierarchy:
        return hierarchy.group(1).replace("\\", "")
    bypass = re.match(r"bypass_history\\\[(\d+)\\\]", name)
    if bypass:
        return "request_slot[%d]" % (int(bypass.group(1)) // BYPASS_BITS_PER_SLOT)
    for pattern, unit in TOP_WIRES:
        if re.match(pattern, name):
            return unit
    if "$_" in name:
        return SYNTHESIS
    return GENERATED


#------------------------------------------------------------------
# Database side
#------------------------------------------------------------------
MAX_NET_PINS = 40


def write_boxes():
    database = os.path.join(BUILD, "6_final.odb")
    if not os.path.exists(database):
        sys.exit("report_units: %s is missing" % database)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    microns = 1.0 / block.getDbUnitsPerMicron()

    insts = [inst for inst in block.getInsts()
             if inst.getMaster().getType() in ("CORE", "BLOCK")]
    named = {inst.getName(): name_unit(inst.getName()) for inst in insts}

    # Neighbours share a signal net. Nets of many pins (resets, enables)
    # would join every unit, so they are left out.
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if len(iterms) > MAX_NET_PINS:
            continue
        members = [iterm.getInst().getName() for iterm in iterms]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # Cells without a unit in their name take the unit held by most of
    # their neighbours, one ring of cells at a time outward from the
    # named registers. Generated buffers pass a unit on but stay grey.
    unit = {name: (None if kind in (SYNTHESIS, GENERATED) else kind)
            for name, kind in named.items()}
    while True:
        ring = {}
        for name, current in unit.items():
            if current is not None:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if unit.get(other) is not None)
            if votes:
                ring[name] = max(sorted(votes), key=votes.get)
        if not ring:
            break
        unit.update(ring)

    die = block.getDieArea()
    counts = collections.Counter()
    with open(BOXES, "w") as out:
        out.write("die %.3f %.3f %.3f %.3f\n" % (die.xMin() * microns, die.yMin() * microns,
                                                 die.xMax() * microns, die.yMax() * microns))
        for inst in insts:
            name = inst.getName()
            if named[name] == GENERATED:
                kind = GENERATED
            else:
                kind = unit[name] or "unassigned"
            box = inst.getBBox()
            shape = "macro" if inst.getMaster().getType() == "BLOCK" else "cell"
            out.write("%s %s %.3f %.3f %.3f %.3f\n" % (
                shape, kind, box.xMin() * microns, box.yMin() * microns,
                box.xMax() * microns, box.yMax() * microns))
            counts[kind if shape == "cell" else "macros"] += 1

    for kind, count in counts.most_common():
        print("report_units: %-20s %6d" % (kind, count))


#------------------------------------------------------------------
# Picture side
#------------------------------------------------------------------
COLOURS = {
    "u_window":          0x4e79ff,
    "request_slot[0]":   0xff7f0e,
    "request_slot[1]":   0xffbb78,
    "request_slot[2]":   0xd62728,
    "request_slot[3]":   0xff9896,
    "u_training":        0x2ca02c,
    "u_l1_table":        0x17becf,
    "u_l2_table":        0x00e0a0,
    "u_response":        0x9467bd,
    "u_input_ports":     0xe377c2,
    "u_counters":        0xbcbd22,
    "u_axi_slave":       0xffff00,
    "u_sweep":           0xc49c94,
    "u_clock_divider":   0xffffff,
    "u_core_reset_sync": 0x98df8a,
    "u_axi_reset_sync":  0xc5b0d5,
}
SPARE_COLOURS = [0xf7b6d2, 0xdbdb8d, 0x8c564b]
GREY = 0x707070
MACRO_GREY = 0xb0b0b0
TEXT = 0xe0e0e0

# klayout's bitmap font of size 3 is about 16 pixels tall.
WIDTH = 1600
MARGIN = 1.0
FONT_SIZE = 3
FONT_PIXELS = 16
COLUMNS = 4
SMALL_UNIT = 50
SMALL_CELL = 1.6


def draw():
    import klayout.db as kdb
    import klayout.lay as klay

    die = None
    cells = collections.defaultdict(list)
    macros = collections.defaultdict(list)
    with open(BOXES) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                die = kdb.DBox(*map(float, fields[1:5]))
                continue
            box = kdb.DBox(*map(float, fields[2:6]))
            (macros if fields[0] == "macro" else cells)[fields[1]].append(box)

    grey_kinds = [kind for kind in (GENERATED, "unassigned") if kind in cells]
    units = sorted((kind for kind in cells if kind not in grey_kinds),
                   key=lambda kind: -len(cells[kind]))
    spare = itertools.cycle(SPARE_COLOURS)
    colour = {kind: COLOURS.get(kind) or next(spare) for kind in units}
    colour.update({kind: GREY for kind in grey_kinds})

    # Legend rows go under the die.
    scale = WIDTH / (die.width() + 2 * MARGIN)
    row = 1.4 * FONT_PIXELS / scale
    entries = [(kind, "%s  %s" % (kind, format(len(cells[kind]), ","))) for kind in units]
    entries.append((GENERATED, "buffers, clock tree  %s" % format(len(cells[GENERATED]), ",")))
    if "unassigned" in cells:
        entries.append(("unassigned", "not reached  %d" % len(cells["unassigned"])))
    entries.append((None, "SRAM macros, hatched in unit colour"))
    rows = (len(entries) + COLUMNS - 1) // COLUMNS
    bottom = die.bottom - (rows + 2.2) * row
    area = kdb.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + MARGIN)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    styles = {}

    def shapes(key, hue, pattern=0):
        if key not in styles:
            styles[key] = (layout.layer(len(styles) + 1, 0), hue, pattern)
        return top.shapes(styles[key][0])

    # Units of a few cells would not show at this scale, so their cells
    # are drawn as squares of SMALL_CELL microns.
    for kind, boxes in cells.items():
        small = kind in units and len(boxes) < SMALL_UNIT
        for box in boxes:
            if small:
                box = kdb.DBox(box.center(), box.center()).enlarged(SMALL_CELL / 2, SMALL_CELL / 2)
            shapes(kind, colour[kind]).insert(box)
    for kind, boxes in macros.items():
        for box in boxes:
            shapes("macro " + kind, colour.get(kind, MACRO_GREY), 5).insert(box)
    corners = [die.p1, kdb.DPoint(die.right, die.bottom), die.p2, kdb.DPoint(die.left, die.top), die.p1]
    shapes("die", 0x909090).insert(kdb.DPath(corners, 0.2))

    def label(text, x, y):
        text = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        text.valign = kdb.VAlign.VAlignCenter
        shapes("text", TEXT).insert(text)

    for position, (kind, text) in enumerate(entries):
        x = die.left + (position % COLUMNS) * die.width() / COLUMNS
        y = die.bottom - (position // COLUMNS + 1.5) * row
        swatch = kdb.DBox(x, y - 0.3 * row, x + 0.6 * row, y + 0.3 * row)
        if kind is None:
            shapes("macro", MACRO_GREY, 5).insert(swatch)
        else:
            shapes(kind, colour[kind]).insert(swatch)
        label(text, x + row, y)
    label("Logic with synthesis names takes the unit of most of its neighbours, "
          "outward from the named registers.", die.left, bottom + 0.6 * row)

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, hue, pattern in styles.values():
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = hue
        properties.frame_color = hue
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

    height = int(round(area.height() * scale))
    if os.path.exists(PICTURE):
        os.remove(PICTURE)
    view.save_image_with_options(PICTURE, WIDTH, height, 0, 1, 0, area, False)
    print("report_units: %s, %d x %d" % (PICTURE, WIDTH, height))


if odb is not None:
    write_boxes()
else:
    draw()
