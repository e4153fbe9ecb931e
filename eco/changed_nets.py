#!/usr/bin/env python3
#------------------------------------------------------------------
# changed_nets.py  Moved nets that break the spacing to the clock trunk
#------------------------------------------------------------------
import re
import sys

TRUNK_RULE = "clock_trunk"
LAYERS     = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}
TRUNK      = {"M4": 120, "M5": 120, "M6": 160, "M7": 160}
# The LEF's spacing tables ask 0.072 um next to a wire wider than 0.024
# um on M4 and M5 and 0.032 um on M6 and M7, as the trunk's wires are
GAP        = 72
POINT      = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                return nets
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = {"rule": None, "wires": []}
            if name is None:
                continue
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            if rule:
                nets[name]["rule"] = rule.group(1)
            if "+ ROUTED" in text or text.startswith("NEW"):
                nets[name]["wires"].append(text)
            if text.endswith(";"):
                name = None
    sys.exit(f"changed_nets: no complete NETS section in {path}")


# Rectangles of the metal on M4 to M7, each wire widened by half its width
def rectangles(wires, widths):
    boxes = []
    for text in wires:
        words = text.replace("+ ROUTED", "NEW").split()
        layer = words[1]
        if layer not in widths:
            continue
        half = widths[layer] // 2
        patch = re.search(r"RECT \(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", text)
        points = []
        for x, y in POINT.findall(text.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if patch and points:
            x, y = points[0]
            left, bottom, right, top = (int(value) for value in patch.groups())
            boxes.append((layer, x + left, y + bottom, x + right, y + top))
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half,
                          max(x1, x2) + half, max(y1, y2) + half))
    return boxes


def near(box, others):
    layer, left, bottom, right, top = box
    for other_layer, other_left, other_bottom, other_right, other_top in others:
        if other_layer != layer:
            continue
        if left - GAP < other_right and other_left < right + GAP and \
           bottom - GAP < other_top and other_bottom < top + GAP:
            return True
    return False


before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
if not before or not after:
    sys.exit("changed_nets: a DEF holds no nets")

trunk = []
for net in after.values():
    if net["rule"] == TRUNK_RULE:
        trunk.extend(rectangles(net["wires"], TRUNK))
if not trunk:
    sys.exit(f"changed_nets: no wire of the rule {TRUNK_RULE} in {sys.argv[2]}")

moved = []
for name, net in after.items():
    if net["rule"] == TRUNK_RULE or before.get(name, {}).get("wires") == net["wires"]:
        continue
    if any(near(box, trunk) for box in rectangles(net["wires"], LAYERS)):
        moved.append(name)
print(" ".join(moved))
