"""Copies the top's GDS into the hand-off folder and checks the copy.

Run with a Python that has the klayout module, from the project's root:
HANDOFF_GDS=top.gds HANDOFF_ODB=top.odb HANDOFF_DIR=build/handoff python scripts/handoff_gds.py
"""

import os
import pathlib
import re
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import handoff_facts  # noqa: E402

TOP = "fbc_encoder"
LANE = "fbc_lane"
SENSOR = "fbc_sensor"
SRAM = re.compile(r"fakeram")

flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
tech_file = pathlib.Path(os.environ.get("KLAYOUT_TECH_FILE", flow_home / "platforms/asap7/KLayout/asap7.lyt"))
kit_lef_dir = pathlib.Path(os.environ.get("KIT_LEF_DIR", flow_home / "platforms/asap7/lef"))

failures = 0


def fail(message):
    global failures
    print(f"FAIL {message}")
    failures += 1


def check(condition, message):
    if condition:
        print(f"ok   {message}")
    else:
        fail(message)


def finish():
    if failures:
        print(f"handoff_gds: {failures} failures")
        sys.exit(1)
    print("handoff_gds: pass")
    sys.exit(0)


def mapped_layers(path):
    """Layers of the kit's DEF layer map, as (layer, datatype) by name."""
    found = {}
    text = path.read_text()
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def kit_size(name):
    lef = kit_lef_dir / f"{name}.lef"
    if not lef.is_file():
        return None
    match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read_text())
    return (float(match.group(1)), float(match.group(2))) if match else None


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# inputs
for name in ("HANDOFF_GDS", "HANDOFF_ODB", "HANDOFF_DIR"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
if failures:
    finish()
gds_in = pathlib.Path(os.environ["HANDOFF_GDS"])
out_dir = pathlib.Path(os.environ["HANDOFF_DIR"])
if not gds_in.is_file():
    fail(f"no GDS at {gds_in}")
if not tech_file.is_file():
    fail(f"no KLayout technology at {tech_file}")
if failures:
    finish()
try:
    facts = handoff_facts.read(os.environ["HANDOFF_ODB"])
except (RuntimeError, OSError) as error:
    fail(f"database not read: {error}")
    finish()
layer_map = mapped_layers(tech_file)
if "DIEAREA" not in layer_map:
    fail(f"{tech_file} maps no DIEAREA layer")
    finish()

layout = db.Layout()
layout.read(str(gds_in))
top_cells = layout.top_cells()
check(len(top_cells) == 1 and top_cells[0].name == TOP,
      f"one top cell {TOP} (found {', '.join(cell.name for cell in top_cells)})")
if len(top_cells) != 1:
    finish()
top = top_cells[0]


def to_gds(value):
    return int(round(value / layout.dbu))


die = db.Box(*(to_gds(value) for value in facts.die))
notch = db.Box(*(to_gds(value) for value in facts.notch()))
outline = db.Polygon([db.Point(to_gds(x), to_gds(y)) for x, y in facts.outline()])

# outline and markers
# The DEF reader writes the die as one rectangle on the DIEAREA layer and each
# placement blockage as a box on a layer of its own. Both reach into the
# notch, where the memory controller's partition is placed, so the copy takes
# the L as the outline and leaves out the blockage markers inside the notch.
die_layer = layout.find_layer(*layer_map["DIEAREA"])
mask_layers = set(layer_map.values())
if die_layer is not None:
    for shape in list(top.shapes(die_layer).each()):
        if shape.is_box() and shape.box == die:
            top.shapes(die_layer).erase(shape)
            top.shapes(die_layer).insert(outline)
            print(f"handoff_gds: outline on {layout.get_info(die_layer)} drawn as the L")
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if (info.layer, info.datatype) in mask_layers:
        continue
    for shape in list(top.shapes(layer).each()):
        if (shape.is_box() or shape.is_polygon()) and shape.bbox().inside(notch):
            print(f"handoff_gds: marker {shape} on {info} left out")
            top.shapes(layer).erase(shape)

out_dir.mkdir(parents=True, exist_ok=True)
gds_out = out_dir / f"{TOP}.gds"
layout.write(str(gds_out))
print(f"handoff_gds: wrote {gds_out}")

# the copy as written
layout = db.Layout()
layout.read(str(gds_out))
top = layout.top_cell()
check(top.bbox() == die, f"top cell's extent {top.dbbox()} is the die {facts.die}")

# lanes
lanes = [macro for macro in facts.macros if macro["master"] == LANE]
lane_cell = layout.cell(LANE)
placed = [instance for instance in top.each_inst() if instance.cell.name == LANE]
check(len(lanes) == 4 and len(placed) == 4,
      f"{len(placed)} instances of {LANE} in the GDS for {len(lanes)} lanes in the database")
lane_shapes = own_shapes(layout, lane_cell) if lane_cell else 0
check(lane_shapes > 0, f"{LANE} holds {lane_shapes} shapes of its own")
boxes = {(instance.bbox().left, instance.bbox().bottom, instance.bbox().right, instance.bbox().top)
         for instance in placed}
for lane in lanes:
    wanted = tuple(to_gds(value) for value in lane["box"])
    check(wanted in boxes, f"{lane['name']} ({lane['orient']}) covers its database outline {lane['box']}")

# SRAMs
# The kit gives the SRAMs as LEF and Liberty only, so their cells stay empty
# by name, inside the lane cell.
sram_cells = [cell for cell in layout.each_cell() if SRAM.match(cell.name)]
check(len(sram_cells) > 0, f"{len(sram_cells)} SRAM cells ({', '.join(sorted(cell.name for cell in sram_cells))})")
for cell in sram_cells:
    parents = sorted({layout.cell(index).name for index in cell.each_parent_cell()})
    size = kit_size(cell.name)
    check(cell.is_empty() and cell.child_cells() == 0 and size is not None and parents == [LANE],
          f"{cell.name} empty as the kit gives it, a kit macro of {size} um, placed in {parents}")
if lane_cell:
    for name, count in sorted(
            {cell.name: sum(1 for instance in lane_cell.each_inst() if instance.cell.name == cell.name)
             for cell in sram_cells}.items()):
        print(f"     {LANE} places {count} of {name}")
    outside = []
    for instance in lane_cell.each_inst():
        if not SRAM.match(instance.cell.name):
            continue
        width, height = kit_size(instance.cell.name) or (0, 0)
        footprint = db.Box(0, 0, to_gds(width), to_gds(height)).transformed(instance.trans)
        if not footprint.inside(lane_cell.bbox()):
            outside.append(instance.cell.name)
    check(not outside, f"every SRAM footprint within the lane ({len(outside)} outside)")

# sensor
sensor_cell = layout.cell(SENSOR)
sensors = [macro for macro in facts.macros if macro["master"] == SENSOR]
sensor_instances = [instance for instance in top.each_inst() if instance.cell.name == SENSOR]
check(sensor_cell is not None and sensor_cell.is_empty() and sensor_cell.child_cells() == 0,
      f"cell {SENSOR} present and empty, for the analog team's layout")
check(len(sensor_instances) == len(sensors) == 1,
      f"{len(sensor_instances)} instance of {SENSOR} for {len(sensors)} in the database")
other_empty = sorted(cell.name for cell in layout.each_cell()
                     if cell.is_empty() and cell.name != SENSOR and not SRAM.match(cell.name))
check(not other_empty, f"no other empty cell {other_empty[:5]}")

# notch
inside = []
for layer in layout.layer_indexes():
    iterator = top.begin_shapes_rec_overlapping(layer, notch)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            hit = notch.contains(shape.text.transformed(iterator.trans()).position())
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(iterator.trans())
            hit = not (db.Region(polygon) & db.Region(notch)).is_empty()
        else:
            hit = False
        if hit:
            inside.append(f"{layout.get_info(layer)} in {layout.cell(iterator.cell_index()).name}")
        iterator.next()
check(not inside, f"{len(inside)} shapes in the notch {facts.notch()} {inside[:5]}")

finish()
