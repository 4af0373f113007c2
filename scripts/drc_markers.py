#!/usr/bin/env python3
"""Union of the design rule windows that several sign-off draws ran, and where their markers sit."""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as kdb

WINDOWS_PER_SIDE = 28
MARGIN_UM = 0.6
CELL_RULES = re.compile(r"^(GATE|LIG|V0|V1|M1|NSELECT|PSELECT|ACTIVE)\.")


def fail(message):
    print(f"drc markers: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match or not area:
        fail(f"{path} has no units or die area")
    dbu = int(match.group(1))
    die = [int(value) / dbu for value in area.groups()]

    # supply shapes: stripes and followpins by layer, vias as points on their layers
    grid = collections.defaultdict(list)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        fail(f"{path} has no special nets")
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:NEW|ROUTED) (M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special.group(1)):
        half = int(width) / 2
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        xs = sorted((int(x1), int(x2)))
        ys = sorted((int(y1), int(y2)))
        if xs[0] == xs[1]:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        else:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        grid[layer].append(tuple(value / dbu for value in box))

    # standard cells and macros
    sizes = {}
    for lef in LEF_FILES:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    cells, macros = [], []
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                           components.group(1)):
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
        (macros if master.startswith("fakeram") else cells).append(box)
    return die, grid, cells, macros


class Boxes:
    """Boxes in buckets of 5 um, for point and box queries."""

    def __init__(self, boxes, bucket=5.0):
        self.bucket = bucket
        self.table = collections.defaultdict(list)
        for box in boxes:
            for i in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                for j in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                    self.table[i, j].append(box)

    def touches(self, box, grow=0.0):
        x1, y1, x2, y2 = box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow
        for i in range(int(x1 // self.bucket), int(x2 // self.bucket) + 1):
            for j in range(int(y1 // self.bucket), int(y2 // self.bucket) + 1):
                for other in self.table.get((i, j), ()):
                    if other[0] <= x2 and x1 <= other[2] and other[1] <= y2 and y1 <= other[3]:
                        return True
        return False


def windows_of(folder, die):
    pitch_x = (die[2] - die[0]) / WINDOWS_PER_SIDE
    pitch_y = (die[3] - die[1]) / WINDOWS_PER_SIDE
    found = set()
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        fail(f"{folder} holds no window layouts")
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        lefts, bottoms, boxes = [], [], []
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < 12 and box.height() < 12:
                lefts.append(box.left)
                boxes.append(box)
                bottoms.append(box.bottom)
        if not lefts:
            fail(f"{path} has no clipped shapes")
        # A layer that fills the whole clip box gives the window exactly;
        # without one, the lowest left and bottom edges of the layers give it.
        full = [box for box in boxes if box.width() > 10 and box.height() > 10]
        if full:
            left, bottom = full[0].left, full[0].bottom
        else:
            left = min(lefts)
            bottom = min(bottoms)
        found.add((round((left + MARGIN_UM - die[0]) / pitch_x), round((bottom + MARGIN_UM - die[1]) / pitch_y)))
    if len(found) != len(files):
        fail(f"{folder}: {len(files)} window layouts map to {len(found)} windows")
    return found


def place_of(rule, box, grid, cells, macros):
    if CELL_RULES.match(rule):
        if rule.startswith("M1.") and grid["M1"].touches(box):
            return "rail"
        return "cell" if cells.touches(box) else "other"
    # the supply grid first, since its straps also cross the macros and their halos
    layers = re.findall(r"M(\d)", rule)
    via = re.match(r"V(\d)\.", rule)
    if via:
        layers = [via.group(1), str(int(via.group(1)) + 1)]
    if any(grid["M" + layer].touches(box) for layer in layers):
        return "grid"
    if macros.touches(box, 2.0):
        return "macro"
    return "signal"


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs")
args = parser.parse_args()
LEF_FILES = args.lef

die, grid_shapes, cell_boxes, macro_boxes = read_def(args.def_file)
grid = collections.defaultdict(lambda: Boxes([]), {layer: Boxes(boxes) for layer, boxes in grid_shapes.items()})
cells = Boxes(cell_boxes)
macros = Boxes(macro_boxes)

union = set()
markers = {}
lines = []
for folder in args.draws:
    violations = os.path.join(folder, "violations.txt")
    if not os.path.exists(violations):
        fail(f"{violations} is missing")
    drawn = windows_of(folder, die)
    count = 0
    for line in open(violations):
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line in {violations}: {line.strip()}")
        rule, box = fields[0], tuple(float(value) for value in fields[1:])
        markers[rule, box] = None
        count += 1
    union |= drawn
    lines.append(f"{folder}: {len(drawn)} windows, {count} markers, union {len(union)} windows")

places = collections.defaultdict(collections.Counter)
for rule, box in markers:
    places[rule][place_of(rule, box, grid, cells, macros)] += 1

total = WINDOWS_PER_SIDE * WINDOWS_PER_SIDE
lines.append(f"windows drawn {len(union)} of {total} ({100.0 * len(union) / total:.1f} % of the die)")
lines.append(f"{'rule':<18} {'markers':>8}  " + "  ".join(f"{name:>7}" for name in ("cell", "rail", "grid", "signal", "macro", "other")))
for rule in sorted(places, key=lambda name: -sum(places[name].values())):
    counts = places[rule]
    lines.append(f"{rule:<18} {sum(counts.values()):>8}  " + "  ".join(
        f"{counts[name]:>7}" for name in ("cell", "rail", "grid", "signal", "macro", "other")))
rows = ["".join("#" if (column, row) in union else "." for column in range(WINDOWS_PER_SIDE))
        for row in reversed(range(WINDOWS_PER_SIDE))]
lines.append("windows drawn, north at the top:")
lines.extend(rows)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
