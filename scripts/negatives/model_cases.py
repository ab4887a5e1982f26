#!/usr/bin/env python3
"""Broken inputs for the timing model's comparison with the routed block.

'tables' writes stand-in port tables in the form that compare_ports.py and
sweep_ports.py read, for CI, which builds no model. 'scale' copies a model's
Liberty with the delay values of one output pin's clock arc multiplied by a
factor. 'spef' copies a SPEF without one resistor of the first net that has
a few.
"""
import argparse
import pathlib
import re
import sys

COLUMNS = ["port", "direction", "setup_slack", "hold_slack", "arrival_max", "arrival_min", "slew_max"]

# port, direction, setup slack, hold slack, latest and earliest arrival and
# latest slew in ps
PORTS = [
    ("s_axis_tdata[0]", "input", "314.22", "65.03", "-", "-", "-"),
    ("s_axis_tvalid", "input", "210.40", "58.10", "-", "-", "-"),
    ("apb_pwdata[0]", "input", "2470.10", "152.87", "-", "-", "-"),
    ("m_axi_wdata[0]", "output", "-", "-", "630.53", "610.20", "35.10"),
    ("s_axis_tready", "output", "-", "-", "758.56", "740.00", "42.00"),
]


def write_table(path, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")


def tables(folder):
    folder.mkdir(parents=True, exist_ok=True)
    write_table(folder / "block_SS.tsv", PORTS)
    model = [list(row) for row in PORTS]
    model[0][2] = "316.00"
    model[3][4] = "628.00"
    write_table(folder / "model_SS.tsv", model)
    late = [list(row) for row in model]
    late[3][4] = "642.53"
    write_table(folder / "model_late_SS.tsv", late)
    missing = [list(row) for row in model if row[0] != "s_axis_tvalid"]
    write_table(folder / "model_missing_SS.tsv", missing)
    early = [list(row) for row in model]
    early[3][5] = "590.20"
    write_table(folder / "model_early_SS.tsv", early)
    slow_edge = [list(row) for row in model]
    slow_edge[4][6] = "57.00"
    write_table(folder / "model_slew_SS.tsv", slow_edge)

    # a load sweep that drifts past the tolerance at 8 fF, and a point whose
    # sessions wrote only the header
    heavy = [list(row) for row in model]
    heavy[3][4] = "645.53"
    write_table(folder / "model_SS_load2.tsv", model)
    write_table(folder / "model_SS_load4.tsv", model)
    write_table(folder / "model_SS_load8.tsv", heavy)
    write_table(folder / "model_SS_load16.tsv", [])


def scale(source, target, pin, factor):
    lines = source.read_text().split("\n")
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        if re.match(r'\s*pin\("', line):
            inside = line.strip().startswith(f'pin("{pin}")')
        elif inside and re.match(r"\s*values\(", line):
            numbers = re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", line)
            scaled = ",".join(f"{float(value) * factor:.5f}" for value in numbers)
            lines[index] = re.sub(r'values\(".*"\)', f'values("{scaled}")', line)
            changed += 1
    if not changed:
        sys.exit(f"scale: no timing values for pin {pin} in {source}")
    target.write_text("\n".join(lines))
    print(f"scale: {changed} tables of {pin} times {factor} in {target}")


def cut_resistor(source, target):
    text = source.read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    for start, end in zip(starts, starts[1:]):
        block = text[start:end]
        if "\n*RES" not in block:
            continue
        resistors = block[block.index("\n*RES"):block.index("\n*END")].strip().split("\n")[1:]
        if len(resistors) >= 3:
            cut = block.replace(resistors[0] + "\n", "", 1)
            target.write_text(text[:start] + cut + text[end:])
            print(f"spef: {block.split(chr(10))[0]} without '{resistors[0].strip()}' in {target}")
            return
    sys.exit(f"spef: no net with three resistors in {source}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stand_in = commands.add_parser("tables")
    stand_in.add_argument("folder", type=pathlib.Path)
    broken = commands.add_parser("scale")
    broken.add_argument("source", type=pathlib.Path)
    broken.add_argument("target", type=pathlib.Path)
    broken.add_argument("pin")
    broken.add_argument("factor", type=float)
    cut = commands.add_parser("spef")
    cut.add_argument("source", type=pathlib.Path)
    cut.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()
    if args.command == "tables":
        tables(args.folder)
    elif args.command == "scale":
        scale(args.source, args.target, args.pin, args.factor)
    else:
        cut_resistor(args.source, args.target)


if __name__ == "__main__":
    main()
