"""Routed layout picture"""

import math
import os
import re
import sys
import time

import klayout.db
import numpy

from png_image import write_png

start = time.time()


def report(message):
    print(f"layout_picture: {message} ({time.time() - start:.1f} s)", flush=True)


def fail(message):
    sys.exit(f"layout_picture: FAIL {message}")


if len(sys.argv) not in (3, 4):
    sys.exit("usage: python3 scripts/layout_picture.py DEF OUT.png [CELLS.txt]")
def_file, png_file = sys.argv[1], sys.argv[2]
mark_file = sys.argv[3] if len(sys.argv) == 4 else None
if not os.path.isfile(def_file):
    fail(f"no DEF at {def_file}")
if def_file.endswith(".odb"):
    fail("give the DEF written beside the database (6_final.def), not the odb")
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
if not os.path.isdir(lef_dir):
    fail(f"no ASAP7 LEF folder at {lef_dir}")

# read the DEF
with open(def_file, "rb") as handle:
    text = handle.read()
report(f"read {len(text) / 1e6:.0f} MB from {def_file}")


def section(name):
    match = re.search(rb"\n" + name + rb" \d+ ;(.*?)\nEND " + name, text, re.S)
    return match.group(1) if match else b""


units = re.search(rb"UNITS DISTANCE MICRONS (\d+)", text)
die_area = re.search(rb"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die_area:
    fail(f"{def_file} has no UNITS or DIEAREA")
units = float(units.group(1))
die = [float(value) / units for value in die_area.groups()]

# regions
regions = []
for name, rectangles in re.findall(rb"\n\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section(b"REGIONS")):
    for corners in re.findall(rb"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rectangles):
        regions.append((name.decode(), [float(value) / units for value in corners]))
if not regions:
    fail("no REGIONS in the DEF")
report("regions " + ", ".join(sorted({name for name, _ in regions})))

# SRAM placements and LEF sizes
srams = []
for name, master, x, y, orient in re.findall(
        rb"\n\s*- (\S+) (fakeram\S*) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(b"COMPONENTS")):
    name, master = name.decode(), master.decode()
    lef_file = os.path.join(lef_dir, master + ".lef")
    if not os.path.isfile(lef_file):
        fail(f"no LEF for {master} in {lef_dir}")
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef_file).read())
    width, height = float(size.group(1)), float(size.group(2))
    if orient.decode() in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    srams.append((name, master, (x0, y0, x0 + width, y0 + height)))
if not srams:
    fail("no SRAM (fakeram) placed in the DEF")
report(f"{len(srams)} SRAMs: " + ", ".join(sorted({master for _, master, _ in srams})))

# cells to mark, one database name a line
marked = []
if mark_file:
    if not os.path.isfile(mark_file):
        fail(f"no cell list at {mark_file}")
    names = set(open(mark_file).read().split())
    if not names:
        fail(f"{mark_file} names no cell")
    for name, x, y in re.findall(rb"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                 section(b"COMPONENTS")):
        if name.decode() in names:
            marked.append((float(x) / units, float(y) / units))
    if len(marked) != len(names):
        fail(f"{len(marked)} of the {len(names)} cells in {mark_file} are placed in the DEF")
    report(f"{len(marked)} cells to mark")

# spare cell groups, each as the box around its cells
spare_groups = {}
for group, x, y in re.findall(rb"\n\s*- spare_g(\d+)_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                              section(b"COMPONENTS")):
    x, y = float(x) / units, float(y) / units
    x0, y0, x1, y1 = spare_groups.get(group, (x, y, x, y))
    spare_groups[group] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
report(f"{len(spare_groups)} spare cell groups")

# power straps on M7 to M9
straps = []
for net, body in re.findall(rb"\n\s*- (\S+) .*?\+ USE (?:POWER|GROUND)(.*?;)", section(b"SPECIALNETS"), re.S):
    for layer, width, x0, y0, x1, y1 in re.findall(
            rb"(M[789]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", body):
        x1 = x0 if x1 == b"*" else x1
        y1 = y0 if y1 == b"*" else y1
        straps.append((net.decode(), layer.decode(), float(width) / units,
                       float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
strap_nets = sorted({net for net, *_ in straps})
for net in strap_nets:
    counts = {layer: sum(1 for strap in straps if strap[:2] == (net, layer)) for layer in ("M7", "M8", "M9")}
    report(f"{net} straps " + ", ".join(f"{layer} {count}" for layer, count in counts.items()))
    if not all(counts.values()):
        fail(f"{net} lacks straps on one of M7, M8 and M9")
if len(strap_nets) < 2:
    fail("no power and ground straps on M7 to M9")

# block pins
pins = []
for layer, x, y in re.findall(rb"\+ LAYER (M\d+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                              section(b"PINS")):
    x, y = float(x) / units, float(y) / units
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] < 2.0:
        pins.append((edge, layer.decode(), x, y))
if not pins:
    fail("no signal pins on the die edges")
pin_layers = sorted({layer for _, layer, _, _ in pins})
for edge in ("west", "east", "north", "south"):
    counts = {layer: sum(1 for pin in pins if pin[:2] == (edge, layer)) for layer in pin_layers}
    report(f"{edge} pins " + ", ".join(f"{layer} {count}" for layer, count in counts.items() if count))

# routed signal segments on M2 to M7
segments = numpy.array(re.findall(rb"(?:ROUTED|NEW) M([2-7]) \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)",
                                   section(b"NETS")))
del text
if not len(segments):
    fail("no routed signal wires on M2 to M7")
for column in (3, 4):
    star = segments[:, column] == b"*"
    segments[star, column] = segments[star, column - 2]
wire_x0, wire_y0, wire_x1, wire_y1 = (segments[:, column].astype(float) / units for column in (1, 2, 3, 4))
report(f"{len(segments)} routed segments on M2 to M7")

# canvas geometry
width_px = 1000
margin = 20
scale = (width_px - 2 * margin) / (die[2] - die[0])
die_width_px = width_px - 2 * margin
die_height_px = int(round((die[3] - die[1]) * scale))
legend_top = margin + die_height_px + 22
height_px = legend_top + 40
image = numpy.full((height_px, width_px, 3), 255.0)


def to_px(x, y):
    return margin + (x - die[0]) * scale, margin + (die[3] - y) * scale


def coverage(low, high, size, minimum):
    if high - low < minimum:
        middle = (low + high) / 2
        low, high = middle - minimum / 2, middle + minimum / 2
    first, last = max(int(math.floor(low)), 0), min(int(math.ceil(high)), size)
    index = numpy.arange(first, last)
    return first, numpy.clip(numpy.minimum(index + 1, high) - numpy.maximum(index, low), 0, 1)


def paint(left, top, right, bottom, colour, alpha, minimum=0.0):
    column, across = coverage(left, right, width_px, minimum)
    row, down = coverage(top, bottom, height_px, minimum)
    weight = (numpy.outer(down, across) * alpha)[..., None]
    view = image[row:row + len(down), column:column + len(across)]
    view[:] = view * (1 - weight) + numpy.array(colour) * weight


def box(x0, y0, x1, y1, colour, alpha, minimum=0.0):
    left, top = to_px(x0, y1)
    right, bottom = to_px(x1, y0)
    paint(left, top, right, bottom, colour, alpha, minimum)


def outline(x0, y0, x1, y1, colour, thickness=1.0):
    left, top = to_px(x0, y1)
    right, bottom = to_px(x1, y0)
    paint(left, top, right, top + thickness, colour, 1)
    paint(left, bottom - thickness, right, bottom, colour, 1)
    paint(left, top, left + thickness, bottom, colour, 1)
    paint(right - thickness, top, right, bottom, colour, 1)


# text from the KLayout stroke font, which has capitals only
font = klayout.db.TextGenerator.default_generator()


def text_mask(label, height):
    shapes = font.text(label.upper(), 0.001, height * 100 / 800)
    bound = shapes.bbox()
    columns, rows = bound.right // 100 + 2, bound.top // 100 + 2
    area = numpy.array(shapes.rasterize(klayout.db.Point(0, 0), klayout.db.Vector(100, 100), columns, rows))
    return numpy.clip(area / 1e4, 0, 1)[::-1]


def write(lines, left, top, colour, height=11, backing=None, align="left"):
    masks = [text_mask(line, height) for line in lines.split("\n")]
    pitch = height + 5
    widest = max(mask.shape[1] for mask in masks)
    if backing:
        offset = {"left": 0, "center": widest / 2, "right": widest}[align]
        paint(left - offset - 4, top - 3, left - offset + widest + 2, top + pitch * len(masks), backing, 0.85)
    for index, mask in enumerate(masks):
        rows, columns = mask.shape
        column = int(round(left - {"left": 0, "center": columns / 2, "right": columns}[align]))
        row = int(round(top)) + index * pitch
        view = image[row:row + rows, column:column + columns]
        weight = mask[:view.shape[0], :view.shape[1], None]
        view[:] = view * (1 - weight) + numpy.array(colour) * weight
    return int(round(left)) + widest


# core background and routing density
paint(margin, margin, margin + die_width_px, margin + die_height_px, (247, 246, 242), 1)
density = numpy.zeros((die_height_px, die_width_px + 1))
for first, second, fixed, along in ((wire_x0, wire_x1, wire_y0, 1), (wire_y0, wire_y1, wire_x0, 0)):
    flat = (wire_y0 == wire_y1) if along else (wire_x0 == wire_x1)
    low = numpy.minimum(first, second)[flat]
    high = numpy.maximum(first, second)[flat]
    if along:
        start_px = numpy.clip(((low - die[0]) * scale).astype(int), 0, die_width_px)
        end_px = numpy.clip(((high - die[0]) * scale).astype(int) + 1, 0, die_width_px)
        row_px = numpy.clip(((die[3] - fixed[flat]) * scale).astype(int), 0, die_height_px - 1)
        steps = numpy.zeros((die_height_px, die_width_px + 1))
        numpy.add.at(steps, (row_px, start_px), 1)
        numpy.add.at(steps, (row_px, end_px), -1)
        density += numpy.cumsum(steps, axis=1)
    else:
        start_px = numpy.clip(((die[3] - high) * scale).astype(int), 0, die_height_px)
        end_px = numpy.clip(((die[3] - low) * scale).astype(int) + 1, 0, die_height_px)
        column_px = numpy.clip(((fixed[flat] - die[0]) * scale).astype(int), 0, die_width_px - 1)
        steps = numpy.zeros((die_height_px + 1, die_width_px + 1))
        numpy.add.at(steps, (start_px, column_px), 1)
        numpy.add.at(steps, (end_px, column_px), -1)
        density += numpy.cumsum(steps, axis=0)[:-1]
density = density[:, :die_width_px]
shade = numpy.clip(density / numpy.percentile(density[density > 0], 99), 0, 1)[..., None] ** 0.8
routing_colour = numpy.array((110, 125, 170))
view = image[margin:margin + die_height_px, margin:margin + die_width_px]
view[:] = view * (1 - 0.8 * shade) + routing_colour * 0.8 * shade
report("routing density drawn")

# feedthrough bands
band_colour = (40, 160, 70)
for name, (x0, y0, x1, y1) in regions:
    box(x0, y0, x1, y1, band_colour, 0.8, minimum=4)
    outline(x0, y0, x1, y1, (20, 100, 40))

# SRAMs
sram_colour = (240, 160, 50)
for name, master, (x0, y0, x1, y1) in srams:
    box(x0, y0, x1, y1, sram_colour, 0.9)

# power straps
net_colours = {}
for net in strap_nets:
    power = any(word in net.upper() for word in ("VDD", "VCC", "PWR"))
    net_colours[net] = (200, 30, 30) if power else (30, 60, 200)
strap_px = {"M7": (1.0, 0.7), "M8": (2.5, 0.85), "M9": (2.5, 0.85)}
for net, layer, width, x0, y0, x1, y1 in sorted(straps, key=lambda strap: strap[1]):
    thickness, alpha = strap_px[layer]
    left, top = to_px(min(x0, x1), max(y0, y1))
    right, bottom = to_px(max(x0, x1), min(y0, y1))
    paint(left, top, right, bottom, net_colours[net], alpha, minimum=thickness)
report(f"{len(straps)} straps drawn")

# SRAM outlines and labels
for name, master, (x0, y0, x1, y1) in srams:
    outline(x0, y0, x1, y1, (120, 60, 0), 1.5)
    lane = re.search(r"lane\\?\[(\d+)\\?\]", name)
    role = "line buffer" if "linebuf" in name else "rate buffer" if "ratebuf" in name else ""
    lines = ([f"lane {lane.group(1)}"] if lane else []) + role.split() + [master.replace("fakeram_", "")]
    left, top = to_px((x0 + x1) / 2, (y0 + y1) / 2)
    write("\n".join(lines), left, top - len(lines) * 8, (40, 20, 0), backing=(255, 235, 200), align="center")

# feedthrough band labels
for name, (x0, y0, x1, y1) in regions:
    north = (y0 + y1) / 2 > (die[1] + die[3]) / 2
    left, top = to_px(x0, y0 if north else y1)
    write(name, left + 6, top + 5 if north else top - 19, (10, 80, 30), backing=(255, 255, 255))

# pin ticks outside the die
pin_colours = {"M4": (130, 40, 170), "M5": (0, 140, 150), "M6": (190, 110, 0)}
die_left, die_top = to_px(die[0], die[3])
die_right, die_bottom = to_px(die[2], die[1])
for edge, layer, x, y in pins:
    colour = pin_colours.get(layer, (0, 0, 0))
    column, row = to_px(x, y)
    if edge == "west":
        paint(die_left - 12, row - 0.5, die_left - 2, row + 0.5, colour, 1)
    elif edge == "east":
        paint(die_right + 2, row - 0.5, die_right + 12, row + 0.5, colour, 1)
    elif edge == "north":
        paint(column - 0.5, die_top - 12, column + 0.5, die_top - 2, colour, 1)
    else:
        paint(column - 0.5, die_bottom + 2, column + 0.5, die_bottom + 12, colour, 1)
outline(die[0], die[1], die[2], die[3], (60, 60, 60))
report(f"{len(pins)} pin ticks drawn")

# spare groups
spare_colour = (0, 150, 200)
for x0, y0, x1, y1 in spare_groups.values():
    box(x0 - 1, y0 - 1, x1 + 2, y1 + 2, spare_colour, 0.9, minimum=5)

# marked cells
mark_colour = (210, 0, 170)
for x, y in marked:
    box(x - 0.5, y - 0.5, x + 1.5, y + 1.5, mark_colour, 1, minimum=4)

# legend
row_top = legend_top
left = margin
shade_sample = numpy.linspace(0.2, 1, 14)
for index, level in enumerate(shade_sample):
    paint(left + index, row_top, left + index + 1, row_top + 12, routing_colour, 0.8 * level)
left = write("signal wiring M2-M7", left + 20, row_top + 1, (40, 40, 40)) + 24
paint(left, row_top, left + 14, row_top + 12, band_colour, 0.8)
left = write("feedthrough bands", left + 20, row_top + 1, (40, 40, 40)) + 24
paint(left, row_top, left + 14, row_top + 12, sram_colour, 0.9)
left = write("SRAM", left + 20, row_top + 1, (40, 40, 40)) + 24
for net in strap_nets:
    paint(left, row_top, left + 14, row_top + 12, (247, 246, 242), 1)
    paint(left + 2, row_top, left + 4.5, row_top + 12, net_colours[net], strap_px["M9"][1])
    paint(left, row_top + 5, left + 14, row_top + 7.5, net_colours[net], strap_px["M8"][1])
    paint(left + 9, row_top, left + 10, row_top + 12, net_colours[net], strap_px["M7"][1])
    left = write(f"{net} M8 M9, M7 thin", left + 20, row_top + 1, (40, 40, 40)) + 24
row_top += 20
left = margin
for layer in pin_layers:
    edges = sorted({edge for edge, pin_layer, _, _ in pins if pin_layer == layer})
    paint(left, row_top + 1, left + 14, row_top + 3, pin_colours.get(layer, (0, 0, 0)), 1)
    paint(left, row_top + 6, left + 14, row_top + 8, pin_colours.get(layer, (0, 0, 0)), 1)
    paint(left, row_top + 11, left + 14, row_top + 13, pin_colours.get(layer, (0, 0, 0)), 1)
    left = write(f"pins {layer} " + " ".join(edge[0].upper() for edge in edges), left + 20, row_top + 1,
                 (40, 40, 40)) + 24
if spare_groups:
    paint(left, row_top, left + 14, row_top + 12, spare_colour, 0.9)
    left = write(f"spare groups ({len(spare_groups)})", left + 20, row_top + 1, (40, 40, 40)) + 24
if marked:
    paint(left, row_top, left + 14, row_top + 12, mark_colour, 1)
    left = write(f"ECO cells ({len(marked)})", left + 20, row_top + 1, (40, 40, 40)) + 24
write(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", width_px - margin, row_top + 1, (40, 40, 40),
      align="right")

# write the PNG
write_png(png_file, numpy.clip(image, 0, 255).astype(numpy.uint8))
report(f"wrote {png_file}, {width_px} x {height_px} pixels")
