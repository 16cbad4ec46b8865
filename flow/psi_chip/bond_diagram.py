import argparse
import csv
import os
import sys

import pya

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))

# pad ring geometry, as footprint.tcl builds it
pad_width = 80.0
pad_depth = 180.0
row_offset = 140.0
bond_size = 70.0
bond_offset = 70.0

parser = argparse.ArgumentParser()
parser.add_argument("--pads", default=os.path.join(here, "pads.tsv"))
parser.add_argument("--out", default=os.path.join(root, "doc", "images", "psi_chip_bond.png"))
parser.add_argument("--die-area", default=os.environ.get("DIE_AREA", "0 0 2440 2440"))
parser.add_argument("--pad-pitch", type=float, default=float(os.environ.get("PAD_PITCH", "112")))
parser.add_argument("--first-pad", type=float, default=float(os.environ.get("FIRST_PAD", "340")))
parser.add_argument("--pixels", type=int, default=1600)
arguments = parser.parse_args()


def fail(message):
    print(f"bond diagram: {message}", file=sys.stderr)
    sys.exit(1)


# die and pitch
die = [float(value) for value in arguments.die_area.split()]
if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
    fail(f"die area '{arguments.die_area}' is not 'x0 y0 x1 y1'")
die_width = die[2] - die[0]
die_height = die[3] - die[1]
pitch = arguments.pad_pitch
first = arguments.first_pad
if pitch < pad_width:
    fail(f"pad pitch {pitch} um is less than the {pad_width} um pad width")
if first < row_offset + pad_depth:
    fail(f"the first pad at {first} um overlaps the corner cell, which ends at {row_offset + pad_depth} um")

# pad table
classes = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut16mA": "output",
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core supply",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O supply",
}
edges = ("west", "south", "east", "north")
pads = []
with open(arguments.pads, newline="") as table:
    reader = csv.DictReader(table, delimiter="\t")
    missing = {"edge", "position", "cell", "net"} - set(reader.fieldnames or [])
    if missing:
        fail(f"{arguments.pads} has no column {', '.join(sorted(missing))}")
    for row in reader:
        if row["edge"] not in edges:
            fail(f"{row['net']} is on edge '{row['edge']}'")
        if row["cell"] not in classes:
            fail(f"{row['net']} uses the unknown pad cell {row['cell']}")
        if not row["position"].isdigit():
            fail(f"{row['net']} has position '{row['position']}'")
        pads.append({"edge": row["edge"], "position": int(row["position"]), "cell": row["cell"], "net": row["net"]})

counts = {}
for edge in edges:
    positions = sorted(pad["position"] for pad in pads if pad["edge"] == edge)
    if positions != list(range(1, len(positions) + 1)):
        fail(f"{edge} edge has positions {positions}, not 1 to {len(positions)} once each")
    length = die_height if edge in ("west", "east") else die_width
    end = first + (len(positions) - 1) * pitch + pad_width
    if end > length - row_offset - pad_depth:
        fail(f"the {edge} pads end at {end} um, inside the corner cell at {length - row_offset - pad_depth} um")
    counts[edge] = len(positions)


# pads numbered anticlockwise in the top view from the north end of the west edge
def pad_number(pad):
    west, south, east, north = (counts[edge] for edge in edges)
    position = pad["position"]
    if pad["edge"] == "west":
        return west + 1 - position
    if pad["edge"] == "south":
        return west + position
    if pad["edge"] == "east":
        return west + south + position
    return west + south + east + north + 1 - position


for pad in pads:
    pad["number"] = pad_number(pad)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("psi_chip_bond")
layers = {name: layout.layer(index, 0) for index, name in enumerate(
    ("die", "corner", "input", "output", "core supply", "I/O supply", "bond", "text", "marker"), 1)}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


# text is drawn by the view in a scalable stroke font
def text(string, x, y, height, anchor="center", vertical=False):
    orientation = pya.DTrans.R90 if vertical else pya.DTrans.R0
    label = pya.DText(string, pya.DTrans(orientation, pya.DVector(x, y)))
    label.size = height
    label.halign = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}[anchor]
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)


# die outline and corner cells
x0, y0, x1, y1 = die
box("die", x0, y0, x1, y1)
corner = row_offset + pad_depth
for cx, cy in ((x0, y0), (x1, y0), (x0, y1), (x1, y1)):
    sx = 1 if cx == x0 else -1
    sy = 1 if cy == y0 else -1
    box("corner", cx + sx * row_offset, cy + sy * row_offset, cx + sx * corner, cy + sy * corner)

# pads, bond pads, numbers and names
label_gap = 25.0
label_height = 32.0
for pad in pads:
    along = first + (pad["position"] - 1) * pitch
    middle = along + pad_width / 2
    kind = classes[pad["cell"]]
    if pad["edge"] == "west":
        box(kind, x0 + row_offset, y0 + along, x0 + corner, y0 + along + pad_width)
        box("bond", x0 + bond_offset, y0 + middle - bond_size / 2, x0 + bond_offset + bond_size, y0 + middle + bond_size / 2)
        text(str(pad["number"]), x0 + corner - pad_depth / 2, y0 + middle, label_height)
        text(pad["net"], x0 - label_gap, y0 + middle, label_height, "right")
    elif pad["edge"] == "east":
        box(kind, x1 - corner, y0 + along, x1 - row_offset, y0 + along + pad_width)
        box("bond", x1 - bond_offset - bond_size, y0 + middle - bond_size / 2, x1 - bond_offset, y0 + middle + bond_size / 2)
        text(str(pad["number"]), x1 - corner + pad_depth / 2, y0 + middle, label_height)
        text(pad["net"], x1 + label_gap, y0 + middle, label_height, "left")
    elif pad["edge"] == "south":
        box(kind, x0 + along, y0 + row_offset, x0 + along + pad_width, y0 + corner)
        box("bond", x0 + middle - bond_size / 2, y0 + bond_offset, x0 + middle + bond_size / 2, y0 + bond_offset + bond_size)
        text(str(pad["number"]), x0 + middle, y0 + corner - pad_depth / 2, label_height)
        text(pad["net"], x0 + middle, y0 - label_gap, label_height, "right", vertical=True)
    else:
        box(kind, x0 + along, y1 - corner, x0 + along + pad_width, y1 - row_offset)
        box("bond", x0 + middle - bond_size / 2, y1 - bond_offset - bond_size, x0 + middle + bond_size / 2, y1 - bond_offset)
        text(str(pad["number"]), x0 + middle, y1 - corner + pad_depth / 2, label_height)
        text(pad["net"], x0 + middle, y1 + label_gap, label_height, "left", vertical=True)

# pin 1 marker in the corner next to pad 1
pin_one = next(pad for pad in pads if pad["number"] == 1)
if pin_one["edge"] != "west":
    fail(f"pad 1 is on the {pin_one['edge']} edge")
tip_y = y0 + first + (pin_one["position"] - 1) * pitch + pad_width + 40.0
marker = pya.DPolygon([pya.DPoint(x0 + row_offset, tip_y), pya.DPoint(x0 + row_offset, tip_y + 120.0),
                       pya.DPoint(x0 + row_offset + 120.0, tip_y + 120.0)])
top.shapes(layers["marker"]).insert(marker)
text("pin 1", x0 - label_gap, tip_y + 60.0, label_height, "right")

# title and legend in the middle of the die
centre_x = (x0 + x1) / 2
centre_y = (y0 + y1) / 2
text("psi_chip bond diagram, top view", centre_x, centre_y + 300.0, 56.0)
text(f"die {die_width:g} x {die_height:g} um, {len(pads)} pads on a {pitch:g} um pitch", centre_x, centre_y + 200.0, 40.0)
legend = ("input", "output", "core supply", "I/O supply", "bond")
names = {"input": "signal input", "output": "signal output, 16 mA", "bond": f"{bond_size:g} x {bond_size:g} um bond pad"}
for index, kind in enumerate(legend):
    y = centre_y + 60.0 - index * 80.0
    box(kind, centre_x - 300.0, y - 25.0, centre_x - 240.0, y + 25.0)
    text(names.get(kind, kind), centre_x - 210.0, y, 40.0, "left")

# drawing, each layer as fill, frame, stipple (1 is hollow) and line width
colours = {
    "die": (0x000000, 0x000000, 1, 3),
    "corner": (0xd0d0d0, 0x808080, 0, 1),
    "input": (0x9ec5f0, 0x204080, 0, 1),
    "output": (0xf5b97a, 0x804010, 0, 1),
    "core supply": (0xe88a8a, 0x802020, 0, 1),
    "I/O supply": (0x9fd89f, 0x206020, 0, 1),
    "bond": (0xc8a020, 0x806000, 0, 1),
    "text": (0x000000, 0x000000, 1, 0),
    "marker": (0xd02020, 0xd02020, 0, 1),
}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for name, (fill, frame, dither, width) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 380.0
view.zoom_box(pya.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
view.save_image(arguments.out, arguments.pixels, int(arguments.pixels * (die_height + 2 * margin) / (die_width + 2 * margin)))

print(f"FIGURE bond_pads {len(pads)}")
print(f"FIGURE pad_pitch_um {pitch:g}")
print(f"bond diagram: {len(pads)} pads drawn to {arguments.out}")
