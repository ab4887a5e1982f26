#!/usr/bin/env python3
# Stands in for sta under flat_timing.py --sta, since CI has no routed
# databases. It writes one session's results with the endpoints of the list
# in FLAT_UNCONSTRAINED as unconstrained and bounded, and FLAT_CASE breaks
# them in func: an endpoint that the list lacks (unlisted), a listed one
# missing (stale), or a listed one with an unbounded path (unbounded).
import os
import sys

mode = os.environ["FLAT_MODE"]
corner = os.environ["FLAT_CORNER"]
run_dir = os.environ["FLAT_RUN_DIR"]
case = os.environ.get("FLAT_CASE", "good")
if case not in ("good", "unlisted", "stale", "unbounded"):
    sys.exit(f"unknown FLAT_CASE {case}")

# chain:N/PIN names the first flop of chain N in the stand-in chain report
chains = {}
with open(os.environ["FLAT_TOP_CHAINS"]) as stream:
    next(stream)
    for line in stream:
        fields = line.split()
        chains[fields[0]] = fields[2].replace("\\", "")

rows = []
with open(os.environ["FLAT_UNCONSTRAINED"]) as stream:
    for line in stream:
        if not line.strip() or line.startswith("#"):
            continue
        listed_mode, endpoint, starts, _ = line.split(None, 3)
        if endpoint.startswith("chain:"):
            number, pin = endpoint[len("chain:"):].split("/")
            endpoint = f"{chains[number]}/{pin}"
        if listed_mode == mode:
            rows.append([endpoint, starts, "1", "900.0"])

if mode == "func" and case == "unlisted":
    rows.append(["u_lane_port_0.lane_in_data[5]$_DFF_P_/SI", "scan_in[8]", "1", "900.0"])
elif mode == "func" and case == "stale":
    rows.pop(0)
elif mode == "func" and case == "unbounded":
    rows[0][1:] = ["none", "0", "none"]

with open(os.path.join(run_dir, "unconstrained.tsv"), "w") as stream:
    for row in rows:
        stream.write("\t".join(row) + "\n")

results = {
    "mode": mode, "corner": corner, "leaf_instances": "1", "allowed_unannotated": "none", "unannotated": "0",
    "unloaded_drivers": "0", "unconstrained": str(len(rows)), "unclocked": "0",
    "setup_wns_ps": "10.0", "setup_tns_ps": "0.0", "setup_violations": "0",
    "hold_wns_ps": "2.0", "hold_tns_ps": "0.0", "hold_violations": "0", "complete": "1",
}
with open(os.path.join(run_dir, "result.tsv"), "w") as stream:
    for key, value in results.items():
        stream.write(f"{key}\t{value}\n")
print(f"flat: stand-in session, {mode} {corner}, case {case}")
