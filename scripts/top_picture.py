import os
import struct
import sys
import zlib

import numpy
import odb
import klayout.db as kdb

odb_path = os.environ["PICTURE_ODB"]
gds_path = os.environ["PICTURE_GDS"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
for path in (odb_path, gds_path):
    if not os.path.isfile(path):
        sys.exit("FAIL top_picture: %s not found" % path)

# database: outline, notch, sensor, keep-out and straps
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
odb_um = 1.0 / block.getDbUnitsPerMicron()

die = block.getDieArea()
die_box = (0.0, 0.0, die.xMax() * odb_um, die.yMax() * odb_um)


def um_box(rect):
    return (rect.xMin() * odb_um, rect.yMin() * odb_um, rect.xMax() * odb_um, rect.yMax() * odb_um)


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and outer[2] >= inner[2] and outer[3] >= inner[3])


# The notch is the routing obstruction on M9 that holds the die's upper-right
# corner. A picture without it would show a rectangle, so it stops here.
notch_box = None
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() != "M9":
        continue
    candidate = um_box(box)
    if abs(candidate[2] - die_box[2]) < 1e-3 and abs(candidate[3] - die_box[3]) < 1e-3:
        notch_box = candidate
if notch_box is None:
    sys.exit("FAIL top_picture: no M9 obstruction at the die's upper-right corner (notch) in %s" % odb_path)

sensor = block.findInst("u_sensor")
if sensor is None or sensor.getMaster().getName() != "fbc_sensor":
    sys.exit("FAIL top_picture: no instance u_sensor of fbc_sensor in %s" % odb_path)
sensor_box = um_box(sensor.getBBox())

# the keep-out is the smallest placement blockage around the sensor
keepout_box = None
for blockage in block.getBlockages():
    candidate = um_box(blockage.getBBox())
    if contains(candidate, sensor_box) and candidate != sensor_box:
        if keepout_box is None or (candidate[2] - candidate[0]) < (keepout_box[2] - keepout_box[0]):
            keepout_box = candidate
if keepout_box is None:
    sys.exit("FAIL top_picture: no placement blockage around u_sensor in %s" % odb_path)

lane_boxes = []
for inst in block.getInsts():
    if inst.getMaster().getName() == "fbc_lane":
        lane_boxes.append((inst.getName(), um_box(inst.getBBox())))
if not lane_boxes:
    sys.exit("FAIL top_picture: no fbc_lane instance in %s" % odb_path)

strap_layers = ("M7", "M8", "M9")
straps = {name: [] for name in strap_layers}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for special_wire in net.getSWires():
        for wire in special_wire.getWires():
            if wire.isVia() or wire.getWireShapeType() != "STRIPE":
                continue
            layer = wire.getTechLayer().getName()
            if layer in straps:
                straps[layer].append(um_box(wire))
for name in strap_layers:
    if not straps[name]:
        sys.exit("FAIL top_picture: no %s stripes in %s" % (name, odb_path))

# layout: placed cells of the spine and of the lanes
layout = kdb.Layout()
layout.read(gds_path)
top = layout.cell(block.getName())
if top is None:
    sys.exit("FAIL top_picture: no cell %s in %s" % (block.getName(), gds_path))
dbu = layout.dbu
boundary = layout.find_layer(100, 0)
if boundary is None:
    sys.exit("FAIL top_picture: no cell boundary layer 100/0 in %s" % gds_path)
lane_cell = layout.cell("fbc_lane")
if lane_cell is None or lane_cell.is_empty():
    sys.exit("FAIL top_picture: no lane layout (cell fbc_lane) in %s" % gds_path)

# Fillers, decaps and taps fill every row, so they are left out to show placement.
physical_cells = ("FILLER*", "DECAP*", "TAPCELL*")


def cell_area(cell, skip):
    shapes = kdb.RecursiveShapeIterator(layout, cell, boundary)
    for pattern in physical_cells + skip:
        shapes.unselect_cells(pattern)
    return kdb.Region(shapes)


spine_cells = cell_area(top, ("fbc_lane",))
lane_template = cell_area(lane_cell, ())
lane_cells = kdb.Region()
for inst in top.each_inst():
    if inst.cell.name == "fbc_lane":
        lane_cells += lane_template.transformed(inst.cplx_trans)
if lane_cells.is_empty():
    sys.exit("FAIL top_picture: no placed cells inside the lanes of %s" % gds_path)

# raster
margin = 14
footer = 46
scale = (width - 2 * margin) / die_box[2]
pixel = max(1, int(round(1.0 / scale / dbu)))
scale = 1.0 / (pixel * dbu)
columns = width
rows = int(round(die_box[3] * scale)) + margin + footer
origin = kdb.Point(-margin * pixel, -footer * pixel)
canvas = numpy.ones((rows, columns, 3))


def dbu_box(box):
    return kdb.Box(*(int(round(value / dbu)) for value in box))


def region_of(boxes):
    region = kdb.Region()
    for box in boxes:
        region.insert(dbu_box(box))
    return region


def coverage(region):
    area = region.rasterize(origin, kdb.Vector(pixel, pixel), columns, rows)
    return numpy.flipud(numpy.array(area, dtype=float)) / float(pixel * pixel)


def paint(region, colour, alpha):
    weight = numpy.clip(coverage(region), 0.0, 1.0)[:, :, None] * alpha
    canvas[:] = canvas * (1.0 - weight) + numpy.array(colour, dtype=float) / 255.0 * weight


def outline(region, line_px):
    line = int(round(line_px * pixel / 2))
    return region.sized(line) - region.sized(-line)


def dashes(box, dash_px, gap_px, line_px):
    left, bottom, right, top_edge = (int(round(value / dbu)) for value in box)
    dash = dash_px * pixel
    step = (dash_px + gap_px) * pixel
    half = int(round(line_px * pixel / 2))
    marks = kdb.Region()
    for x in range(left, right, step):
        end = min(x + dash, right)
        marks.insert(kdb.Box(x, bottom - half, end, bottom + half))
        marks.insert(kdb.Box(x, top_edge - half, end, top_edge + half))
    for y in range(bottom, top_edge, step):
        end = min(y + dash, top_edge)
        marks.insert(kdb.Box(left - half, y, left + half, end))
        marks.insert(kdb.Box(right - half, y, right + half, end))
    return marks


def hatch(box, pitch_px, line_px):
    left, bottom, right, top_edge = (int(round(value / dbu)) for value in box)
    pitch = pitch_px * pixel
    line = line_px * pixel
    lines = kdb.Region()
    span = (right - left) + (top_edge - bottom)
    for offset in range(-span, span, pitch):
        x = left + offset
        lines.insert(kdb.Polygon([
            kdb.Point(x, bottom), kdb.Point(x + line, bottom),
            kdb.Point(x + line + span, bottom + span), kdb.Point(x + span, bottom + span)]))
    return lines & kdb.Region(kdb.Box(left, bottom, right, top_edge))


font = kdb.TextGenerator.default_generator()
font_height = font.text("H", dbu, 1.0).bbox().height()


def text(string, x, y, height_px, anchor="left"):
    glyphs = font.text(string, dbu, height_px * pixel / font_height)
    box = glyphs.bbox()
    if anchor == "centre":
        x_dbu = int(round(x / dbu)) - box.width() // 2
        y_dbu = int(round(y / dbu)) - int(round(height_px * pixel / 2))
    else:
        x_dbu = int(round(x / dbu))
        y_dbu = int(round(y / dbu))
    return glyphs.moved(x_dbu - box.left, y_dbu)


die_region = kdb.Region(dbu_box(die_box)) - kdb.Region(dbu_box(notch_box))
sensor_region = kdb.Region(dbu_box(sensor_box))
keepout_region = kdb.Region(dbu_box(keepout_box)) - sensor_region

# colours (RGB) and opacity
colour_core = (255, 255, 255)
colour_lane_area = (221, 221, 221)
colour_spine_cells = (20, 20, 20)
colour_lane_cells = (95, 95, 95)
colour_strap = {"M7": (0, 170, 60), "M8": (30, 100, 240), "M9": (230, 30, 40)}
alpha_strap = {"M7": 0.9, "M8": 0.28, "M9": 0.3}
colour_sensor = (255, 176, 0)
colour_keepout = (255, 120, 0)
colour_notch = (150, 150, 150)
colour_ink = (0, 0, 0)

paint(die_region, colour_core, 1.0)
paint(region_of(box for name, box in lane_boxes), colour_lane_area, 1.0)
paint(spine_cells, colour_spine_cells, 0.9)
paint(lane_cells, colour_lane_cells, 0.9)

for name in strap_layers:
    paint(region_of(straps[name]), colour_strap[name], alpha_strap[name])

paint(keepout_region, colour_keepout, 0.35)
paint(dashes(keepout_box, 5, 3, 1.6), colour_keepout, 1.0)
paint(sensor_region, colour_sensor, 1.0)
paint(outline(sensor_region, 1.6), (150, 80, 0), 1.0)
paint(text("sensor", (sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2, 11, "centre"),
      colour_ink, 1.0)

paint(hatch(notch_box, 12, 1.2), colour_notch, 1.0)
paint(text("notch", (notch_box[0] + notch_box[2]) / 2, (notch_box[1] + notch_box[3]) / 2, 20, "centre"),
      colour_ink, 0.75)

for name, box in lane_boxes:
    paint(outline(region_of([box]), 1.0), (70, 50, 100), 1.0)
paint(outline(die_region, 2.2), colour_ink, 1.0)

# scale bar and size
bar_um = 50
bar_y = -footer / scale * 0.55
bar = kdb.Region(dbu_box((0.0, bar_y, bar_um, bar_y + 4 / scale)))
bar += kdb.Region(dbu_box((0.0, bar_y - 3 / scale, 1.2 / scale, bar_y + 7 / scale)))
bar += kdb.Region(dbu_box((bar_um - 1.2 / scale, bar_y - 3 / scale, bar_um, bar_y + 7 / scale)))
paint(bar, colour_ink, 1.0)
paint(text("%d um" % bar_um, bar_um + 8 / scale, bar_y - 3 / scale, 12), colour_ink, 1.0)
size_label = text("%.1f x %.1f um" % (die_box[2], die_box[3]), 0.0, bar_y - 3 / scale, 12)
paint(size_label.moved(int(round(die_box[2] / dbu)) - size_label.bbox().right, 0), colour_ink, 1.0)

# png, Up filter on every row
# Colours are rounded to 16 levels, which keeps the file near 300 kB.
image = (numpy.round(canvas * 15.0) * 17.0).astype(numpy.uint8)
previous = numpy.vstack([numpy.zeros((1, columns, 3), dtype=numpy.uint8), image[:-1]])
filtered = (image.astype(numpy.int16) - previous.astype(numpy.int16)) % 256
raw = b"".join(b"\x02" + row.astype(numpy.uint8).tobytes() for row in filtered)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))

print("top_picture: %s, %d x %d px, %.3f um per px, %d bytes"
      % (png_path, columns, rows, 1.0 / scale, os.path.getsize(png_path)))
print("top_picture: notch %.3f %.3f %.3f %.3f, sensor %.3f %.3f %.3f %.3f, keep-out %.3f %.3f %.3f %.3f"
      % (notch_box + sensor_box + keepout_box))
print("top_picture: stripes M7 %d, M8 %d, M9 %d, lanes %d"
      % (len(straps["M7"]), len(straps["M8"]), len(straps["M9"]), len(lane_boxes)))
