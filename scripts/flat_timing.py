#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# Every loaded driver must be annotated.
UNANNOTATED_ALLOWED = 0

# Lines that a session may print besides its own "flat:" lines. The clocks are
# asynchronous and every crossing has a maximum delay, so no common period is
# expected.
KNOWN_LINES = [
    re.compile(r"^Warning 1010: No common period was found between clocks clk and pclk\.$"),
]

NUMBER = r"-?\d+(\.\d+)?"
RESULT_KEYS = {
    "mode": r"\w+",
    "corner": r"\w+",
    "leaf_instances": r"\d+",
    "unannotated": r"\d+",
    "allowed_unannotated": r"\S.*",
    "unloaded_drivers": r"\d+",
    "unconstrained": r"\d+",
    "unclocked": r"\d+",
    "setup_wns_ps": NUMBER,
    "setup_tns_ps": NUMBER,
    "setup_violations": r"\d+",
    "hold_wns_ps": NUMBER,
    "hold_tns_ps": NUMBER,
    "hold_violations": r"\d+",
    "complete": r"1",
}
RESULT_PATTERNS = [
    (re.compile(r"^(setup|hold)_(in|out)_u_lane_[0-3]_ps$"), re.compile(rf"^({NUMBER}|none)$")),
    (re.compile(r"^latency_(mean|spread)_((spine|u_lane_[0-3])_(registers|SRAMs)|spine_at_u_lane_[0-3])_ps$"),
     re.compile(rf"^{NUMBER}$")),
    (re.compile(r"^latency_offset_u_lane_[0-3]_ps$"), re.compile(rf"^{NUMBER}$")),
]


# first flop of each chain of the top, from the flow's chain report
def read_chains(path):
    chains = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:3] != ["chain", "flops", "first_flop"]:
            raise ValueError(f"{path} has no chain table")
        for number, line in enumerate(stream, start=2):
            fields = line.split()
            if len(fields) < 3 or not fields[0].isdigit():
                raise ValueError(f"{path} line {number} unparsed: {line.strip()}")
            chains[fields[0]] = fields[2].replace("\\", "")
    return chains


# known unconstrained endpoints, {mode: {endpoint: start ports}}
# The top's chains are stitched by placement, so an endpoint written
# chain:N/PIN stands for that pin of the first flop of chain N.
def read_listed(path, chains_path=None):
    chains = None
    listed = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) != 4 or not re.fullmatch(r"\w+", fields[0]):
                raise ValueError(f"{path} line {number} is not 'mode endpoint starts reason'")
            mode, endpoint, starts = fields[:3]
            chain = re.fullmatch(r"chain:(\d+)/(\w+)", endpoint)
            if chain:
                if chains is None:
                    if not chains_path:
                        raise ValueError(f"{path} line {number} names a chain, and no chain report was given")
                    chains = read_chains(chains_path)
                if chain.group(1) not in chains:
                    raise ValueError(f"{path} line {number}: no chain {chain.group(1)} in {chains_path}")
                endpoint = f"{chains[chain.group(1)]}/{chain.group(2)}"
            if endpoint in listed.setdefault(mode, {}):
                raise ValueError(f"{path} line {number} lists {mode} {endpoint} again")
            listed[mode][endpoint] = ",".join(sorted(starts.split(",")))
    return listed


def session(args, mode, corner, threads):
    run_dir = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(run_dir, exist_ok=True)
    for name in os.listdir(run_dir):
        path = os.path.join(run_dir, name)
        if os.path.isfile(path):
            os.remove(path)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_RUN_DIR=run_dir,
                       PLATFORM_DIR=args.platform, TOP_NETLIST=args.top_netlist, LANE_NETLIST=args.lane_netlist,
                       TOP_SPEF=args.top_spef, LANE_SPEF=args.lane_spef)
    command = [args.sta, "-no_splash", "-exit", "-threads", str(threads), "scripts/flat_timing.tcl"]
    start = time.monotonic()
    with open(os.path.join(run_dir, "session.log"), "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    return judge(run_dir, mode, corner, status, time.monotonic() - start, args.listed.get(mode, {}))


def judge(run_dir, mode, corner, status, seconds, listed):
    errors = []
    if status != 0:
        errors.append(f"session exit {status}")
    with open(os.path.join(run_dir, "session.log"), errors="replace") as log:
        for number, line in enumerate(log, start=1):
            line = line.rstrip("\n")
            if line.startswith("flat: ") or any(pattern.match(line) for pattern in KNOWN_LINES):
                continue
            errors.append(f"session.log line {number}: {line}")

    values = {}
    try:
        with open(os.path.join(run_dir, "result.tsv")) as stream:
            for number, line in enumerate(stream, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2 or not value_ok(*fields):
                    errors.append(f"result.tsv line {number} unparsed: {line.strip()}")
                    continue
                values[fields[0]] = fields[1]
    except OSError as error:
        errors.append(f"no result: {error}")
    missing = [key for key in RESULT_KEYS if key not in values]
    if missing and not errors:
        errors.append(f"result.tsv lacks {' '.join(missing)}")
    if values.get("mode", mode) != mode or values.get("corner", corner) != corner:
        errors.append(f"result.tsv is for {values.get('mode')} {values.get('corner')}")
    if "unannotated" in values and int(values["unannotated"]) > UNANNOTATED_ALLOWED:
        errors.append(f"{values['unannotated']} loaded drivers without parasitics (see annotation.rpt)")
    if "unclocked" in values and int(values["unclocked"]) > 0:
        errors.append(f"{values['unclocked']} register clock pins without a clock (see check_setup.rpt)")
    notes = []
    if values.get("allowed_unannotated", "none") != "none":
        notes.append(f"loads without parasitics allowed by FLAT_ALLOW_LOADS: {values['allowed_unannotated']}")
    errors += judge_unconstrained(run_dir, mode, values, listed, notes)

    misses = []
    for check in ("setup", "hold"):
        key = f"{check}_wns_ps"
        if key in values and float(values[key]) < 0:
            misses.append(f"{check} WNS {values[key]} ps, TNS {values[f'{check}_tns_ps']} ps, "
                          f"{values[f'{check}_violations']} endpoints")
    verdict = "ERROR" if errors else "FAIL" if misses else "PASS"
    return {"mode": mode, "corner": corner, "values": values, "errors": errors, "misses": misses, "notes": notes,
            "verdict": verdict, "seconds": seconds}


# Every unconstrained endpoint must be listed for its mode with the ports that
# its paths start from, and a max delay must bound each of those paths. A
# listed endpoint that is no longer unconstrained fails too, so that the list
# never hides a change.
def judge_unconstrained(run_dir, mode, values, listed, notes):
    errors = []
    found = {}
    try:
        with open(os.path.join(run_dir, "unconstrained.tsv")) as stream:
            for number, line in enumerate(stream, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or fields[2] not in ("0", "1") or not re.fullmatch(rf"{NUMBER}|none", fields[3]):
                    errors.append(f"unconstrained.tsv line {number} unparsed: {line.strip()}")
                    continue
                starts = ",".join(sorted(fields[1].split(",")))
                found[fields[0]] = [starts, *fields[2:]]
    except OSError as error:
        return [f"no table of unconstrained endpoints: {error}"]
    if "unconstrained" in values and int(values["unconstrained"]) != len(found):
        errors.append(f"unconstrained.tsv has {len(found)} endpoints, check_setup.rpt {values['unconstrained']}")
    for endpoint, (starts, bounded, slack) in sorted(found.items()):
        if endpoint not in listed:
            errors.append(f"unconstrained endpoint {endpoint} is not listed (paths from {starts})")
        elif bounded != "1":
            errors.append(f"listed endpoint {endpoint} is not bounded by a max delay on every path (paths from {starts})")
        elif starts != listed[endpoint]:
            errors.append(f"listed endpoint {endpoint} has paths from {starts}, listed from {listed[endpoint]}")
    for endpoint in sorted(set(listed) - set(found)):
        errors.append(f"listed endpoint {endpoint} is no longer unconstrained in {mode}")
    if found and not errors:
        worst = min(float(slack) for _, _, slack in found.values())
        notes.append(f"{len(found)} unconstrained endpoints, all listed and bounded by a max delay, "
                     f"worst slack {worst:.1f} ps (see unconstrained.tsv)")
    return errors


def value_ok(key, value):
    if key in RESULT_KEYS:
        return re.fullmatch(RESULT_KEYS[key], value) is not None
    return any(name.match(key) and shape.match(value) for name, shape in RESULT_PATTERNS)


def summary(runs):
    header = ("mode", "corner", "setup WNS", "setup TNS", "setup ends", "hold WNS", "hold TNS", "hold ends",
              "time (s)", "result")
    lines = [" ".join(f"{word:>11}" for word in header),
             "Slack is in ps, and ends counts the violating endpoints."]
    for run in runs:
        values = run["values"]
        row = [run["mode"], run["corner"]]
        row += [values.get(key, "-") for key in ("setup_wns_ps", "setup_tns_ps", "setup_violations",
                                                 "hold_wns_ps", "hold_tns_ps", "hold_violations")]
        row += [f"{run['seconds']:.0f}", run["verdict"]]
        lines.append(" ".join(f"{word:>11}" for word in row))
    for run in runs:
        for text in run["errors"]:
            lines.append(f"ERROR {run['mode']} {run['corner']}: {text}")
        for text in run["misses"]:
            lines.append(f"FAIL {run['mode']} {run['corner']}: {text}")
        for text in run["notes"]:
            lines.append(f"note {run['mode']} {run['corner']}: {text}")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser(description="flat timing of fbc_encoder with its four lanes, a session per mode and corner")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--lane-spef", required=True)
parser.add_argument("--platform", required=True, help="the ASAP7 platform folder of ORFS")
parser.add_argument("--unconstrained", default="flow/common/flat_unconstrained.txt",
                    help="the known unconstrained endpoints of each mode, each with its reason")
parser.add_argument("--top-chains", help="the top's scan chain report, for endpoints written chain:N/PIN")
parser.add_argument("--out", default="build/flat_timing")
parser.add_argument("--modes", default="func scan_shift")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, sharing four threads")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
parser.add_argument("--sta", default="sta")
parser.add_argument("--allow-miss", action="store_true", help="exit 0 on negative slack, so that a miss can be recorded")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
summary_file = os.path.join(args.out, "summary.txt")
if os.path.exists(summary_file):
    os.remove(summary_file)

inputs = [args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef]
missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
if missing:
    for path in missing:
        print(f"ERROR missing input {path}")
    sys.exit(1)

try:
    args.listed = read_listed(args.unconstrained, args.top_chains)
except (OSError, ValueError) as error:
    print(f"ERROR {error}")
    sys.exit(1)

pairs = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
if not pairs:
    print("ERROR no mode or no corner to run")
    sys.exit(1)
jobs = max(1, min(args.jobs, 4, len(pairs)))
threads = max(1, 4 // jobs)
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    runs = list(pool.map(lambda pair: session(args, *pair, threads), pairs))

text = (f"top {args.top_netlist}\n    {args.top_spef}\n"
        f"lane {args.lane_netlist}\n    {args.lane_spef}\n"
        f"known unconstrained endpoints {args.unconstrained}\n\n" + summary(runs))
with open(summary_file, "w") as stream:
    stream.write(text)
print(text, end="")

if any(run["verdict"] == "ERROR" for run in runs):
    sys.exit(1)
if any(run["verdict"] == "FAIL" for run in runs) and not args.allow_miss:
    sys.exit(1)
