#!/usr/bin/env python3
import argparse
import csv
import math
import sys

# macro: (limit in mW, instances in a lane)
LIMITS = {
    "fakeram7_128x64": (4.0, 3),
    "fakeram7_256x32": (3.0, 2),
}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="SRAM power of a lane against the specification's limits")
parser.add_argument("table", nargs="?", default="build/signoff/fbc_lane/power/instances.tsv",
                    help="power/instances.tsv of a whole sign-off run of fbc_lane")
table = parser.parse_args().table

try:
    with open(table, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
except OSError as error:
    fail(f"no power table: {error}")

if not rows or rows[0] != COLUMNS:
    fail(f"{table} does not start with the header {' '.join(COLUMNS)}")

misses = 0
found = {macro: 0 for macro in LIMITS}
for number, row in enumerate(rows[1:], start=2):
    if len(row) != len(COLUMNS):
        fail(f"{table} line {number} has {len(row)} fields")
    instance, cell = row[0], row[1]
    if cell not in LIMITS:
        continue
    try:
        milliwatts = 1e3 * float(row[5])
    except ValueError:
        milliwatts = math.nan
    # a nan would compare false against the limit and pass
    if not math.isfinite(milliwatts):
        fail(f"{table} line {number}: power {row[5]!r} is not a number")

    limit = LIMITS[cell][0]
    found[cell] += 1
    verdict = "ok  " if milliwatts <= limit else "FAIL"
    misses += milliwatts > limit
    print(f"{verdict} {instance:40s} {cell:16s} {milliwatts:7.3f} mW (limit {limit:g} mW)")

for macro, (limit, expected) in LIMITS.items():
    if found[macro] != expected:
        print(f"FAIL {macro}: {found[macro]} instances in {table}, a lane has {expected}")
        misses += 1

if misses:
    fail(f"{misses} SRAM figures miss their limits or are missing")
print(f"ok   {sum(found.values())} SRAMs within their limits, from {table}")
print("note the figures rest on the abstract fakeram Liberty of the kit, so they are estimates")
