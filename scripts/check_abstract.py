"""Reads the top's LEF abstract back with KLayout and holds it, and the
hand-off GDS where one is given, to the routed top.

Run with a Python that has the klayout module, from the project's root:
ABSTRACT_LEF=build/handoff/fbc_encoder.lef HANDOFF_ODB=top.odb [HANDOFF_GDS=build/handoff/fbc_encoder.gds]
python scripts/check_abstract.py
"""

import os
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import handoff_facts  # noqa: E402

DESIGN = "fbc_encoder"
BLOCKED = [f"M{level}" for level in range(1, 10)]
SUPPLIES = {"VDD", "VSS", "VDD_SENSOR"}

flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
tech_lef = pathlib.Path(os.environ.get("TECH_LEF", flow_home / "platforms/asap7/lef/asap7_tech_1x_201209.lef"))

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
        print(f"check_abstract: {failures} failures")
        sys.exit(1)
    print("check_abstract: pass")
    sys.exit(0)


def notch_shapes(layout, cell, notch, skip=()):
    """Shapes and labels of the cell and of every cell it places that reach into the notch."""
    found = []
    for layer in layout.layer_indexes():
        name = layout.get_info(layer).name or str(layout.get_info(layer))
        if name in skip:
            continue
        iterator = cell.begin_shapes_rec_overlapping(layer, notch)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                hit = notch.contains(shape.text.transformed(iterator.trans()).position())
            elif shape.is_box() or shape.is_polygon() or shape.is_path():
                hit = not (db.Region(shape.polygon.transformed(iterator.trans())) & db.Region(notch)).is_empty()
            else:
                hit = False
            if hit:
                found.append(f"{name} in {layout.cell(iterator.cell_index()).name}")
            iterator.next()
    return found


# inputs
lef_file = os.environ.get("ABSTRACT_LEF", "")
gds_file = os.environ.get("HANDOFF_GDS", "")
if not os.path.isfile(lef_file):
    fail(f"ABSTRACT_LEF names no file ({lef_file or 'unset'})")
if not tech_lef.is_file():
    fail(f"no technology LEF at {tech_lef}")
if gds_file and not os.path.isfile(gds_file):
    fail(f"HANDOFF_GDS names no file ({gds_file})")
if failures:
    finish()
try:
    facts = handoff_facts.read(os.environ.get("HANDOFF_ODB", ""))
except (RuntimeError, OSError) as error:
    fail(f"routed top not read: {error}")
    finish()

# abstract with the kit's technology
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [str(tech_lef)]
config.read_lef_with_def = True
config.produce_obstructions = True
config.produce_lef_pins = True
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(lef_file, options)
cell = layout.cell(DESIGN)
if cell is None:
    fail(f"{lef_file} holds no macro {DESIGN}")
    finish()


def to_dbu(value):
    return int(round(value / layout.dbu))


def region_of(layer_name):
    layer = layout.find_layer(layer_name)
    return db.Region(cell.shapes(layer)) if layer is not None else db.Region()


die = db.Box(*(to_dbu(value) for value in facts.die))
notch = db.Box(*(to_dbu(value) for value in facts.notch()))
outline = db.Region(db.Polygon([db.Point(to_dbu(x), to_dbu(y)) for x, y in facts.outline()]))
boundary = outline.edges()
layers = sorted(layout.get_info(layer).name for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty())
print(f"klayout: {DESIGN} read with layers {' '.join(layers)}")
check(cell.bbox() == die, f"shapes span {cell.dbbox()}, the die {facts.die}")

# pins
labels = {}
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if name.endswith(".LABEL"):
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((name[:-len(".LABEL")], shape.text.position()))
wanted = {pin["name"] for pin in facts.pins}
signals = [pin for pin in facts.pins if pin["name"] not in SUPPLIES]
check(set(labels) == wanted,
      f"{len(labels)} pins for the routed top's {len(wanted)} ({len(signals)} signals and the supplies "
      f"{', '.join(sorted(SUPPLIES & set(labels)))}); missing {sorted(wanted - set(labels))[:5]}, "
      f"extra {sorted(set(labels) - wanted)[:5]}")

pin_boxes = {}
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if name.endswith(".PIN"):
        pin_boxes[name[:-len(".PIN")]] = [shape.box for shape in cell.shapes(layer).each() if shape.is_box()]


def pin_box(name):
    """The pin shape under each of the pin's labels."""
    found = []
    for layer, position in labels.get(name, []):
        found += [(layer, box) for box in pin_boxes.get(layer, []) if box.contains(position)]
    return found


astray = []
off_edge = []
for pin in signals:
    wanted_box = db.Box(*(to_dbu(value) for value in pin["box"])) if pin["box"] else None
    found = pin_box(pin["name"])
    if [(layer, box) for layer, box in found] != [(pin["layer"], wanted_box)]:
        astray.append(pin["name"])
    for _, box in found:
        shape = db.Region(box)
        if not (shape - outline).is_empty() or boundary.interacting(shape).is_empty():
            off_edge.append(pin["name"])
check(not astray, f"{len(astray)} signal pins differ from the routed top's in layer or place {astray[:5]}")
check(not off_edge, f"{len(off_edge)} signal pins off the L's boundary {off_edge[:5]}")

strap_region = {net: db.Region() for net in SUPPLIES}
for strap in facts.straps:
    strap_region[strap["net"]].insert(db.Box(*(to_dbu(value) for value in strap["box"])))
claimed = {(pin["layer"], db.Box(*(to_dbu(value) for value in pin["box"]))) for pin in signals if pin["box"]}
bad_supply = []
shapes = {net: 0 for net in sorted(SUPPLIES)}
for layer, boxes in pin_boxes.items():
    for box in boxes:
        if layer != "M9" or (layer, box) in claimed:
            continue
        shape = db.Region(box)
        nets = [net for net in SUPPLIES if (shape - strap_region[net]).is_empty()]
        if len(nets) != 1 or not (shape - outline).is_empty():
            bad_supply.append(f"{layer} {box}")
            continue
        shapes[nets[0]] += 1
for net in sorted(SUPPLIES):
    found = pin_box(net)
    if not found or any(not (db.Region(box) - strap_region[net]).is_empty() for _, box in found):
        bad_supply.append(net)
check(not bad_supply, f"supplies on M9 straps of their own nets inside the L, pin shapes {shapes} {bad_supply[:5]}")

# obstructions
partial = []
for layer in BLOCKED:
    if not (region_of(f"{layer}.OBS") ^ outline).is_empty():
        partial.append(layer)
obstructed = sorted(name[:-len(".OBS")] for name in layers if name.endswith(".OBS"))
check(obstructed == sorted(BLOCKED + ["OVERLAP"]) and not partial,
      f"obstructions on {' '.join(obstructed)} (differing from the L: {' '.join(partial) or 'none'})")
check((region_of("OVERLAP.OBS") ^ outline).is_empty(), "OVERLAP is the L")

# notch
inside = notch_shapes(layout, cell, notch)
check(not inside, f"{len(inside)} abstract shapes in the notch {facts.notch()} {inside[:5]}")

if gds_file:
    gds = db.Layout()
    gds.read(gds_file)
    top = gds.cell(DESIGN)
    if top is None:
        fail(f"{gds_file} holds no cell {DESIGN}")
    else:
        gds_notch = db.Box(*(int(round(value / gds.dbu)) for value in facts.notch()))
        inside = notch_shapes(gds, top, gds_notch)
        check(not inside, f"{len(inside)} GDS shapes in the notch {inside[:5]}")
else:
    print("     no GDS given, GDS shapes not checked")

finish()
