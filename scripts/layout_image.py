"""Placement picture of a DEF: cell density in blue, SRAMs in orange, feedthrough bands in green."""

import os
import re
import sys

import numpy

from png_image import write_png

def_file, png_file = sys.argv[1], sys.argv[2]
width_px = 900
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
              "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]

# master sizes from the LEFs
sizes = {}
for lef in lef_files:
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
print(f"layout_image: {len(sizes)} masters from {len(lef_files)} LEFs")

# die, regions and placed components from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
regions = [[float(value) / units for value in match]
           for match in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                   (re.search(r"\nREGIONS.*?END REGIONS", text, re.S) or re.search("", "")).group(0))]
components = re.findall(r"\n\s*- \S+ (\S+)[^;\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
if not components:
    sys.exit("layout_image: no placed components in the DEF")
print(f"layout_image: {len(components)} placed components, {len(regions)} region boxes")

scale = width_px / (die[2] - die[0])
height_px = int(round((die[3] - die[1]) * scale))
density = numpy.zeros((height_px, width_px))
macros = []
for master, x, y, orient in components:
    if master not in sizes:
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x0 = (float(x) / units - die[0]) * scale
    y0 = (float(y) / units - die[1]) * scale
    if master.startswith("fakeram"):
        macros.append((x0, y0, size_x * scale, size_y * scale))
        continue
    column = min(int(x0), width_px - 1)
    row = min(int(y0), height_px - 1)
    density[row, column] += size_x * size_y * scale * scale

# colour the picture
image = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)
for x0, y0, x1, y1 in regions:
    image[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] = (200, 235, 200)
# average over blocks of 6 x 6 pixels, so the shade shows local utilization
block = 6
rows, columns = height_px // block * block, width_px // block * block
coarse = density[:rows, :columns].reshape(rows // block, block, columns // block, block).mean(axis=(1, 3))
smooth = numpy.zeros_like(density)
smooth[:rows, :columns] = numpy.repeat(numpy.repeat(coarse, block, axis=0), block, axis=1)
level = numpy.clip(smooth, 0, 1)
for channel, full in enumerate((30, 70, 170)):
    plane = image[:, :, channel].astype(float)
    image[:, :, channel] = (plane * (1 - level) + full * level).astype(numpy.uint8)
for x0, y0, size_x, size_y in macros:
    image[int(y0):int(y0 + size_y), int(x0):int(x0 + size_x)] = (235, 150, 40)
image[[0, -1], :] = 0
image[:, [0, -1]] = 0
image = image[::-1]


# write the PNG
write_png(png_file, image)
print(f"layout_image: wrote {png_file}, {width_px} x {height_px} pixels")
