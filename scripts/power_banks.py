#!/usr/bin/env python3
"""Power of a gate netlist by unit and by register bank over the search window, with each bank's load duty."""
import argparse
import atexit
import gzip
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict, deque

# NumPy's math library starts a thread a core otherwise, and nothing here needs them
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np  # noqa: E402

import vcd_to_saif

ADD_UP_PCT = 0.5
UNANNOTATED_PCT = 1.0
PERIOD_MATCH_PCT = 1.0
TOOL_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
CLASSES = ("sequential", "hold", "clock", "combinational", "macro")

# A hold path runs from the register's own output back to its D pin through at most
# this many cells, of which at most HOLD_LOGIC have more than one input.
HOLD_CELLS = 8
HOLD_LOGIC = 2


# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.macro = False
        self.state = None
        self.next_state = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    # True where the output pin gives the stored value of D inverted, with every other input low
    def inverted(self, pin):
        if not self.state or not self.next_state or pin not in self.functions:
            return None
        names, code = compile_function(self.next_state)
        values = [bool(eval(code, {}, {name: np.bool_(name == "D" and level) for name in names})) for level in (False, True)]
        if values == [False, True]:
            flipped = False
        elif values == [True, False]:
            flipped = True
        else:
            return None
        function = self.functions[pin].replace(" ", "")
        for variable, sense in ((self.state[0], False), (self.state[1], True)):
            if function == variable:
                return flipped != sense
            if function == "!" + variable:
                return flipped == sense
        return None


LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
LIB_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LIB_CLOCK = re.compile(r'^\s*clock\s*:\s*"?true')
LIB_STATE = re.compile(r'^\s*(?:ff|latch|ff_bank|latch_bank)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?')
LIB_NEXT = re.compile(r'^\s*(?:next_state|data_in)\s*:\s*"([^"]*)"')
LIB_GATE = re.compile(r'^\s*clock_gating_integrated_cell\s*:')
LIB_MACRO = re.compile(r'^\s*(?:memory\s*\(|is_macro_cell\s*:\s*true)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                match = LIB_CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), LibCell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIB_DIRECTION.match(line)
                if match and pin:
                    cell.pins[pin] = match.group(1)
                    continue
                match = LIB_FUNCTION.match(line)
                if match and pin:
                    cell.functions[pin] = match.group(1)
                    continue
                if LIB_CLOCK.match(line) and pin:
                    cell.clock_pins.add(pin)
                elif LIB_STATE.match(line):
                    cell.sequential = True
                    cell.state = LIB_STATE.match(line).groups()
                elif LIB_NEXT.match(line):
                    cell.next_state = LIB_NEXT.match(line).group(1)
                elif LIB_GATE.match(line):
                    cell.gate = True
                elif LIB_MACRO.match(line):
                    cell.macro = True
    if not cells:
        raise SystemExit("power banks: no cells in the Liberty files")
    return cells


# Liberty functions as Python over NumPy arrays: ! before * before ^ before +
def compile_function(text):
    if not re.fullmatch(r"[\w\s!*+^()]*", text):
        raise SystemExit(f"power banks: cannot read the cell function '{text}'")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, compile(expression.strip(), text, "eval")


# Netlist

class Instance:
    __slots__ = ("name", "master", "pins", "constants", "lib", "kind", "unit", "bank", "cls", "index")

    def __init__(self, index, name, master, pins, constants):
        self.index = index
        self.name = name
        self.master = master
        self.pins = pins
        self.constants = constants
        self.lib = None
        self.kind = None
        self.unit = None
        self.bank = None
        self.cls = None


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = []
    for master, name, body in vcd_to_saif.INSTANCE.findall(text):
        if master in vcd_to_saif.KEYWORDS:
            continue
        pins = []
        for pin, net in vcd_to_saif.PIN.findall(body):
            net = net.strip()
            if net.startswith("{"):
                parts = [part.strip() for part in net.strip("{}").split(",")]
                pins.extend((f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts))
            else:
                pins.append((pin, net))
        constants = {pin: int(net.split("'")[1][1:], 16 if "'h" in net else 2) & 1 for pin, net in pins
                     if re.fullmatch(r"1'[bh][01]", net)}
        pins = {pin: net.lstrip("\\").strip() for pin, net in pins if net and "'" not in net}
        instances.append(Instance(len(instances), name.lstrip("\\"), master, pins, constants))
    if not instances:
        raise SystemExit(f"power banks: no instances in {path}")
    return instances


def base_pin(pin):
    return pin.split("[", 1)[0]


# Register names: the source name without the synthesis suffix and the bit or array index
def source_name(name):
    name = re.sub(r"\$[^.]*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of_name(name):
    return name.split(".", 1)[0] if "." in name else "top"


class Design:
    def __init__(self, instances, cells, root_gates):
        self.instances = instances
        self.driver = {}
        missing = Counter()
        for inst in instances:
            inst.lib = cells.get(inst.master)
            if inst.lib is None:
                if inst.pins:
                    missing[inst.master] += 1
                inst.kind = "physical"
                continue
            lib = inst.lib
            if lib.macro:
                inst.kind = "macro"
            elif lib.gate:
                inst.kind = "gate"
            elif lib.sequential:
                inst.kind = "register"
            elif not lib.outputs():
                inst.kind = "physical"
            else:
                inst.kind = "logic"
            for pin, net in inst.pins.items():
                direction = lib.pins.get(base_pin(pin))
                if direction is None:
                    raise SystemExit(f"power banks: {inst.name} ({inst.master}) has no pin {pin} in Liberty")
                if direction == "output":
                    self.driver[net] = (inst, pin)
        if missing:
            raise SystemExit(f"power banks: cells without Liberty: {dict(missing)}")
        self.root_gates = {inst.index for inst in instances
                           if inst.kind == "gate" and re.match(root_gates, inst.name)}

    def single_input(self, inst):
        return inst.kind == "logic" and len(inst.lib.inputs()) == 1

    def input_nets(self, inst):
        return [net for pin, net in inst.pins.items() if inst.lib.pins[base_pin(pin)] != "output"]

    def output_nets(self, inst):
        return [net for pin, net in inst.pins.items() if inst.lib.pins[base_pin(pin)] == "output"]


# Clock tree: clock gates and the buffers and inverters between them and the clock pins

def trace_clock(design):
    clock_cells = {}
    parent = {}
    for inst in design.instances:
        if inst.kind not in ("register", "gate", "macro"):
            continue
        for pin in inst.lib.clock_pins:
            net = inst.pins.get(pin)
            child = inst
            while net is not None:
                source = design.driver.get(net)
                if source is None:
                    break
                cell = source[0]
                if cell.kind == "gate":
                    net = cell.pins.get("CLK")
                elif design.single_input(cell):
                    net = design.input_nets(cell)[0]
                else:
                    break
                parent.setdefault(child.index, cell.index)
                if cell.index in clock_cells:
                    break
                clock_cells[cell.index] = cell
                child = cell
    return clock_cells, parent


# Hold paths: cells from the register's own output back to its D pin

def hold_cone(design, register, clock_cells):
    state = {}
    for pin, net in register.pins.items():
        if register.lib.pins[base_pin(pin)] == "output":
            inverted = register.lib.inverted(base_pin(pin))
            if inverted is not None:
                state[net] = inverted
    data = register.pins.get("D")
    if data is None or not state:
        return None

    # cells within reach of D, each with the nets it reads
    cone = {}
    stack = [(data, 0, 0)]
    while stack:
        net, depth, logic = stack.pop()
        if net in state:
            continue
        source = design.driver.get(net)
        if source is None:
            continue
        cell = source[0]
        if cell.kind != "logic" or cell.index in clock_cells or depth >= HOLD_CELLS:
            continue
        inputs = design.input_nets(cell)
        more = 1 if len(inputs) > 1 else 0
        if logic + more > HOLD_LOGIC:
            continue
        if cell.index not in cone or cone[cell.index][1] > depth:
            cone[cell.index] = (cell, depth)
            for input_net in inputs:
                stack.append((input_net, depth + 1, logic + more))

    # keep the cells that the register's output reaches
    output_of = {}
    for cell, _ in cone.values():
        for net in design.output_nets(cell):
            output_of[net] = cell
    reaches = {}

    def reach(cell, seen):
        if cell.index in reaches:
            return reaches[cell.index]
        if cell.index in seen:
            return False
        seen.add(cell.index)
        found = False
        for net in design.input_nets(cell):
            if net in state or (net in output_of and reach(output_of[net], seen)):
                found = True
        reaches[cell.index] = found
        return found

    hold = [cell for cell, _ in cone.values() if reach(cell, set())]
    if not hold or data not in {net for cell in hold for net in design.output_nets(cell)}:
        return None
    hold_outputs = {net for cell in hold for net in design.output_nets(cell)}
    side = sorted({net for cell in hold for net in design.input_nets(cell)
                   if net not in hold_outputs and net not in state})
    return {"cells": hold, "state": state, "side": side, "data": data}


def order_cells(design, cells):
    produced = {net: cell for cell in cells for net in design.output_nets(cell)}
    ordered, done = [], set()

    def visit(cell):
        if cell.index in done:
            return
        done.add(cell.index)
        for net in design.input_nets(cell):
            if net in produced:
                visit(produced[net])
        ordered.append(cell)

    for cell in cells:
        visit(cell)
    return ordered


# Load of one register at each sampled edge: it holds when D equals the stored value for both values
def load_vector(design, cone, column, functions, edges):
    ordered = order_cells(design, cone["cells"])
    results = []
    for stored in (False, True):
        values = {net: np.full(edges, stored != inverted) for net, inverted in cone["state"].items()}
        for net in cone["side"]:
            values[net] = column(net)
        for cell in ordered:
            for pin, net in cell.pins.items():
                if cell.lib.pins[base_pin(pin)] != "output":
                    continue
                names, code = functions[(cell.master, pin)]
                env = {name: values[cell.pins[name]] if name in cell.pins else
                       np.full(edges, bool(cell.constants.get(name, 0))) for name in names}
                values[net] = np.asarray(eval(code, {}, env), dtype=bool)
        results.append(values[cone["data"]])
    return ~((~results[0]) & results[1])


# Values of chosen nets just before each rising clk edge in the window

def sample_edges(vcd_path, scope, nets, clock_net, start_ps, end_ps):
    with open(vcd_path, "rb", buffering=1 << 22) as vcd:
        unit_ps, declared = vcd_to_saif.read_header(vcd, scope.split("."))
        slot = {net: index for index, net in enumerate(nets)}
        codes = {}
        clock_code = None
        for ident, bit_names in declared:
            if len(bit_names) != 1:
                continue
            name = bit_names[0]
            if name in slot:
                codes.setdefault(ident, []).append(slot[name])
            if name == clock_net:
                clock_code = ident
        found = {index for indices in codes.values() for index in indices}
        if clock_code is None:
            raise SystemExit(f"power banks: no {clock_net} in {vcd_path}")
        if len(found) != len(nets):
            lost = [net for net in nets if slot[net] not in found]
            raise SystemExit(f"power banks: {len(lost)} nets are not in the dump, e.g. {lost[:5]}")

        start, end = start_ps / unit_ps, end_ps / unit_ps
        current = bytearray(len(nets))
        before = {}
        clock = 0
        rose = False
        now = 0
        rows = []
        unknown = 0
        for raw in vcd:
            head = raw[:1]
            if head == b"#":
                if rose and start <= now < end:
                    row = bytearray(current)
                    for index, value in before.items():
                        row[index] = value
                    rows.append(bytes(row))
                before.clear()
                rose = False
                now = int(raw[1:])
                if now >= end:
                    break
            elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                ident = raw[1:].rstrip()
                level = 1 if head == b"1" else 0
                if head not in (b"0", b"1"):
                    unknown += 1
                if ident == clock_code:
                    rose = rose or (clock == 0 and level == 1)
                    clock = level
                for index in codes.get(ident, ()):
                    if index not in before:
                        before[index] = current[index]
                    current[index] = level
        else:
            if rose and start <= now < end:
                rows.append(bytes(current))
    if not rows:
        raise SystemExit(f"power banks: no rising {clock_net} edge between {start_ps / 1000:.1f} and {end_ps / 1000:.1f} ns")
    matrix = np.frombuffer(b"".join(rows), dtype=np.uint8).reshape(len(rows), len(nets)).astype(bool)
    return matrix, unknown


# Reports of the timing tool

def read_figures(log_path, names):
    found = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) ([-+\d.eE]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"power banks: {log_path} prints no {', '.join(missing)}")
    return found


def read_tool_log(path):
    groups = {}
    annotated = unannotated = period_ps = count = None
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 4 and words[:2] == ["clk", "period"] and words[3] == "ps":
                period_ps = float(words[2])
            elif len(words) >= 5 and words[0] in TOOL_GROUPS + ("Total",):
                groups[words[0]] = [float(word) * 1e3 for word in words[1:5]]
            elif len(words) == 2 and words[0] == "saif":
                annotated = int(words[1])
            elif len(words) == 2 and words[0] == "unannotated":
                unannotated = int(words[1])
            elif len(words) == 2 and words[0] == "instances":
                count = int(words[1])
    if "Total" not in groups or annotated is None or period_ps is None or count is None:
        raise SystemExit(f"power banks: no complete power report in {path}")
    return groups, annotated, unannotated or 0, period_ps, count


def read_saif_nets(path):
    duration = scale = None
    toggles = {}
    with open(path) as saif:
        for line in saif:
            match = re.match(r"\(DURATION ([\d.]+)\)", line)
            if match:
                duration = float(match.group(1))
                continue
            match = re.match(r"\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)", line)
            if match:
                scale = int(match.group(1)) * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
                continue
            match = re.match(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)", line)
            if match:
                toggles[match.group(1).replace("\\", "")] = int(match.group(2))
            elif line.startswith("(INSTANCE") and toggles:
                break
    if not duration or not scale or not toggles:
        raise SystemExit(f"power banks: no duration, time scale or nets in {path}")
    return duration * scale, toggles


def read_instance_power(path):
    power = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if len(words) != 6:
                raise SystemExit(f"power banks: {path} line {number} is not 'name cell internal switching leakage total'")
            power[words[0].replace("\\", "")] = [float(word) * 1e3 for word in words[2:6]]
    return power


# Tables

def table(header, rows, formats):
    widths = [max(len(str(title)), *(len(format(row[column], formats[column])) for row in rows)) if rows else len(title)
              for column, title in enumerate(header)]
    lines = ["  ".join(f"{title:<{widths[0]}}" if column == 0 else f"{title:>{widths[column]}}"
                       for column, title in enumerate(header))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{format(value, formats[column]):<{widths[0]}}" if column == 0 else
                               f"{format(value, formats[column]):>{widths[column]}}"
                               for column, value in enumerate(row)))
    return "\n".join(lines)


def percent(value):
    return "-" if value is None else f"{100.0 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; without them, placement estimates from --def, else no wires")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--rc", default="", help="layer RC script for placement estimates")
    parser.add_argument("--vcd", required=True, help="the workload's dump of every net of the netlist")
    parser.add_argument("--saif", default="", help="activity of the window; written from the dump when not given")
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--window", nargs=2, default=["busy_start_ns", "busy_end_ns"], metavar=("FROM", "TO"),
                        help="names of the FIGURE lines that bound the window")
    parser.add_argument("--scope", default="ann_engine_tb.dut")
    parser.add_argument("--top", default="ann_engine")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=float, required=True, help="clk period that the run and the constraints must use")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--macro-limits", required=True, help="limits file holding power.macro_mw")
    parser.add_argument("--root-gates", default=r"^u_\w+_gate\.u_cell$", help="instance names of the units' own clock gates")
    parser.add_argument("--gate-cells", default="ICG*", help="clock gate cells, for --clock-slew")
    parser.add_argument("--clock-slew", default="", help="slew in ps for the clock gates' nets, for a netlist without a clock tree")
    parser.add_argument("--instances", default="", help="reuse this instance power table and its log (name.log)")
    parser.add_argument("--title", default="")
    parser.add_argument("--rows", type=int, default=25, help="banks in the printed table; the file has all")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    inputs = [args.netlist, args.vcd, args.workload_log, args.sdc, args.macro_limits] + args.libs + args.lefs
    inputs += [path for path in (args.spef, args.def_file, args.saif, args.instances) if path]
    for path in inputs:
        if not os.path.exists(path):
            raise SystemExit(f"power banks: missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # window and activity
    figures = read_figures(args.workload_log, args.window)
    start_ns, end_ns = figures[args.window[0]], figures[args.window[1]]
    saif = args.saif or os.path.join(args.work, "window.saif")
    if not args.saif:
        vcd_to_saif.convert(args.vcd, args.netlist, args.scope, [("window", start_ns, end_ns, saif)])

    # instance power in the background while the netlist is traced
    instance_table = args.instances or os.path.join(args.work, "instances.txt")
    tool_log = (os.path.splitext(args.instances)[0] + ".log") if args.instances else os.path.join(args.work, "instances.log")
    process = None
    if not args.instances:
        if os.path.exists(instance_table):
            os.remove(instance_table)
        env = dict(os.environ, POWER_LIBS=" ".join(args.libs), POWER_LEFS=" ".join(args.lefs), POWER_RC=args.rc,
                   POWER_NETLIST=args.netlist, POWER_SPEF=args.spef, POWER_DEF=args.def_file, POWER_TOP=args.top,
                   POWER_SDC=args.sdc, POWER_SAIF=saif, POWER_SCOPE=args.scope.replace(".", "/"), POWER_OUT=instance_table,
                   POWER_CLOCK_SLEW=args.clock_slew, POWER_GATE_CELLS=args.gate_cells)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_instances.tcl")
        with open(tool_log, "w") as log:
            process = subprocess.Popen(["openroad", "-no_splash", "-exit", "-threads", str(args.threads), script],
                                       env=env, stdout=log, stderr=subprocess.STDOUT)
        atexit.register(lambda: process.poll() is None and process.kill())

    # structure
    cells = read_liberty(args.libs)
    instances = read_netlist(args.netlist)
    design = Design(instances, cells, args.root_gates)
    clock_cells, clock_parent = trace_clock(design)
    registers = [inst for inst in instances if inst.kind == "register"]
    for inst in instances:
        if inst.kind == "register":
            inst.bank = source_name(inst.name)
            inst.unit = unit_of_name(inst.name)
            inst.cls = "sequential"
        elif inst.kind == "macro":
            inst.unit = unit_of_name(inst.name)
            inst.cls = "macro"
        elif inst.index in clock_cells:
            inst.cls = "clock"

    # clock cells go to the bank behind them where the nearest gate above serves that bank alone
    sinks = defaultdict(Counter)
    sink_units = defaultdict(Counter)
    for inst in instances:
        if inst.kind not in ("register", "macro"):
            continue
        bank = inst.bank or f"({inst.name})"
        above = clock_parent.get(inst.index)
        while above is not None:
            sinks[above][bank] += 1
            sink_units[above][inst.unit] += 1
            above = clock_parent.get(above)
    def gate_above(index):
        while index is not None and instances[index].kind != "gate":
            index = clock_parent.get(index)
        return index

    for index, cell in clock_cells.items():
        units = sink_units[index]
        if not units:
            cell.unit = "top"
        else:
            unit, count = units.most_common(1)[0]
            cell.unit = unit if 2 * count > sum(units.values()) else "top"
        gate = gate_above(index)
        if (gate is not None and gate not in design.root_gates and len(sinks[gate]) == 1
                and len(sinks[index]) == 1 and not next(iter(sinks[index])).startswith("(")):
            cell.bank = next(iter(sinks[index]))

    # each register's bank gate: the nearest gate above its clock pin, unless a unit's own
    bank_gate = {}
    for inst in registers:
        gate = gate_above(clock_parent.get(inst.index))
        if gate is not None and gate not in design.root_gates:
            bank_gate[inst.index] = gate

    # hold paths
    cones = {}
    claimed = 0
    for inst in registers:
        cone = hold_cone(design, inst, clock_cells)
        if cone is None:
            continue
        cones[inst.index] = cone
        for cell in cone["cells"]:
            if cell.cls is None:
                cell.cls = "hold"
                cell.bank = inst.bank
                cell.unit = inst.unit
            elif cell.cls == "hold" and cell.bank != inst.bank:
                claimed += 1

    # the rest by unit: its own name where it has one, else the nearest register, gate or macro that it feeds
    queue = deque()
    for inst in instances:
        if inst.cls is None:
            inst.cls = "combinational"
            if inst.kind == "physical":
                inst.unit = "top"
            elif "." in inst.name and inst.name.startswith("u_"):
                inst.unit = unit_of_name(inst.name)
        if inst.unit is not None and inst.kind != "physical":
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for net in design.input_nets(inst):
            source = design.driver.get(net)
            if source and source[0].unit is None:
                source[0].unit = inst.unit
                queue.append(source[0])
    for inst in instances:
        if inst.unit is None:
            inst.unit = "top"

    # duty: gate enables, hold selects and bit changes at each rising clk edge
    gates = sorted({gate for gate in bank_gate.values()} | set(design.root_gates))
    wanted = set()
    for gate in gates:
        wanted.update(instances[gate].pins[pin] for pin in ("ENA", "SE") if pin in instances[gate].pins)
    for inst in registers:
        if inst.index in cones:
            wanted.update(cones[inst.index]["side"])
        outputs = design.output_nets(inst)
        if outputs:
            wanted.add(outputs[0])
    nets = sorted(wanted)
    samples, unknown = sample_edges(args.vcd, args.scope, nets, args.clock, start_ns * 1000.0, end_ns * 1000.0)
    edges = samples.shape[0]
    column_of = {net: index for index, net in enumerate(nets)}

    def column(net):
        return samples[:, column_of[net]]

    functions = {}
    for inst in instances:
        if inst.cls == "hold":
            for pin in inst.lib.outputs():
                key = (inst.master, pin)
                if key not in functions:
                    if pin not in inst.lib.functions:
                        raise SystemExit(f"power banks: {inst.master} has no function on {pin}")
                    functions[key] = compile_function(inst.lib.functions[pin])

    def enable(gate):
        value = np.zeros(edges, dtype=bool)
        for pin in ("ENA", "SE"):
            net = instances[gate].pins.get(pin)
            value |= column(net) if net else bool(instances[gate].constants.get(pin, 0))
        return value

    load = {}
    source = {}
    for inst in registers:
        if inst.index in bank_gate:
            load[inst.index] = enable(bank_gate[inst.index])
            source[inst.index] = "gate"
        elif inst.index in cones:
            load[inst.index] = load_vector(design, cones[inst.index], column, functions, edges)
            source[inst.index] = "select"
        else:
            values = column(design.output_nets(inst)[0])
            change = np.zeros(edges, dtype=bool)
            change[:-1] = values[1:] != values[:-1]
            load[inst.index] = change
            source[inst.index] = "change"
    changes = {}
    for inst in registers:
        values = column(design.output_nets(inst)[0])
        changes[inst.index] = values[1:] != values[:-1]

    # instance power from the timing tool
    if process is not None and process.wait() != 0:
        raise SystemExit(f"power banks: the timing tool failed, see {tool_log}")
    groups, annotated, unannotated, sdc_period_ps, tool_count = read_tool_log(tool_log)
    if not os.path.exists(instance_table):
        raise SystemExit(f"power banks: no instance table {instance_table}")
    power = read_instance_power(instance_table)

    # the registers' clock pins must toggle as simulated, not as capped by a slow slew
    duration_s, saif_toggles = read_saif_nets(saif)
    by_name = {inst.name: inst for inst in instances}
    clock_pins = capped = 0
    slews = []
    worst = None
    with open(instance_table + ".clocks") as clocks:
        for line in clocks:
            words = line.split()
            if len(words) != 3:
                raise SystemExit(f"power banks: unreadable line in {instance_table}.clocks: {line.strip()}")
            name, pin = words[0].replace("\\", "").rsplit("/", 1)
            inst = by_name.get(name)
            net = inst.pins.get(pin) if inst else None
            if net is None or net not in saif_toggles:
                raise SystemExit(f"power banks: clock pin {words[0]} has no net in the activity")
            simulated = saif_toggles[net] / duration_s
            taken = float(words[1])
            slews.append(float(words[2]))
            clock_pins += 1
            if taken < 0.99 * simulated:
                capped += 1
                if worst is None or taken / simulated < worst[1]:
                    worst = (words[0], taken / simulated, float(words[2]))

    # checks
    failures = []
    if unannotated > UNANNOTATED_PCT / 100.0 * (annotated + unannotated):
        failures.append(f"activity reaches {annotated} pins and misses {unannotated}")
    names = {inst.name for inst in instances}
    if len(power) != len(instances) or tool_count != len(instances) or set(power) != names:
        failures.append(f"the tool reports {len(power)} instances, the netlist has {len(instances)}")
    run_period_ps = (end_ns - start_ns) * 1000.0 / edges
    for label, period in (("the constraints", sdc_period_ps), ("the run", run_period_ps)):
        if abs(period / args.period_ps - 1.0) * 100.0 > PERIOD_MATCH_PCT:
            failures.append(f"{label} clock clk at {period:.1f} ps, not {args.period_ps:.1f} ps")
    if unknown:
        failures.append(f"{unknown} unknown values in the dump")
    if capped:
        failures.append(f"the tool clocks {capped} of {clock_pins} register clock pins below their simulated toggles, "
                        f"e.g. {worst[0]} at {100 * worst[1]:.0f}% with a {worst[2]:.0f} ps slew")

    # sums by class, unit and bank
    zero = [0.0, 0.0, 0.0, 0.0]
    by_class = {name: list(zero) for name in CLASSES}
    by_unit = defaultdict(lambda: {name: 0.0 for name in CLASSES})
    by_bank = defaultdict(lambda: {name: 0.0 for name in CLASSES})
    tool_view = {name: 0.0 for name in ("Sequential", "Combinational", "Clock", "Macro")}
    for inst in instances:
        figures_mw = power.get(inst.name, zero)
        for position in range(4):
            by_class[inst.cls][position] += figures_mw[position]
        by_unit[inst.unit][inst.cls] += figures_mw[3]
        if inst.bank is not None and inst.cls in ("sequential", "hold", "clock"):
            by_bank[inst.bank][inst.cls] += figures_mw[3]
        group = {"sequential": "Sequential", "clock": "Clock", "macro": "Macro"}.get(inst.cls, "Combinational")
        tool_view[group] += figures_mw[3]
    total_mw = sum(values[3] for values in by_class.values())
    tool_total_mw = groups["Total"][3]
    off_pct = 100.0 * abs(total_mw - tool_total_mw) / tool_total_mw if tool_total_mw else 100.0
    if off_pct > ADD_UP_PCT:
        failures.append(f"the groups add up to {total_mw:.3f} mW, the tool's total is {tool_total_mw:.3f} mW "
                        f"({off_pct:.2f}% apart, limit {ADD_UP_PCT}%)")

    with open(args.macro_limits, "rb") as limits:
        macro_mw = tomllib.load(limits)["power"]["macro_mw"]
    macro_count = Counter(inst.master for inst in instances if inst.kind == "macro")
    macro_stated = sum(macro_mw.get(master, 0.0) * count for master, count in macro_count.items())
    unlisted = [master for master in macro_count if master not in macro_mw]
    if unlisted:
        failures.append(f"no stated power for the macros {unlisted}")

    # bank rows
    bank_bits = defaultdict(list)
    for inst in registers:
        bank_bits[inst.bank].append(inst)
    rows = []
    for bank, members in bank_bits.items():
        loads = np.array([load[inst.index] for inst in members])
        kinds = Counter(source[inst.index] for inst in members)
        kind = "".join(letter for name, letter in (("gate", "g"), ("select", "s"), ("change", "c")) if kinds[name])
        bank_changes = np.array([changes[inst.index] for inst in members])
        gate_set = {bank_gate[inst.index] for inst in members if inst.index in bank_gate}
        kept = sum(1 for inst in members if inst.index in bank_gate and inst.index in cones)
        parts = by_bank[bank]
        total = parts["sequential"] + parts["hold"] + parts["clock"]
        rows.append({"bank": bank, "unit": members[0].unit, "bits": len(members), "gates": len(gate_set),
                     "gated": sum(1 for inst in members if inst.index in bank_gate), "kept": kept,
                     "duty": float(loads.mean()), "any": float(loads.any(axis=0).mean()),
                     "change": float(bank_changes.any(axis=0).mean()) if bank_changes.shape[1] else None,
                     "kind": kind, "sequential": parts["sequential"], "hold": parts["hold"],
                     "clock": parts["clock"], "total": total})
    rows.sort(key=lambda row: -row["total"])

    # report
    wires = (f"extracted ({args.spef})" if args.spef else
             f"estimated from the placement ({args.def_file})" if args.def_file else "none (pin loads only)")
    gated_bits = len(bank_gate)
    report = []
    if args.title:
        report += [args.title, "=" * len(args.title), ""]
    with open(args.netlist, "rb") as netlist:
        digest = hashlib.sha1(netlist.read()).hexdigest()
    report += [f"netlist {args.netlist} (sha1 {digest[:12]})",
               f"wires {wires}, corner TT",
               f"window {args.window[0]} {start_ns:.1f} ns to {args.window[1]} {end_ns:.1f} ns, "
               f"{edges} rising clk edges, {run_period_ps:.1f} ps a cycle in the run, {sdc_period_ps:.1f} ps in the constraints",
               f"activity on {annotated} pins, {unannotated} unannotated; {clock_pins} register clock pins, "
               f"{capped} of them below their simulated toggles, slew {np.mean(slews):.1f} ps mean, {max(slews):.1f} ps at most"
               + (f" ({args.clock_slew} ps set on the clock gates' nets)" if args.clock_slew else ""),
               f"{len(instances)} instances: {len(registers)} registers in {len(bank_bits)} banks, "
               f"{len(clock_cells)} clock cells ({sum(1 for cell in clock_cells.values() if cell.kind == 'gate')} gates, "
               f"{len(design.root_gates)} of them the units' own), {sum(1 for inst in instances if inst.cls == 'hold')} hold cells "
               f"on {len(cones)} registers, {sum(macro_count.values())} macros",
               f"{gated_bits} registers behind {len(set(bank_gate.values()))} bank gates"
               + (f", {sum(1 for index in bank_gate if index in cones)} of them still with a hold path" if gated_bits else ""),
               ""]

    class_rows = []
    for name in CLASSES:
        internal, switching, leakage, total = by_class[name]
        class_rows.append([name, internal, switching, internal + switching, leakage, total])
    class_rows.append(["sum", *[sum(row[position] for row in class_rows) for position in range(1, 6)]])
    tool = groups["Total"]
    class_rows.append(["tool's total", tool[0], tool[1], tool[0] + tool[1], tool[2], tool[3]])
    report += ["Power by class (mW). Dynamic is internal and switching; the leakage column is the leakage class.", "",
               table(["class", "internal", "switching", "dynamic", "leakage", "total"], class_rows,
                     ["", ".3f", ".3f", ".3f", ".3f", ".3f"]), "",
               f"The classes add up to {total_mw:.3f} mW against the tool's {tool_total_mw:.3f} mW ({off_pct:.3f}% apart).", ""]

    group_rows = [[name, groups[name][3], tool_view[name]] for name in ("Sequential", "Combinational", "Clock", "Macro")]
    report += ["The tool's own groups, and the same groups from the classes above (hold in combinational):", "",
               table(["group", "tool mW", "classes mW"], group_rows, ["", ".3f", ".3f"]), "",
               f"Macros at their stated figures: {macro_stated:.3f} mW "
               f"({', '.join(f'{count} {master}' for master, count in sorted(macro_count.items()))}). "
               f"Cells {total_mw - by_class['macro'][3]:.3f} mW, with the macros at their stated figures "
               f"{total_mw - by_class['macro'][3] + macro_stated:.3f} mW.", ""]

    unit_rows = []
    unit_bits = Counter(inst.unit for inst in registers)
    unit_gates = Counter(instances[gate].unit for gate in set(bank_gate.values()))
    for unit, parts in by_unit.items():
        unit_rows.append([unit, unit_bits[unit], unit_gates[unit], parts["sequential"], parts["hold"], parts["clock"],
                          parts["combinational"], parts["macro"], sum(parts.values())])
    unit_rows.sort(key=lambda row: -row[-1])
    unit_rows.append(["sum", sum(row[1] for row in unit_rows), sum(row[2] for row in unit_rows),
                      *[sum(row[position] for row in unit_rows) for position in range(3, 9)]])
    report += ["Power by unit (mW). Clock cells that serve more than one unit without a majority are 'top'.", "",
               table(["unit", "bits", "gates", "seq", "hold", "clock", "comb", "macro", "total"], unit_rows,
                     ["", "d", "d", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f"]), ""]

    root_rows = []
    for gate in sorted(design.root_gates, key=lambda index: instances[index].name):
        root_rows.append([instances[gate].name, instances[gate].unit, sum(sink_units[gate].values()),
                          percent(float(enable(gate).mean()))])
    report += ["Enable duty of the units' own clock gates (ENA or SE at the rising edge, %):", "",
               table(["gate", "unit", "sinks", "duty"], root_rows, ["", "", "d", ""]), ""]

    bank_header = ["bank", "unit", "bits", "gates", "kept", "duty", "any", "chg", "from", "seq", "hold", "clock", "total"]
    bank_formats = ["", "", "d", "d", "d", "", "", "", "", ".3f", ".3f", ".3f", ".3f"]

    def bank_row(row):
        return [row["bank"], row["unit"], row["bits"], row["gates"], row["kept"], percent(row["duty"]), percent(row["any"]),
                percent(row["change"]), row["kind"], row["sequential"], row["hold"], row["clock"], row["total"]]

    legend = ("kept counts the gated bits that still have a hold path. duty is the mean share of the bank's bits that "
              "load at a rising clk edge, any the share of edges at which at least one bit loads, chg the share of cycles "
              "in which at least one bit changes (%). 'from' tells how a bit's load was found: g its bank gate's enable "
              "(ENA or SE), s the hold path's select, c a change of the bit (a lower bound, for bits without either). "
              "Power in mW; combinational logic is counted by unit only.")
    bank_sum = ["sum", "", sum(row["bits"] for row in rows), len(set(bank_gate.values())),
                sum(row["kept"] for row in rows), "", "", "", "",
                sum(row["sequential"] for row in rows), sum(row["hold"] for row in rows),
                sum(row["clock"] for row in rows), sum(row["total"] for row in rows)]
    shown = [bank_row(row) for row in rows[:args.rows]]
    report += [f"The {min(args.rows, len(rows))} banks of highest power. {legend}", "",
               table(bank_header, shown, bank_formats), "",
               f"All {len(rows)} banks: {bank_sum[9]:.3f} mW sequential, {bank_sum[10]:.3f} mW hold, "
               f"{bank_sum[11]:.3f} mW clock behind bank gates, {bank_sum[12]:.3f} mW together "
               f"(full list in {os.path.join(args.work, 'banks.txt')}).", ""]
    if claimed:
        report.append(f"note: {claimed} hold cells lie on the hold paths of more than one bank and count for the first.")
    report.append(f"run time {time.time() - started:.0f} s")

    with open(os.path.join(args.work, "banks.txt"), "w") as out:
        out.write(table(bank_header, [bank_row(row) for row in rows] + [bank_sum], bank_formats) + "\n\n" + legend + "\n")
    with open(os.path.join(args.work, "banks.csv"), "w") as out:
        out.write("bank,unit,bits,gates,gated_bits,kept_hold_paths,duty,any,change,from,sequential_mw,hold_mw,clock_mw,total_mw\n")
        for row in rows:
            out.write(f"{row['bank']},{row['unit']},{row['bits']},{row['gates']},{row['gated']},{row['kept']},"
                      f"{row['duty']:.4f},{row['any']:.4f},{'' if row['change'] is None else format(row['change'], '.4f')},"
                      f"{row['kind']},{row['sequential']:.5f},{row['hold']:.5f},{row['clock']:.5f},{row['total']:.5f}\n")
    with open(os.path.join(args.work, "units.csv"), "w") as out:
        out.write("unit,bits,gates,sequential_mw,hold_mw,clock_mw,combinational_mw,macro_mw,total_mw\n")
        for row in unit_rows:
            out.write(",".join(str(value) if isinstance(value, (int, str)) else f"{value:.5f}" for value in row) + "\n")

    text = "\n".join(report)
    with open(os.path.join(args.work, "report.txt"), "w") as out:
        out.write(text + "\n")
    print(text)
    print()
    print(f"FIGURE cells_mw {total_mw - by_class['macro'][3]:.3f}")
    print(f"FIGURE sequential_mw {by_class['sequential'][3]:.3f}")
    print(f"FIGURE clock_mw {by_class['clock'][3]:.3f}")
    for failure in failures:
        print(f"POWER BANKS FAIL: {failure}")
    if failures:
        return 1
    print(f"POWER BANKS PASS: {len(instances)} instances in {len(CLASSES)} classes add up to the tool's total "
          f"within {ADD_UP_PCT}% ({off_pct:.3f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
