"""Writes a small GDS of the synthetic top, as the flow's merge would: the die
and a placement blockage marker as the DEF reader writes them, four lanes of
one cell with a shape, an empty SRAM cell in the lane, and the empty sensor.

Run with a Python that has the klayout module:
HANDOFF_ODB=synthetic.odb OUT_GDS=synthetic.gds python handoff_synthetic.py
"""

import os
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).parent.parent))
import handoff_facts  # noqa: E402

facts = handoff_facts.read(os.environ["HANDOFF_ODB"])
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("fbc_encoder")
top.shapes(layout.layer(235, 0)).insert(db.DBox(*facts.die))
top.shapes(layout.layer(31, 0)).insert(db.DBox(*facts.notch()))

lanes = [macro for macro in facts.macros if macro["master"] == "fbc_lane"]
sensor = next(macro for macro in facts.macros if macro["master"] == "fbc_sensor")
left, bottom, right, upper = lanes[0]["box"]
lane = layout.create_cell("fbc_lane")
lane.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, right - left, upper - bottom))
sram = layout.create_cell("fakeram7_256x32")
lane.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DVector(10, 10))))

# the instance's origin is the corner that its orientation takes to the lower left
corners = {"R0": (db.DTrans.R0, 0, 1), "MX": (db.DTrans.M0, 0, 3), "MY": (db.DTrans.M90, 2, 1),
           "R180": (db.DTrans.R180, 2, 3)}
for macro in lanes:
    rotation, x, y = corners[macro["orient"]]
    origin = db.DVector(macro["box"][x], macro["box"][y])
    top.insert(db.DCellInstArray(lane.cell_index(), db.DTrans(rotation, origin)))
sensor_cell = layout.create_cell("fbc_sensor")
top.insert(db.DCellInstArray(sensor_cell.cell_index(), db.DTrans(db.DVector(*sensor["box"][:2]))))

layout.write(os.environ["OUT_GDS"])
print(f"handoff_synthetic: wrote {os.environ['OUT_GDS']}")
