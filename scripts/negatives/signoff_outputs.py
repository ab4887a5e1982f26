#!/usr/bin/env python3
"""Stand-ins for the power table and ir reports of full sign-off runs.

CI makes no full run, so the negative tests take these instead. The figures
are placeholders in the form that sram_power.py and ir_sum.py read, and each
doctored copy differs from the good one in one figure.
"""
import argparse
import copy
import csv
import json
import pathlib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# instance, cell, internal, switching, leakage in W
SRAMS = [
    ("u_front/u_tile_sram/u_macro", "fakeram7_128x64", 2.10e-3, 0.12e-3, 0.05e-3),
    ("g_coef_bank[0].u_sram/u_macro", "fakeram7_128x64", 1.90e-3, 0.10e-3, 0.05e-3),
    ("g_coef_bank[1].u_sram/u_macro", "fakeram7_128x64", 1.90e-3, 0.10e-3, 0.05e-3),
    ("g_slope_bank[0].u_sram/u_macro", "fakeram7_256x32", 1.40e-3, 0.08e-3, 0.03e-3),
    ("g_slope_bank[1].u_sram/u_macro", "fakeram7_256x32", 1.40e-3, 0.08e-3, 0.03e-3),
    ("u_back/u_allocator/total_q_reg[0]", "SDFHx1_ASAP7_75t_R", 2.0e-6, 0.4e-6, 1.0e-9),
]

# rail: drop in % of the supply
LANE_DROPS = {"VDD": 0.92, "VSS": 0.87}
TOP_DROPS = {"VDD": 1.50, "VSS": 1.20, "VDD_SENSOR": 0.30}


def write_table(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)


def power_rows():
    rows = []
    for instance, cell, internal, switching, leakage in SRAMS:
        total = internal + switching + leakage
        rows.append([instance, cell, f"{internal:.4e}", f"{switching:.4e}", f"{leakage:.4e}", f"{total:.4e}"])
    return rows


def report(drops):
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{pct:.3f} % of the supply"}
             for rail, pct in drops.items()]
    return {"verdict": "SIGNOFF PASS", "not_run": [],
            "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}


def write_report(path, drops):
    with open(path, "w") as stream:
        json.dump(report(drops), stream, indent=1)


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out", type=pathlib.Path)
out = parser.parse_args().out
out.mkdir(parents=True, exist_ok=True)

# power table
good = power_rows()
write_table(out / "sram_power_good.tsv", good)

over = copy.deepcopy(good)
over[1][2] = "4.2000e-03"
over[1][5] = "4.3500e-03"
write_table(out / "sram_power_over.tsv", over)

unknown = copy.deepcopy(good)
unknown[3][5] = "nan"
write_table(out / "sram_power_nan.tsv", unknown)

# inputs of the integration notes' tables
def write_arrivals(folder, clocks):
    for corner, scale in (("SS", 1.0), ("TT", 0.75), ("FF", 0.6)):
        corner_folder = folder / "timing" / "func" / corner
        corner_folder.mkdir(parents=True, exist_ok=True)
        with open(corner_folder / "sta.tsv", "w") as stream:
            stream.write("clock\tclk\t1.111000\t\tclk\n")
            for clock, arrivals in clocks.items():
                for index, arrival in enumerate(arrivals):
                    stream.write(f"sink\t{clock}\tu_flop_{clock}_{index}/CLK\t{scale * arrival:.6f}\n")


ARRIVALS = {"clk": [0.50, 0.54, 0.58], "pclk": [0.14, 0.15, 0.16]}
notes_top = out / "notes_top"
write_arrivals(notes_top, ARRIVALS)
write_report(notes_top / "report.json", TOP_DROPS)
write_arrivals(out / "notes_top_no_pclk", {"clk": ARRIVALS["clk"]})
write_report(out / "notes_top_no_pclk" / "report.json", TOP_DROPS)
(out / "notes_lane").mkdir(exist_ok=True)
write_report(out / "notes_lane" / "report.json", LANE_DROPS)
chain_header = "chain flops first_flop last_flop scan_out_inverted leaves leaf_steps\n"
(out / "notes_top_chains.rpt").write_text(chain_header + "8 3800 a b 1 400 399\n9 360 c d 1 30 29\n")
(out / "notes_lane_chains.rpt").write_text(chain_header + "0 3200 e f 0 380 379\n1 3200 g h 0 350 349\n")
pads = {"VDD": (20.0, 14.0), "VSS": (60.0, 14.0), "VDD_SENSOR": (160.0, 90.0)}
with open(out / "notes_bumps.toml", "w") as stream:
    stream.write("[power]\n")
    for net, (x, y) in pads.items():
        points = ", ".join(f'["M9", {x + dx:.3f}, {y + dy:.3f}]' for dx in (-7.2, 0.0, 7.2) for dy in range(-8, 9, 2))
        stream.write(f"sources.{net} = [{points}]\n")

# ir reports
write_report(out / "ir_lane_good.json", LANE_DROPS)
write_report(out / "ir_top_good.json", TOP_DROPS)
write_report(out / "ir_lane_over.json", {**LANE_DROPS, "VDD": 1.25})
write_report(out / "ir_top_no_sensor.json", {rail: pct for rail, pct in TOP_DROPS.items() if rail != "VDD_SENSOR"})

print(f"signoff_outputs: wrote {out}")
