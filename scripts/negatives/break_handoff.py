"""Copies a hand-off view with one fault that BREAK names, and writes OUT.

Run with a Python that has the klayout module:
BREAK=obstruction|pin|gds_notch|gds_sensor BASE=view OUT=broken HANDOFF_ODB=top.odb python break_handoff.py
The base is only read.
"""

import os
import pathlib
import re
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).parent.parent))
import handoff_facts  # noqa: E402

fault = os.environ["BREAK"]
base = pathlib.Path(os.environ["BASE"])
out = pathlib.Path(os.environ["OUT"])
facts = handoff_facts.read(os.environ["HANDOFF_ODB"])
notch_left, notch_bottom, notch_right, notch_top = facts.notch()
middle_x = (notch_left + notch_right) / 2
middle_y = (notch_bottom + notch_top) / 2


def edited(text, pattern, replace):
    changed, count = re.subn(pattern, replace, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"break_handoff: {base} has no match for {pattern}")
    return changed


if fault == "obstruction":
    # an M3 obstruction rectangle stands in the middle of the notch
    lef = base.read_text()
    rect = f"RECT {middle_x - 2:.3f} {middle_y - 2:.3f} {middle_x + 2:.3f} {middle_y + 2:.3f} ;"
    lef = edited(lef, r"^(    LAYER M3 ;\n)", rf"\g<1>      {rect}\n")
    out.write_text(lef)
    print(f"break_handoff: M3 obstruction {rect} added to the notch")
elif fault == "pin":
    # the first pin on the notch's west edge moves 2 um east, into the notch
    lef = base.read_text()
    pattern = re.compile(rf"^(  PIN (\S+)\n(?:(?!  PIN ).*\n)*?\s+RECT )(\S+) (\S+) {notch_left:.3f} (\S+) ;",
                         re.MULTILINE)
    match = pattern.search(lef)
    if not match:
        sys.exit(f"break_handoff: {base} has no pin on the notch's west edge")
    left = float(match.group(3)) + 2
    moved = f"{match.group(1)}{left:.3f} {match.group(4)} {notch_left + 2:.3f} {match.group(5)} ;"
    lef = lef[:match.start()] + moved + lef[match.end():]
    out.write_text(lef)
    print(f"break_handoff: pin {match.group(2)} moved into the notch")
elif fault in ("gds_notch", "gds_sensor"):
    layout = db.Layout()
    layout.read(str(base))
    if fault == "gds_notch":
        # an M2 wire of the top reaches into the notch
        layer = layout.layer(20, 0)
        wire = db.DBox(notch_left - 1, middle_y, notch_left + 3, middle_y + 0.018)
        layout.top_cell().shapes(layer).insert(wire)
        print(f"break_handoff: M2 wire {wire} added to the top")
    else:
        # the sensor cell gets a shape of its own, as if a layout had been merged
        layout.cell("fbc_sensor").shapes(layout.layer(20, 0)).insert(db.DBox(0, 0, 1, 1))
        print("break_handoff: fbc_sensor gets an M2 shape")
    layout.write(str(out))
else:
    sys.exit(f"break_handoff: unknown BREAK {fault}")
