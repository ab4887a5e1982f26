"""Facts of the routed top for the hand-off checks, read by OpenROAD."""

import os
import pathlib
import subprocess

SCRIPT = pathlib.Path(__file__).with_name("handoff_facts.tcl")


class Facts:
    def __init__(self):
        self.die = None
        self.units = None
        self.macros = []
        self.pins = []
        self.straps = []

    def notch(self):
        # integer division in database units, as the floorplan checks do
        left, bottom, right, top = (round(value * self.units) for value in self.die)
        return ((right - (right - left) // 3) / self.units, (top - (top - bottom) // 3) / self.units,
                right / self.units, top / self.units)

    def outline(self):
        """The L, counter-clockwise from the lower-left corner."""
        left, bottom, right, top = self.die
        notch_left, notch_bottom, _, _ = self.notch()
        return [(left, bottom), (right, bottom), (right, notch_bottom), (notch_left, notch_bottom),
                (notch_left, top), (left, top)]


def read(odb_file, timeout=900):
    if not os.path.isfile(odb_file):
        raise RuntimeError(f"no database at {odb_file}")
    environment = dict(os.environ, HANDOFF_ODB=odb_file)
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(SCRIPT)],
                            env=environment, capture_output=True, text=True, timeout=timeout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "end" not in lines:
        raise RuntimeError(f"handoff_facts.tcl exit {result.returncode}: {result.stderr.strip()[-300:]}")
    facts = Facts()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            facts.die = tuple(float(value) for value in words[1:5])
        elif words[0] == "units":
            facts.units = int(words[1])
        elif words[0] == "macro":
            facts.macros.append({"name": words[1], "master": words[2], "orient": words[3],
                                 "box": tuple(float(value) for value in words[4:8])})
        elif words[0] == "pin":
            pin = {"name": words[1], "use": words[2], "direction": words[3], "layer": words[4]}
            pin["box"] = tuple(float(value) for value in words[5:9]) if words[4] != "none" else None
            facts.pins.append(pin)
        elif words[0] == "strap":
            facts.straps.append({"net": words[1], "layer": words[2],
                                 "box": tuple(float(value) for value in words[3:7])})
    if facts.die is None or facts.units is None:
        raise RuntimeError("handoff_facts.tcl printed no die")
    return facts
