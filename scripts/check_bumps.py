#!/usr/bin/env python3
"""usage: scripts/check_bumps.py FLOORPLAN_ODB BUMP_FILE WORK_DIR

The bump file of the SoC's lattice (BUMPS_LATTICE=1) must be the one that
scripts/bumps.tcl writes from the floorplan, and every bump in it must stand
on the lattice that it states, VDD and VSS in a checkerboard, with its
source points under its own pad.
"""
import os
import pathlib
import re
import subprocess
import sys
import tomllib

PITCH = 43.2
PAD = 16.0
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def lattice_index(value, origin):
    steps = (value - origin) / PITCH
    return round(steps) if abs(steps - round(steps)) < 1e-4 else None


def main():
    if len(sys.argv) != 4:
        print(f"FAIL usage: {sys.argv[0]} FLOORPLAN_ODB BUMP_FILE WORK_DIR")
        return 1
    floorplan, committed, work = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    for path in (pathlib.Path(floorplan), committed):
        if not path.is_file():
            print(f"FAIL {path} not found")
            return 1

    # the file as the floorplan gives it
    work.mkdir(parents=True, exist_ok=True)
    generated = work / committed.name
    generated.unlink(missing_ok=True)
    log = work / (committed.name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_splash", "scripts/bumps.tcl"], stdout=handle,
                                stderr=subprocess.STDOUT,
                                env={**os.environ, "BUMPS_LATTICE": "1", "BUMPS_ODB": floorplan,
                                     "BUMPS_OUT": str(generated)}).returncode
    if status != 0 or not generated.is_file():
        print(f"FAIL scripts/bumps.tcl exit {status} on {floorplan}, see {log}")
        return 1
    text = committed.read_text()
    if text != generated.read_text():
        fail(f"{committed} differs from the lattice bumps of {floorplan} ({generated})")
    else:
        print(f"ok   {committed} is the floorplan's")

    # the lattice, from the file alone
    origin = re.search(r"^# core bumps on one ([0-9.]+) um lattice from \(([-0-9.]+), ([-0-9.]+)\)", text, re.M)
    if not origin or float(origin.group(1)) != PITCH:
        fail(f"{committed} states no {PITCH} um lattice")
        return 1
    origin_x, origin_y = float(origin.group(2)), float(origin.group(3))
    try:
        sources = tomllib.loads(text)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{committed}: {error}")
        return 1

    sites = {}
    for net, parity in (("VDD", 0), ("VSS", 1)):
        before = len(failures)
        listed = re.search(rf"^# {net} bump centres: (.*)$", text, re.M)
        count = re.search(rf"^# {net}: (\d+) bumps", text, re.M)
        if not listed or not count:
            fail(f"{committed} lists no {net} bump centres")
            continue
        centres = [tuple(float(value) for value in pair.split()) for pair in listed.group(1).split(",")]
        if len(centres) != int(count.group(1)):
            fail(f"{net}: {len(centres)} centres listed for {count.group(1)} bumps")
        for x, y in centres:
            column, row = lattice_index(x, origin_x), lattice_index(y, origin_y)
            if column is None or row is None:
                fail(f"{net} bump at ({x:.3f}, {y:.3f}) is off the lattice")
            elif (column + row) % 2 != parity:
                fail(f"{net} bump at ({x:.3f}, {y:.3f}) stands on a site of the other net")
            elif (column, row) in sites:
                fail(f"{net} bump at ({x:.3f}, {y:.3f}) shares its site with {sites[(column, row)]}")
            else:
                sites[(column, row)] = net

        # every point under exactly one pad of its net, and every pad fed
        fed = {centre: 0 for centre in centres}
        for layer, x, y in sources.get(net, []):
            under = [centre for centre in centres
                     if abs(x - centre[0]) <= PAD / 2 + 1e-6 and abs(y - centre[1]) <= PAD / 2 + 1e-6]
            if layer != "M9" or len(under) != 1:
                fail(f"{net} point ({x:.3f}, {y:.3f}) on {layer} is under {len(under)} of its pads")
            else:
                fed[under[0]] += 1
        for (x, y), points in fed.items():
            if not points:
                fail(f"{net} bump at ({x:.3f}, {y:.3f}) has no source point")
        if len(failures) == before:
            print(f"ok   {net}: {len(centres)} bumps on the lattice from ({origin_x:.3f}, {origin_y:.3f}), "
                  f"{sum(fed.values())} points")

    if failures:
        print(f"check_bumps: {len(failures)} failures")
        return 1
    print("check_bumps: pass")
    return 0


sys.exit(main())
