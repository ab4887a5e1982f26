#!/usr/bin/env python3
"""Port timing of the routed block against its timing model over a sweep of
output loads and input transitions, with the range that stays within the
tolerance."""
import argparse
import sys

from compare_ports import GATED, compare, read_table

KINDS = {"load": "fF", "transition": "ps"}


def span(low, high, unit):
    return f"only at {low:g} {unit}" if low == high else f"from {low:g} to {high:g} {unit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--ungated", action="append", default=[], metavar="PORT", help="left out")
    parser.add_argument("--nominal", action="append", default=[], metavar="KIND=VALUE",
                        help="the point at which the model was written, for example load=4")
    parser.add_argument("points", nargs="+", help="CORNER:KIND:VALUE:BLOCK_TABLE:MODEL_TABLE")
    args = parser.parse_args()

    lines = []
    failed = False
    nominal = {}
    for item in args.nominal:
        kind, _, value = item.partition("=")
        if kind not in KINDS:
            sys.exit(f"sweep_ports: --nominal {item}: the kind is not one of {', '.join(KINDS)}")
        nominal[kind] = float(value)

    # worst gated difference at every point
    results = {}
    unread = set()
    for item in args.points:
        fields = item.split(":")
        if len(fields) != 5 or fields[1] not in KINDS:
            sys.exit(f"sweep_ports: '{item}' is not CORNER:KIND:VALUE:BLOCK_TABLE:MODEL_TABLE")
        corner, kind, value, block_path, model_path = fields
        unit = KINDS[kind]
        where = f"{corner} {kind} {value} {unit}"
        results.setdefault(kind, {}).setdefault(corner, {})
        try:
            block = read_table(block_path)
            model = read_table(model_path)
        except (OSError, ValueError) as error:
            lines.append(f"FAIL {where}: {error}")
            failed = True
            unread.add((kind, corner))
            continue
        compared, worst, missing, _, errors = compare(block, model, block_path, model_path, args.ungated)
        for error in errors:
            lines.append(f"FAIL {where}: {error}")
            failed = True
        if missing:
            lines.append(f"FAIL {where}: {len(missing)} values on one side only: {', '.join(missing[:10])}")
            failed = True
        gated = [worst[field] + (field,) for field in GATED if field in worst]
        if errors or missing:
            unread.add((kind, corner))
        if compared == 0 or not gated:
            lines.append(f"FAIL {where}: nothing compared")
            failed = True
            unread.add((kind, corner))
            continue
        top = max(gated, key=lambda entry: abs(entry[0]))
        results[kind][corner][float(value)] = (compared, top, worst)

    for kind, unit in KINDS.items():
        if kind not in results:
            continue
        if kind not in nominal:
            sys.exit(f"sweep_ports: no --nominal {kind}=VALUE")
        centre = nominal[kind]
        lines.append(f"{kind} sweep, model written at {centre:g} {unit}, tolerance {args.tolerance:.1f} ps")
        lines.append(f"  {'corner':<6} {kind + ' (' + unit + ')':>16} {'values':>6} "
                     + " ".join(f"{field:>11}" for field in GATED) + "  worst")
        ranges = []
        for corner, points in results[kind].items():
            values = sorted(points)
            for value in values:
                compared, (difference, port, _, _, field), worst = points[value]
                columns = " ".join(f"{worst[name][0]:+11.2f}" if name in worst else f"{'-':>11}" for name in GATED)
                mark = "" if abs(difference) <= args.tolerance else ", over"
                lines.append(f"  {corner:<6} {value:16g} {compared:6d} {columns}  {field} at {port}{mark}")
            if (kind, corner) in unread:
                lines.append(f"FAIL {corner} {kind}: no range, because a point was not compared in full")
                failed = True
                continue
            if centre not in points:
                lines.append(f"FAIL {corner} {kind}: the sweep leaves out the model's own {centre:g} {unit}")
                failed = True
                continue
            if abs(points[centre][1][0]) > args.tolerance:
                lines.append(f"FAIL {corner} {kind}: {points[centre][1][0]:+.2f} ps at the model's own {centre:g} {unit}")
                failed = True
                continue
            low = high = values.index(centre)
            while low > 0 and abs(points[values[low - 1]][1][0]) <= args.tolerance:
                low -= 1
            while high < len(values) - 1 and abs(points[values[high + 1]][1][0]) <= args.tolerance:
                high += 1
            ranges.append((values[low], values[high]))
            lines.append(f"ok   {corner} within {args.tolerance:.1f} ps {span(values[low], values[high], unit)}"
                         f" of the {values[0]:g} to {values[-1]:g} {unit} swept")
        if ranges and len(ranges) == len(results[kind]):
            low = max(low for low, _ in ranges)
            high = min(high for _, high in ranges)
            lines.append(f"ok   every corner within {args.tolerance:.1f} ps {span(low, high, unit)}")

    lines.append("model sweep: " + ("fail" if failed else "pass"))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
