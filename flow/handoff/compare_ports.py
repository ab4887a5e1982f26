#!/usr/bin/env python3
"""Port timing of the routed block against its timing model, one table per corner."""
import argparse
import csv
import sys

GATED = ("setup_slack", "hold_slack", "arrival_max", "arrival_min", "slew_max")
REPORTED = ()


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "port" not in rows[0]:
        raise ValueError(f"{path}: no port table")
    for field in ("direction",) + GATED + REPORTED:
        if field not in rows[0]:
            raise ValueError(f"{path}: no column {field}")
    return {row["port"]: row for row in rows}


def number(text, path, port):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: port {port}: '{text}' is not a number")


def compare(block, model, block_path, model_path, ungated_ports):
    """Worst difference of each quantity, the values on one side only and the unreadable ones."""
    compared = 0
    worst = {}
    missing = []
    ungated = []
    errors = []
    for port, row in sorted(block.items()):
        if port in ungated_ports:
            for field in GATED:
                if row[field] != "-" and model.get(port, {}).get(field, "-") != "-":
                    ungated.append(f"{port} {field} {float(model[port][field]) - float(row[field]):+.2f} ps")
            continue
        if port not in model:
            missing.append(port)
            continue
        for field in GATED + REPORTED:
            try:
                ours = number(row[field], block_path, port)
                theirs = number(model[port][field], model_path, port)
            except ValueError as error:
                errors.append(str(error))
                continue
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                missing.append(f"{port} {field}")
                continue
            difference = theirs - ours
            if field in GATED:
                compared += 1
            if field not in worst or abs(difference) > abs(worst[field][0]):
                worst[field] = (difference, port, ours, theirs)
    for port in sorted(set(model) - set(block) - set(ungated_ports)):
        missing.append(f"{port} (model only)")
    return compared, worst, missing, ungated, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--ungated", action="append", default=[], metavar="PORT", help="reported, not judged")
    parser.add_argument("corners", nargs="+", help="CORNER:BLOCK_TABLE:MODEL_TABLE")
    args = parser.parse_args()

    lines = []
    failed = False
    summary = []
    for item in args.corners:
        corner, block_path, model_path = item.split(":")
        try:
            block = read_table(block_path)
            model = read_table(model_path)
        except (OSError, ValueError) as error:
            lines.append(f"FAIL {corner} {error}")
            failed = True
            continue

        compared, worst, missing, ungated, errors = compare(block, model, block_path, model_path, args.ungated)
        for error in errors:
            lines.append(f"FAIL {corner} {error}")
            failed = True

        lines.append(f"corner {corner}: {compared} values compared, tolerance {args.tolerance:.1f} ps")
        lines.append(f"  {'quantity':<12} {'block':>10} {'model':>10} {'difference':>11}  port")
        for field in GATED + REPORTED:
            if field not in worst:
                lines.append(f"  {field:<12} no values")
                if field in GATED:
                    failed = True
                continue
            difference, port, ours, theirs = worst[field]
            lines.append(f"  {field:<12} {ours:10.2f} {theirs:10.2f} {difference:+11.2f}  {port}")
        for item in ungated:
            lines.append(f"  not judged   {item}")
        gated = [worst[field] + (field,) for field in GATED if field in worst]
        top = max(gated, key=lambda item: abs(item[0])) if gated else None
        if missing:
            failed = True
            lines.append(f"FAIL {corner} {len(missing)} values on one side only: {', '.join(missing[:10])}")
        if compared == 0:
            failed = True
            lines.append(f"FAIL {corner} nothing compared")
        elif abs(top[0]) > args.tolerance:
            failed = True
            lines.append(f"FAIL {corner} {top[4]} differs by {top[0]:+.2f} ps at {top[1]}, over {args.tolerance:.1f} ps")
        else:
            lines.append(f"ok   {corner} worst {top[4]} difference {top[0]:+.2f} ps at {top[1]}")
        if top:
            summary.append((corner, top, compared))

    lines.append("model compare: " + ("fail" if failed else "pass"))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
