#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
TESTBENCH = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests/models/icg_model.v")
CLOCK_GATE_MODEL_NAME = "ICGx2_ASAP7_75t_R"

# The kit's 256x32 model ORs a write into the old word. It is used as it is,
# because no SRAM output reaches a chain while scan_en is high.
MACRO_MODELS = {
    "fakeram7_128x64": ["models/fakeram7_128x64.sv"],
    "fakeram7_256x32": [os.path.join(FLOW_HOME, "platforms/asap7/verilog/fakeram7_256x32.v")],
    "fbc_sensor": ["tb/fbc_sensor_stimulus.sv", "models/fbc_sensor.sv"],
}
LIBERTY_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# clock gate that the model implements: a latch open while CLK is low
CLOCK_GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
CLOCK_GATE_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"

# The first clock is clk at the scan shift period. Any further clock gets a
# period of its own, so that a chain holding flops of two clocks scrambles
# the sequence instead of passing.
HALF_PERIODS_NS = [5.0, 6.5, 7.7, 8.9]

# A chain shifts for twice its expected length and MARGIN cycles more, so
# that a chain up to twice as long is still measured. A measured length
# rests on at least WINDOW compared bits.
MARGIN = 512
WINDOW = 256

BUILD_SECONDS = 1800
SIMULATION_SECONDS = 600


class CheckError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<other>\S)
)""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        tokens.append((kind, value[1:] if kind == "escaped" else value, match.start(kind), match.end(kind)))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = bin(number)[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["const" + bit for bit in digits]


class Reader:
    def __init__(self, path, text):
        self.path = path
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0, 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}' at offset {token[2]}, found '{token[1]}'")
        self.index += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        # bits of an expression, most significant first
        kind, text, _, _ = self.take()
        if text == "{":
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}: unexpected '{separator}' in a concatenation")
        if kind == "number":
            return constant_bits(text)
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: unexpected '{text}' in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        declared = module.ranges.get(text)
        if declared:
            msb, lsb = declared
            step = -1 if msb >= lsb else 1
            return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]
        return [text]


def read_netlist(path):
    with open(path) as stream:
        source = stream.read()
    reader = Reader(path, source)
    modules = {}
    while reader.peek()[0] is not None:
        if reader.take()[1] != "module":
            continue
        module = Module(reader.take()[1])
        if reader.peek()[1] == "(":
            reader.take("(")
            while True:
                text = reader.take()[1]
                if text == ")":
                    break
                if text != ",":
                    module.ports.append(text)
        reader.take(";")
        while True:
            kind, text, start, _ = reader.take()
            if text == "endmodule":
                break
            if text in ("input", "output", "inout", "wire"):
                declared = reader.range()
                while True:
                    name = reader.take()[1]
                    if text != "wire":
                        module.direction[name] = text
                    if declared:
                        module.ranges[name] = declared
                    if reader.take()[1] == ";":
                        break
            elif text == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped") and reader.peek()[0] in ("name", "escaped"):
                instance = Instance(text, reader.take()[1])
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    if reader.peek()[1] == ")":
                        bits = []
                        first = reader.peek()[2]
                    else:
                        first = reader.peek()[2]
                        bits = reader.expression(module)
                    last = reader.take(")")[2]
                    instance.pins[pin] = bits
                    instance.spans[pin] = (first, last)
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
            else:
                raise CheckError(f"{path}: statement '{text}' at offset {start} is not read")
        modules[module.name] = module
    return modules, source


def pin_bits(modules, instance, pin):
    # pin name of each bit, most significant first
    bits = instance.pins[pin]
    definition = modules.get(instance.cell)
    declared = definition.ranges.get(pin) if definition else None
    if declared is None and len(bits) == 1:
        return [(pin, bits[0])]
    if declared is None:
        declared = (len(bits) - 1, 0)
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    indices = list(range(msb, lsb + step, step))
    if len(indices) != len(bits):
        raise CheckError(f"{instance.name}: {len(bits)} bits on pin {pin} of {len(indices)}")
    return [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]


# chain tracing

class Connectivity:
    def __init__(self, modules, top):
        self.module = modules[top]
        self.loads = {}
        self.instance_pins = {}
        for instance in self.module.instances:
            pins = {}
            for pin in instance.pins:
                for name, bit in pin_bits(modules, instance, pin):
                    pins[name] = bit
                    self.loads.setdefault(bit, []).append((instance, name))
            self.instance_pins[instance.name] = pins
        self.aliases = {}
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.aliases.setdefault(source, []).append(target)

    def next_stages(self, net, blocks):
        # the chain stages that a net reaches through buffers, inverters and latches
        stages = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"scan_out(\[\d+\])?$", net) and self.module.direction.get("scan_out") == "output":
                stages.append(("port", net))
            queue += self.aliases.get(net, [])
            for instance, pin in self.loads.get(net, []):
                cell = instance.cell
                pins = self.instance_pins[instance.name]
                if cell.startswith("SDFH") and pin == "SI":
                    stages.append(("flop", instance))
                elif cell in blocks and pin.startswith("scan_in["):
                    stages.append(("block", (instance, int(pin[8:-1]))))
                elif re.match(r"(BUF|HB\d|INV|CKINV)", cell) and pin == "A" and pins.get("Y"):
                    queue.append(pins["Y"])
                elif re.match(r"(DLL|DHL)", cell) and pin == "D" and pins.get("Q"):
                    queue.append(pins["Q"])
        return stages

    def trace(self, chain, blocks):
        """Flops and block chains from scan_in[chain] to scan_out[chain]."""
        steps = []
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            stages = self.next_stages(net, blocks)
            if len(stages) != 1:
                where = f"net {net}" if not steps else f"the output of {describe(steps[-1])}"
                if not stages:
                    raise CheckError(f"the chain ends at {where} after {len(steps)} stages")
                raise CheckError(f"the chain branches at {where} after {len(steps)} stages")
            kind, item = stages[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise CheckError(f"the chain reaches {item} after {len(steps)} stages")
                return steps
            key = item.name if kind == "flop" else (item[0].name, item[1])
            if key in seen:
                raise CheckError(f"the chain loops at {describe((kind, item))}")
            seen.add(key)
            steps.append((kind, item))
            if kind == "flop":
                net = self.instance_pins[item.name].get("QN")
            else:
                net = self.instance_pins[item[0].name].get(f"scan_out[{item[1]}]")
            if net is None:
                raise CheckError(f"{describe(steps[-1])} has no scan output")


def describe(step):
    kind, item = step
    if kind == "flop":
        return item.name
    return f"{item[0].name} chain {item[1]}"


# inputs

def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    rows = {}
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0]
    for column in ("chain", "flops", "scan_out_inverted"):
        if column not in header:
            raise CheckError(f"{path} has no column {column}")
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(header):
            raise CheckError(f"{path} line {number} has {len(fields)} fields for {len(header)} columns")
        row = dict(zip(header, fields))
        if not (row["chain"].isdigit() and row["flops"].isdigit() and row["scan_out_inverted"] in ("0", "1")):
            raise CheckError(f"{path} line {number} is not read: {' '.join(fields)}")
        chain = int(row["chain"])
        if chain in rows:
            raise CheckError(f"{path} has chain {chain} twice")
        rows[chain] = (int(row["flops"]), int(row["scan_out_inverted"]))
    return rows


def netlist_file(path, work):
    """A Verilog netlist, written by OpenROAD first if path is a database."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    if not path.endswith(".odb"):
        return path
    if not shutil.which("openroad"):
        raise CheckError("openroad is not installed, so the database cannot be read")
    verilog = os.path.join(work, os.path.basename(path)[:-4] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{os.path.abspath(verilog)}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode or not os.path.isfile(verilog):
        raise CheckError(f"openroad could not write {verilog} from {path}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return verilog


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_files(threshold):
    files = []
    for group in LIBERTY_GROUPS:
        found = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
        if len(found) != 1:
            raise CheckError(f"{len(found)} Liberty files for {group} {threshold} under {LIBERTY_DIR}")
        files.append(found[0])
    return files


def check_clock_gate(cell):
    # the model holds only if the cell is the latch-based gate it imitates
    threshold = THRESHOLDS[CELL_NAME.match(cell).group(1)]
    sequential = liberty_files(threshold)[-1]
    with open_text(sequential) as stream:
        text = stream.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise CheckError(f"{cell} is not in {sequential}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    pins = set(re.findall(r"\bpin \((\w+)\)", body)) - {"IQ"}
    table = re.search(r"statetable \(\"CLK ENA SE\", \"IQ\"\) \{(.*?)\}", body, re.S)
    table = re.sub(r"[\s\\\"]", "", table.group(1)).removeprefix("table:").rstrip(";") if table else ""
    faults = []
    if pins != CLOCK_GATE_PINS:
        faults.append(f"pins {sorted(pins)}")
    if "clock_gating_integrated_cell : latch_posedge_precontrol" not in body:
        faults.append("not a latch_posedge_precontrol gate")
    if table != CLOCK_GATE_TABLE:
        faults.append(f"state table {table or 'missing'}")
    if not re.search(r'state_function : "CLK & IQ"', body):
        faults.append("GCLK is not CLK & IQ")
    if faults:
        raise CheckError(f"{cell} differs from {os.path.relpath(CLOCK_GATE_MODEL, ROOT)}: {', '.join(faults)}")


def cell_models(modules, work):
    """Verilog files for every cell and macro that the netlists instantiate."""
    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                used.setdefault(instance.cell, []).append(instance)
    files = []
    standard = sorted(cell for cell in used if CELL_NAME.match(cell))
    clock_gates = [cell for cell in standard if cell.startswith("ICG")]
    thresholds = sorted({CELL_NAME.match(cell).group(1) for cell in standard})

    if standard:
        if not shutil.which("yosys"):
            raise CheckError("yosys is not installed")
        cells = os.path.join(work, "cells.v")
        commands = []
        for threshold in thresholds:
            for path in liberty_files(THRESHOLDS[threshold]):
                commands.append(f"read_liberty -ignore_miss_func {path}")
        commands.append(f"write_verilog -noattr {cells}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True, timeout=600)
        if result.returncode:
            raise CheckError(f"yosys could not read the Liberty files: {result.stdout[-400:]}{result.stderr[-400:]}")
        files.append(cells)
        with open(cells) as stream:
            defined = set(re.findall(r"^module (\S+)\(", stream.read(), re.M))
    else:
        defined = set()

    # Liberty gives clock gates no function, so they take the hand model.
    if clock_gates:
        with open(CLOCK_GATE_MODEL) as stream:
            model = stream.read()
        if f"module {CLOCK_GATE_MODEL_NAME} (" not in model:
            raise CheckError(f"{CLOCK_GATE_MODEL} does not define {CLOCK_GATE_MODEL_NAME}")
        gates = os.path.join(work, "clock_gates.v")
        with open(gates, "w") as stream:
            for cell in clock_gates:
                check_clock_gate(cell)
                stream.write(model.replace(f"module {CLOCK_GATE_MODEL_NAME} (", f"module {cell} (") + "\n")
                defined.add(cell)
        files.append(gates)

    # Taps and other cells without Liberty have no pins to simulate.
    physical = []
    missing = []
    for cell, instances in sorted(used.items()):
        if cell in defined:
            continue
        if cell in MACRO_MODELS:
            for path in MACRO_MODELS[cell]:
                path = os.path.join(ROOT, path)
                if not os.path.isfile(path):
                    raise CheckError(f"no model {path} for {cell}")
                files.append(path)
        elif all(not instance.pins for instance in instances):
            physical.append(cell)
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    if physical:
        stubs = os.path.join(work, "physical_cells.v")
        with open(stubs, "w") as stream:
            for cell in physical:
                stream.write(f"module {cell} ();\nendmodule\n")
        files.append(stubs)
    return files


def testbench(module, chains, clocks, chain_clocks, cycles, high, work, log):
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in clocks:
            value = f"clocks[{clocks.index(port)}]"
        elif port in high:
            value = "'1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    dut = f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );"
    longest = max(cycles[chain] * 2 * HALF_PERIODS_NS[chain_clocks[chain]] for chain in range(chains))
    fields = {
        "CHAINS": str(chains),
        "CLOCKS": str(len(clocks)),
        "CLOCK_OF": ", ".join(str(chain_clocks[chain]) for chain in range(chains)),
        "CYCLES": ", ".join(str(cycles[chain]) for chain in range(chains)),
        "HALF_PERIODS": ", ".join(str(HALF_PERIODS_NS[index]) for index in range(len(clocks))),
        "LIMIT_NS": f"{longest * 1.5 + 1000:.1f}",
        "DUT": dut,
        "LOG": log,
    }
    with open(TESTBENCH) as stream:
        text = stream.read()
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    if re.search(r"@[A-Z_]+@", text):
        raise CheckError(f"{TESTBENCH} has a field that the script does not fill")
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as stream:
        stream.write(text)
    return path


# measurement

def measure(samples, cycles, expected_length):
    """Length and inversion at which scan_out repeats scan_in, and a fault if any."""
    if len(samples) != cycles:
        return None, None, f"{len(samples)} of {cycles} cycles logged"
    # bit n of each number is cycle n
    inputs = int("".join("1" if bit == "1" else "0" for bit, _ in reversed(samples)), 2)
    outputs = int("".join("1" if bit == "1" else "0" for _, bit in reversed(samples)), 2)
    unknown = int("".join("0" if bit in ("0", "1") else "1" for _, bit in reversed(samples)), 2)

    length, inverted = None, None
    for delay in range(0, cycles - WINDOW + 1):
        mask = (1 << (cycles - delay)) - 1
        if (unknown >> delay) & mask:
            continue
        difference = ((outputs >> delay) ^ inputs) & mask
        if difference in (0, mask):
            length, inverted = delay + 1, int(difference == mask)
            break

    for cycle in range(expected_length - 1, cycles):
        if samples[cycle][1] not in ("0", "1"):
            return length, inverted, f"X or Z at scan_out in cycle {cycle}"
    if length is None:
        return None, None, "scan_out never repeats scan_in"
    return length, inverted, None


def read_log(path, chains):
    samples = {chain: [] for chain in range(chains)}
    if not os.path.isfile(path):
        raise CheckError("the simulation wrote no log")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError("the simulation " + ("timed out" if lines and lines[-1] == "time-out" else "did not finish"))
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or int(fields[0]) >= chains \
                or int(fields[1]) != len(samples[int(fields[0])]):
            raise CheckError(f"log line {number} is not read: {line}")
        samples[int(fields[0])].append((fields[2], fields[3]))
    return samples


# the check

def yes_no(value):
    return "-" if value is None else ("yes" if value else "no")


def check(arguments, netlists=None):
    """Prints a line a chain and returns {chain: (passed, length, inverted, expected)}."""
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in ("shift.log", "build.log", "simulation.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    started = time.monotonic()

    paths = [netlist_file(path, work) for path in (netlists or arguments.netlist)]
    modules = {}
    for path in paths:
        for name, module in read_netlist(path)[0].items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice, again in {path}")
            modules[name] = module
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {', '.join(paths)}")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out"):
        if top.direction.get(port) is None:
            raise CheckError(f"{arguments.top} has no port {port}")
    declared = top.ranges.get("scan_in")
    chains = abs(declared[0] - declared[1]) + 1 if declared else 1
    if len(arguments.clock) > len(HALF_PERIODS_NS):
        raise CheckError(f"at most {len(HALF_PERIODS_NS)} clocks")
    for port in arguments.clock + arguments.high:
        if top.direction.get(port) != "input":
            raise CheckError(f"{arguments.top} has no input {port}")

    reports = {}
    for entry in arguments.report:
        module, _, path = entry.partition("=")
        reports[module] = read_report(path)
    if arguments.top not in reports:
        raise CheckError(f"no chain report for {arguments.top}")
    blocks = {name for name in reports if name != arguments.top}
    for name in blocks:
        if name not in modules:
            raise CheckError(f"a report is given for {name}, which no netlist defines")

    chain_clocks = {chain: 0 for chain in range(chains)}
    for entry in arguments.chain_clock:
        chain, _, port = entry.partition("=")
        if port not in arguments.clock or not chain.isdigit() or int(chain) >= chains:
            raise CheckError(f"--chain-clock {entry} names no chain or no clock of --clock")
        chain_clocks[int(chain)] = arguments.clock.index(port)

    # expected length and inversion of each chain
    # A report row counts the flops of its own level. A chain that runs
    # through a block adds the block's row for the block chain that it enters.
    connectivity = Connectivity(modules, arguments.top)
    own_rows = reports[arguments.top]
    expected = {}
    faults = {}
    trace_faults = {}
    visited = {}
    for chain in range(chains):
        faults[chain] = []
        length, inverted = own_rows.get(chain, (0, 0))
        known = chain in own_rows
        try:
            steps = connectivity.trace(chain, blocks)
        except CheckError as error:
            steps = []
            trace_faults[chain] = f"netlist trace: {error}"
            if blocks:
                faults[chain].append("the blocks on the chain are unknown")
        for kind, item in steps:
            if kind == "block":
                instance, block_chain = item
                visited.setdefault((instance.name, block_chain), []).append(chain)
                row = reports[instance.cell].get(block_chain)
                if row is None:
                    faults[chain].append(f"the {instance.cell} report has no chain {block_chain}")
                else:
                    length += row[0]
                    inverted ^= row[1]
                    known = True
        if not known:
            faults[chain].append(f"the {arguments.top} report has no chain {chain}")
        expected[chain] = (length, inverted) if not faults[chain] else (None, None)
    extra = [f"the {arguments.top} report has chain {chain}, which has no scan_in"
             for chain in own_rows if chain >= chains]
    for instance in top.instances:
        if instance.cell in blocks:
            for block_chain in reports[instance.cell]:
                on = visited.get((instance.name, block_chain), [])
                if len(on) != 1:
                    extra.append(f"{instance.name} chain {block_chain} is on {len(on)} chains of {arguments.top}")

    # models and testbench
    longest = max([length for length, _ in expected.values() if length] + [1])
    cycles = {chain: 2 * (expected[chain][0] or longest) + MARGIN for chain in range(chains)}
    files = cell_models(modules, work)
    log = os.path.join(work, "shift.log")
    bench = testbench(top, chains, arguments.clock, chain_clocks, cycles, arguments.high, work, log)
    prepared = time.monotonic()

    # build
    if not shutil.which("verilator"):
        raise CheckError("verilator is not installed")
    # Verilator's data-flow pass after scoping takes minutes on the flat top
    # and the C++ optimiser a minute on a lane, so both are left out. The
    # shift then still runs in seconds.
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--Mdir", objects,
               "-o", "scan_shift", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg-scoped",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               *files, *paths, bench]
    with open(os.path.join(work, "build.log"), "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        raise CheckError(f"verilator build failed ({status}), see {os.path.join(work, 'build.log')}")
    built = time.monotonic()

    # Flops start from random values, which a broken chain then shows at
    # scan_out, since a two-state simulation has no X.
    command = [os.path.join(objects, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    with open(os.path.join(work, "simulation.log"), "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        raise CheckError(f"simulation failed ({status}), see {os.path.join(work, 'simulation.log')}")
    samples = read_log(log, chains)
    simulated = time.monotonic()

    results = {}
    for chain in range(chains):
        want_length, want_inverted = expected[chain]
        length, inverted, fault = measure(samples[chain], cycles[chain], want_length or 1)
        reasons = faults[chain] + ([fault] if fault else [])
        if not reasons and (length, inverted) != (want_length, want_inverted):
            reasons.append("length or polarity differs from the report")
        if reasons and chain in trace_faults:
            reasons.append(trace_faults[chain])
        results[chain] = (not reasons, length, inverted, want_length)
        print(f"{'FAIL' if reasons else 'PASS'} chain {chain}: length {length or 'none'} (expected {want_length or '-'}),"
              f" inverted {yes_no(inverted)} (expected {yes_no(want_inverted)})"
              + (f": {'; '.join(reasons)}" if reasons else ""))
    for text in extra:
        print(f"FAIL {text}")
        results[text] = (False, None, None, None)
    print(f"scan_shift: models and testbench {prepared - started:.1f} s, verilator {built - prepared:.1f} s,"
          f" simulation {simulated - built:.1f} s")
    return results


def summary(results, label="scan_shift:"):
    passed = sum(1 for result in results.values() if result[0])
    print(f"{label} {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


# self-test

def cut_netlist(arguments, work):
    """A copy of the netlist with chain 0 skipping one flop and chain 1 cut to a constant."""
    if len(arguments.netlist) != 1:
        raise CheckError("the self-test takes one netlist")
    source = netlist_file(arguments.netlist[0], work)
    modules, text = read_netlist(source)
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {source}")
    connectivity = Connectivity(modules, arguments.top)
    edits = []
    cuts = {}
    for chain in (0, 1):
        steps = connectivity.trace(chain, set())
        flops = [item for _, item in steps]
        if len(flops) < 4:
            raise CheckError(f"chain {chain} is too short to cut")
        middle = len(flops) // 2
        victim = flops[middle]
        if chain == 0:
            # SI takes what fed the flop before it, which drops out of the chain
            first, last = flops[middle - 1].spans["SI"]
            replacement = text[first:last]
            cuts[chain] = (f"{victim.name} SI moved to the input of {flops[middle - 1].name}", len(flops) - 1)
        else:
            replacement = "1'b0"
            cuts[chain] = (f"{victim.name} SI tied low", None)
        edits.append((victim.spans["SI"], replacement))
    for (first, last), replacement in sorted(edits, reverse=True):
        text = text[:first] + replacement + text[last:]
    path = os.path.join(work, "cut_" + os.path.basename(source))
    with open(path, "w") as stream:
        stream.write(text)
    return path, cuts


def selftest(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    path, cuts = cut_netlist(arguments, work)
    for chain, (text, _) in cuts.items():
        print(f"selftest: chain {chain} cut, {text}")
    results = check(arguments, [path])
    status = summary(results, "selftest: the check gave")
    problems = []
    if status == 0:
        problems.append("the check passed the cut netlist")
    for chain, (_, length) in cuts.items():
        passed, measured, _, _ = results[chain]
        if passed:
            problems.append(f"chain {chain} passed")
        elif length is not None and measured != length:
            problems.append(f"chain {chain} measured {measured}, not {length}")
        elif length is None and measured is not None:
            problems.append(f"chain {chain} still repeats scan_in at length {measured}")
    for chain, result in results.items():
        if chain not in cuts and not result[0]:
            problems.append(f"{'chain ' if isinstance(chain, int) else ''}{chain} failed too")
    if problems:
        print("SELFTEST FAIL: " + "; ".join(problems))
        return 1
    print("SELFTEST PASS: the check fails on both cut chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("mode", choices=["run", "selftest"],
                        help="selftest cuts chains 0 and 1 of a copy and passes only if the check fails on both")
    parser.add_argument("--top", required=True, help="module whose scan ports are driven")
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog netlist or OpenROAD database, repeated for blocks")
    parser.add_argument("--report", action="append", required=True, metavar="MODULE=FILE",
                        help="scan_chains.rpt of a module, repeated for blocks")
    parser.add_argument("--clock", action="append", required=True, help="clock port, the first is the default")
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=PORT",
                        help="a chain that shifts on another clock than the first")
    parser.add_argument("--high", default="scan_en", help="inputs held at 1, comma separated")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.high = [port for port in arguments.high.split(",") if port]

    try:
        if arguments.mode == "selftest":
            return selftest(arguments)
        return summary(check(arguments))
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        print("scan_shift: 0 passed, 1 failed")
        if arguments.mode == "selftest":
            print("SELFTEST FAIL: the check did not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
