#!/usr/bin/env python3
import argparse
import json
import re
import sys

LANE_LIMIT_PCT = 1.0
TOP_LIMIT_PCT = 2.0
TOTAL_LIMIT_PCT = 3.0
SENSOR_RAIL = "VDD_SENSOR"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def drops(path):
    """{rail: drop in % of the supply} from the ir check of one sign-off report"""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"no sign-off report: {error}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = ", since the run left it out" if "ir" in report.get("not_run", []) else ""
        fail(f"{path} has no ir check{reason}")

    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        text = item.get("text", "")
        value = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", text)
        if item.get("status") == "error" or not value:
            fail(f"{path}: {rail} has no figure ({text})")
        found[rail] = float(value[1])
    if not found:
        fail(f"{path}: the ir check gives no rail (status {check.get('status')})")
    return found


parser = argparse.ArgumentParser(description="static IR drop of lane and top added per rail")
parser.add_argument("--lane", default="build/signoff/fbc_lane/report.json")
parser.add_argument("--top", default="build/signoff/fbc_encoder/report.json")
arguments = parser.parse_args()

lane = drops(arguments.lane)
top = drops(arguments.top)

# A lane hangs from the top's rail of the same name, so the two drops add.
# The sensor rail has no part inside a lane.
misses = 0
for rail in sorted(lane.keys() | top.keys() | {SENSOR_RAIL}):
    if rail not in top:
        print(f"FAIL {rail:12s} no figure at the top")
        misses += 1
        continue
    if rail not in lane and rail != SENSOR_RAIL:
        print(f"FAIL {rail:12s} no figure in the lane")
        misses += 1
        continue

    lane_pct = lane.get(rail, 0.0)
    total_pct = lane_pct + top[rail]
    missed = lane_pct > LANE_LIMIT_PCT or top[rail] > TOP_LIMIT_PCT or total_pct > TOTAL_LIMIT_PCT
    misses += missed
    lane_text = f"{lane_pct:5.3f}%" if rail in lane else "  none"
    print(f"{'FAIL' if missed else 'ok  '} {rail:12s} lane {lane_text} (limit {LANE_LIMIT_PCT:g}%)"
          f"  top {top[rail]:5.3f}% (limit {TOP_LIMIT_PCT:g}%)  sum {total_pct:5.3f}% (limit {TOTAL_LIMIT_PCT:g}%)")

if misses:
    fail(f"{misses} rails miss their IR drop limits or lack a figure")
print(f"ok   {len(top)} rails within their IR drop limits")
