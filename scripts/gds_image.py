import argparse
import os
import re
import struct
import sys
import zlib

import numpy
import klayout.db as db

# ASAP7 layer and datatype numbers, as in the kit's KLayout layer properties
BOUNDARY = (100, 0)
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0)}
IO_PINS = [(50, 251), (60, 251)]
ROUTING = ["M2", "M3", "M4", "M5", "M6"]
FILL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# sizes in microns
STRAP_WIDTH = 0.1
PIN_SIZE = 1.0

# colour, opacity and gain, drawn in this order
BACKGROUND = "#0c0c0c"
STYLE = {
    "fill": ("#1a1a1a", 1.0, 1.0),
    "cells": ("#463c2d", 1.0, 1.0),
    "macro": ("#1d2838", 1.0, 1.0),
    "M2": ("#4080ff", 0.9, 2.5),
    "M3": ("#30c060", 0.9, 2.5),
    "M4": ("#ff4a4a", 0.9, 2.5),
    "M5": ("#ffb000", 0.9, 2.5),
    "M6": ("#c070ff", 0.9, 2.5),
    "straps": ("#b0b0b0", 0.25, 1.0),
    "macro outline": ("#8fa8c8", 1.0, 1.0),
    "macro pins": ("#ff3030", 1.0, 1.0),
    "io pins": ("#ffffff", 1.0, 1.0),
    "outline": ("#909090", 1.0, 1.0),
}
MARKERS = ["macro outline", "macro pins", "io pins", "outline"]


def fail(message):
    print(f"gds_image: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description="draw a routed GDS as a small PNG")
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("width", type=int, help="image width in pixels")
parser.add_argument("--lef", nargs="+", default=[], help="abstracts of macros that the GDS holds as empty cells")
arguments = parser.parse_args()

# layout
if not os.path.isfile(arguments.gds_file):
    fail(f"{arguments.gds_file}: no such file")
if arguments.width < 50:
    fail(f"width {arguments.width} is below 50 pixels")
layout = db.Layout()
try:
    layout.read(arguments.gds_file)
except RuntimeError as error:
    fail(f"{arguments.gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds_file}: {len(tops)} top cells instead of one")
top = tops[0]


def layer(number):
    return layout.layer(*number)


found = [name for name, number in METALS.items()
         if layout.find_layer(*number) is not None and not top.bbox(layer(number)).empty()]
if not found:
    fail(f"{arguments.gds_file}: {top.name} has none of the metal layers {' '.join(METALS)}")
print(f"gds_image: {top.name} in {arguments.gds_file}, metal layers {' '.join(found)}")

# macro abstracts
# FakeRAM macros come without layout, so the GDS holds them as empty cells and their outline and signal pins
# are taken from LEF. Supply pins are left out because they cover the whole macro.
abstracts = {}
for lef in arguments.lef:
    source = db.Layout()
    try:
        source.read(lef)
    except RuntimeError as error:
        fail(f"{lef}: {error}")
    limit = int(round(PIN_SIZE / source.dbu))
    scale = db.ICplxTrans(source.dbu / layout.dbu)
    for cell in source.each_cell():
        outline = db.Region()
        pins = db.Region()
        for index in source.layer_indexes():
            name = source.get_info(index).name
            if name == "OUTLINE":
                outline += db.Region(cell.begin_shapes_rec(index))
            elif name.endswith(".PIN"):
                pins += db.Region(cell.begin_shapes_rec(index)).with_bbox_max(0, limit, False)
        abstracts[cell.name] = (outline.transformed(scale), pins.transformed(scale))

macro_bodies = db.Region()
macro_outlines = db.Region()
macro_pins = db.Region()
missing = set()
for instance in top.each_inst():
    if not instance.cell.is_empty():
        continue
    if instance.cell.name not in abstracts:
        missing.add(instance.cell.name)
        continue
    outline, pins = abstracts[instance.cell.name]
    body = outline.transformed(instance.cplx_trans)
    macro_bodies += body
    macro_outlines += body - body.sized(-1)
    macro_pins += pins.transformed(instance.cplx_trans)
if missing:
    print(f"gds_image: warning: empty cells without an abstract are not drawn: {' '.join(sorted(missing))}",
          file=sys.stderr)

# standard cells
standard = [cell for cell in layout.each_cell() if not cell.shapes(layer(BOUNDARY)).is_empty()]


def boundaries(fill):
    iterator = top.begin_shapes_rec(layer(BOUNDARY))
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index() for cell in standard if bool(FILL_CELLS.match(cell.name)) == fill])
    return db.Region(iterator)


def routing(name):
    iterator = top.begin_shapes_rec(layer(METALS[name]))
    iterator.unselect_cells([cell.cell_index() for cell in standard])
    return db.Region(iterator)


regions = {"fill": boundaries(True), "cells": boundaries(False), "macro": macro_bodies}

# power grid
# followpin rails are left out because at this scale they would fill every row. The top-level M1 shapes are
# the rails, and the M2 rails run on top of them. Straps are told from signal wires by width, and the via
# stacks below them are cut out of M3 and M4.
rails = db.Region(top.shapes(layer(METALS["M1"])))
strap_half = int(round(STRAP_WIDTH / layout.dbu / 2))
straps = db.Region()
for name in ("M5", "M6"):
    wires = routing(name)
    wide = wires.sized(-strap_half).sized(strap_half)
    straps += wide
    regions[name] = wires - wide
regions["M2"] = routing("M2") - rails
for name in ("M3", "M4"):
    regions[name] = routing(name) - straps
regions["straps"] = straps

# raster
margin = 4
die = top.bbox()
step = max(int(round(die.width() / (arguments.width - 2 * margin))), 1)
columns = arguments.width
rows = int(round(die.height() / step)) + 2 * margin
origin = db.Point(die.left - margin * step, die.bottom - margin * step)
print(f"gds_image: {columns} x {rows} pixels of {step * layout.dbu:.3f} um")

# pins are grown by a pixel so that they stay visible
regions["macro pins"] = macro_pins.sized(step)
io_pins = db.Region()
for number in IO_PINS:
    io_pins += db.Region(top.shapes(layer(number)))
regions["io pins"] = io_pins.not_interacting(straps).sized(step)
regions["macro outline"] = macro_outlines
regions["outline"] = db.Region(die) - db.Region(die).sized(-1)

coverage = {}
for name, region in regions.items():
    region.merge()
    coverage[name] = numpy.zeros((rows, columns))
    if not region.is_empty():
        area = region.rasterize(origin, db.Vector(step, step), columns, rows)
        coverage[name] = numpy.array(area) / float(step * step)
for name in MARKERS:
    coverage[name] = (coverage[name] > 0).astype(float)


def colour(text):
    return numpy.array([int(text[index:index + 2], 16) / 255 for index in (1, 3, 5)])


def paint(image, name, weight):
    tint, opacity, gain = STYLE[name]
    alpha = (numpy.clip(coverage[name] * gain, 0, 1) * opacity * weight)[..., None]
    return image * (1 - alpha) + colour(tint) * alpha


image = numpy.empty((rows, columns, 3))
image[...] = colour(BACKGROUND)
for name in ("fill", "cells", "macro"):
    image = paint(image, name, 1)

# routing
# every pixel takes the colour of the routing layer that is densest there relative to its own mean. Blending
# all five layers gives one muddy tone over the core, and raw density lets M3 win nearly everywhere.
ranks = numpy.stack([coverage[name] / max(coverage[name].mean(), 1e-9) for name in ROUTING])
densest = ranks.argmax(axis=0)
for number, name in enumerate(ROUTING):
    image = paint(image, name, densest == number)

for name in ["straps"] + MARKERS:
    image = paint(image, name, 1)

# png
# an indexed image keeps the file small. The palette holds the 256 most frequent colours on a 5-bit grid, and
# every other colour takes its nearest entry.
pixels = numpy.round(numpy.flipud(image) * 31).astype(numpy.int32).reshape(-1, 3)
colours, inverse, counts = numpy.unique(pixels, axis=0, return_inverse=True, return_counts=True)
palette = colours[numpy.argsort(-counts, kind="stable")[:256]]
distance = ((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
indices = distance.argmin(axis=1)[inverse.reshape(-1)].astype(numpy.uint8).reshape(rows, columns)
scanlines = b"".join(b"\x00" + row.tobytes() for row in indices)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(arguments.png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0)))
    output.write(chunk(b"PLTE", (palette * 255 // 31).astype(numpy.uint8).tobytes()))
    output.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
    output.write(chunk(b"IEND", b""))
print(f"gds_image: wrote {arguments.png_file}, {os.path.getsize(arguments.png_file)} bytes")
