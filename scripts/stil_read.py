#!/usr/bin/env python3
"""Read back the STIL patterns, and write simulation vectors from them."""

import argparse
import hashlib
import os
import re
import sys
from collections import namedtuple

Token = namedtuple("Token", "kind text line")
Cycle = namedtuple("Cycle", "start wft values held shift call")


class StilError(Exception):
    pass


# Lexer and parser

TOKEN_PATTERN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punct>[{};:=])
  | (?P<word>[^\s{};:='"]+)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN_PATTERN.match(text, position)
        if not match:
            raise StilError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(Token("string", value[1:-1], line))
        elif kind == "expression":
            tokens.append(Token("expression", value[1:-1], line))
        elif kind == "annotation":
            tokens.append(Token("annotation", value[2:-2].strip(), line))
        elif kind in ("punct", "word"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Node:
    def __init__(self, tokens, body=None, label=None):
        self.tokens = tokens
        self.body = body
        self.label = label

    @property
    def keyword(self):
        return self.tokens[0].text

    @property
    def line(self):
        return self.tokens[0].line

    def is_assignment(self):
        return len(self.tokens) >= 2 and self.tokens[1].text == "=" and self.tokens[1].kind == "punct"


def parse(tokens):
    position = 0

    def block():
        nonlocal position
        nodes = []
        label = None
        while position < len(tokens):
            token = tokens[position]
            if token.kind == "punct" and token.text == "}":
                position += 1
                return nodes
            if position + 1 < len(tokens) and tokens[position + 1].text == ":" \
                    and tokens[position + 1].kind == "punct" and token.kind in ("string", "word"):
                label = token.text
                position += 2
                continue
            if token.kind == "word" and token.text == "Ann":
                if position + 1 >= len(tokens) or tokens[position + 1].kind != "annotation":
                    raise StilError(f"line {token.line}: Ann without {{* *}}")
                nodes.append(Node([token, tokens[position + 1]], label=label))
                label = None
                position += 2
                continue
            statement = []
            while position < len(tokens) and not (tokens[position].kind == "punct"
                                                  and tokens[position].text in "{};"):
                statement.append(tokens[position])
                position += 1
            if position >= len(tokens):
                raise StilError(f"line {token.line}: statement runs off the end of the file")
            end = tokens[position]
            position += 1
            if not statement:
                raise StilError(f"line {end.line}: empty statement before '{end.text}'")
            if end.text == ";":
                nodes.append(Node(statement, label=label))
            elif end.text == "{":
                nodes.append(Node(statement, block(), label=label))
            else:
                raise StilError(f"line {end.line}: '}}' ends a statement without ';'")
            label = None
        raise StilError("a block is not closed")

    # The file is one block without braces, so a closing one ends it.
    tokens = tokens + [Token("punct", "}", tokens[-1].line if tokens else 0)]
    nodes = block()
    if position != len(tokens):
        raise StilError(f"line {tokens[position - 1].line}: '}}' without its block")
    return nodes


# Values

TIME_PATTERN = re.compile(r"^\s*(-?\d+(?:\.\d*)?|\.\d+)\s*(ns|ps|us)\s*$")
TIME_SCALE = {"ps": 1, "ns": 1000, "us": 1000000}


def picoseconds(expression, line):
    match = TIME_PATTERN.match(expression)
    if not match:
        raise StilError(f"line {line}: time expression '{expression}' is not a plain number with a unit")
    value = float(match.group(1)) * TIME_SCALE[match.group(2)]
    if abs(value - round(value)) > 1e-6:
        raise StilError(f"line {line}: time '{expression}' is finer than 1 ps")
    return round(value)


def data_characters(tokens, line):
    """Vector data as a list of characters; \\rN repeats the next piece."""
    characters = []
    position = 0
    while position < len(tokens):
        text = tokens[position].text
        if tokens[position].kind != "word":
            raise StilError(f"line {line}: vector data '{text}' is not a character string")
        if text.startswith("\\r"):
            if not text[2:].isdigit() or position + 1 >= len(tokens):
                raise StilError(f"line {line}: bad repeat '{text}'")
            characters.extend(list(tokens[position + 1].text) * int(text[2:]))
            position += 2
            continue
        if text.startswith("\\"):
            raise StilError(f"line {line}: vector data escape '{text}' is not read here")
        characters.extend(text)
        position += 1
    return characters


# File content

class Stil:
    def __init__(self, nodes):
        self.signals = {}
        self.signal_order = []
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.bursts = {}
        self.patterns = {}
        self.execs = []
        self.version = None
        for node in nodes:
            handler = {
                "STIL": self.read_version,
                "Header": lambda node: None,
                "Signals": self.read_signals,
                "SignalGroups": self.read_groups,
                "ScanStructures": self.read_scan,
                "Timing": self.read_timing,
                "Procedures": lambda node: self.read_blocks(node, self.procedures),
                "MacroDefs": lambda node: self.read_blocks(node, self.macros),
                "PatternBurst": self.read_burst,
                "PatternExec": self.read_exec,
                "Pattern": self.read_pattern,
                "Ann": lambda node: None,
            }.get(node.keyword)
            if handler is None:
                raise StilError(f"line {node.line}: block '{node.keyword}' is not read here")
            handler(node)
        if self.version is None:
            raise StilError("no STIL statement")

    def read_version(self, node):
        if len(node.tokens) != 2 or node.tokens[1].text not in ("1.0",):
            raise StilError(f"line {node.line}: STIL version is not 1.0")
        self.version = node.tokens[1].text

    def read_signals(self, node):
        for item in node.body:
            if len(item.tokens) != 2 or item.tokens[1].text not in ("In", "Out") or item.body is not None:
                raise StilError(f"line {item.line}: signal entry not read")
            name = item.tokens[0].text
            if name in self.signals:
                raise StilError(f"line {item.line}: signal {name} twice")
            self.signals[name] = item.tokens[1].text
            self.signal_order.append(name)

    def read_groups(self, node):
        for item in node.body:
            if not item.is_assignment() or len(item.tokens) != 3 or item.tokens[2].kind != "expression":
                raise StilError(f"line {item.line}: signal group entry not read")
            members = []
            for part in item.tokens[2].text.split("+"):
                name = part.strip()
                if len(name) >= 2 and name[0] == name[-1] == '"':
                    name = name[1:-1]
                if name in self.signals:
                    members.append(name)
                elif name in self.groups:
                    members.extend(self.groups[name])
                else:
                    raise StilError(f"line {item.line}: group member '{name}' is no signal")
            self.groups[item.tokens[0].text] = members

    def read_scan(self, node):
        for chain in node.body:
            if chain.keyword != "ScanChain" or chain.body is None or len(chain.tokens) != 2:
                raise StilError(f"line {chain.line}: scan structure entry not read")
            entry = {"masters": []}
            for item in chain.body:
                values = [token.text for token in item.tokens[1:]]
                if item.keyword == "ScanLength":
                    entry["length"] = int(values[0])
                elif item.keyword == "ScanIn":
                    entry["in"] = values[0]
                elif item.keyword == "ScanOut":
                    entry["out"] = values[0]
                elif item.keyword == "ScanInversion":
                    entry["inversion"] = int(values[0])
                elif item.keyword == "ScanMasterClock":
                    entry["masters"] = values
                else:
                    raise StilError(f"line {item.line}: scan chain statement '{item.keyword}' not read")
            missing = {"length", "in", "out"} - set(entry)
            if missing:
                raise StilError(f"line {chain.line}: scan chain lacks {', '.join(sorted(missing))}")
            self.chains[chain.tokens[1].text] = entry

    def read_timing(self, node):
        for table in node.body:
            if table.keyword != "WaveformTable" or table.body is None:
                raise StilError(f"line {table.line}: timing entry not read")
            name = table.tokens[1].text
            entry = {"period": None, "waveforms": {}}
            for item in table.body:
                if item.keyword == "Period":
                    entry["period"] = picoseconds(item.tokens[1].text, item.line)
                elif item.keyword == "Waveforms":
                    for waveform in item.body:
                        for signal in self.expand(waveform.tokens[0].text, waveform.line):
                            shapes = entry["waveforms"].setdefault(signal, {})
                            for shape in waveform.body:
                                self.read_shape(shape, shapes)
                else:
                    raise StilError(f"line {item.line}: waveform table statement '{item.keyword}' not read")
            if entry["period"] is None or entry["period"] <= 0:
                raise StilError(f"line {table.line}: table {name} has no period")
            for signal, shapes in entry["waveforms"].items():
                for sequence in shapes.values():
                    if any(not 0 <= time < entry["period"] for time, _ in sequence):
                        raise StilError(f"line {table.line}: an event of {signal} lies outside the period of {name}")
            self.tables[name] = entry

    def read_shape(self, shape, shapes):
        characters = shape.keyword
        events = [[] for _ in characters]
        for event in shape.body:
            if len(event.tokens) != 2 or event.tokens[0].kind != "expression":
                raise StilError(f"line {event.line}: waveform event not read")
            time = picoseconds(event.tokens[0].text, event.line)
            codes = event.tokens[1].text.split("/")
            if len(codes) != len(characters):
                raise StilError(f"line {event.line}: {len(codes)} events for {len(characters)} characters")
            for index, code in enumerate(codes):
                if code not in "DUZPNXLHTlhtx" or len(code) != 1:
                    raise StilError(f"line {event.line}: event '{code}' not read")
                events[index].append((time, code))
        for character, sequence in zip(characters, events):
            times = [time for time, _ in sequence]
            if times != sorted(times):
                raise StilError(f"line {shape.line}: events of '{character}' out of order")
            shapes[character] = sequence

    def read_blocks(self, node, into):
        for item in node.body:
            if item.body is None or len(item.tokens) != 1:
                raise StilError(f"line {item.line}: procedure or macro not read")
            into[item.keyword] = item.body

    def read_burst(self, node):
        names = []
        for item in node.body:
            if item.keyword != "PatList":
                raise StilError(f"line {item.line}: burst statement '{item.keyword}' not read")
            names.extend(entry.keyword for entry in item.body)
        self.bursts[node.tokens[1].text] = names

    def read_exec(self, node):
        for item in node.body:
            if item.keyword == "PatternBurst":
                self.execs.append(item.tokens[1].text)
            elif item.keyword not in ("Timing", "Category"):
                raise StilError(f"line {item.line}: pattern exec statement '{item.keyword}' not read")

    def read_pattern(self, node):
        self.patterns[node.tokens[1].text] = node.body

    def expand(self, name, line):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"line {line}: '{name}' is no signal or group")


# Tester run: every vector in order, with the state of every signal. Vectors
# are handed on as they are made, since a full pattern set holds millions.

class Run:
    def __init__(self, stil, tracked, held, sink):
        self.stil = stil
        self.tracked = tracked
        self.position = {signal: index for index, signal in enumerate(tracked)}
        self.held_names = held
        self.held_set = set(held)
        self.sink = sink
        self.state = {name: None for name in stil.signals}
        self.table = None
        self.time = 0
        self.count = 0
        self.calls = []
        self.labels = []
        self.in_shift = False
        self.call = None
        self.held = None
        self.allowed = {}

    def execute(self, statements, parameters=None):
        for node in statements:
            if node.label is not None:
                self.labels.append((node.label, self.count))
            keyword = node.keyword
            if keyword == "Ann":
                continue
            elif keyword == "W":
                if node.tokens[1].text not in self.stil.tables:
                    raise StilError(f"line {node.line}: no waveform table {node.tokens[1].text}")
                self.table = node.tokens[1].text
            elif keyword in ("C", "V"):
                for item in node.body:
                    self.assign(item, parameters)
                if keyword == "V":
                    self.cycle()
            elif keyword == "Shift":
                self.shift(node, parameters)
            elif keyword == "Loop":
                for _ in range(int(node.tokens[1].text)):
                    self.execute(node.body, parameters)
            elif keyword == "Macro":
                name = node.tokens[1].text
                if name not in self.stil.macros:
                    raise StilError(f"line {node.line}: no macro {name}")
                self.execute(self.stil.macros[name])
            elif keyword == "Call":
                self.call_procedure(node)
            else:
                raise StilError(f"line {node.line}: pattern statement '{keyword}' not read")

    def call_procedure(self, node):
        name = node.tokens[1].text
        if name not in self.stil.procedures:
            raise StilError(f"line {node.line}: no procedure {name}")
        parameters = {}
        for item in node.body or []:
            if not item.is_assignment():
                raise StilError(f"line {item.line}: procedure argument not read")
            signals = self.stil.expand(item.tokens[0].text, item.line)
            if len(signals) != 1:
                raise StilError(f"line {item.line}: arguments are read by signal, not by group")
            parameters[signals[0]] = [data_characters(item.tokens[2:], item.line), 0]
        table = self.table
        self.call = len(self.calls)
        self.calls.append({"name": name, "line": node.line, "start": self.count, "end": None})
        self.execute(self.stil.procedures[name], parameters)
        for signal, (data, used) in parameters.items():
            if used != len(data):
                raise StilError(f"line {node.line}: {len(data) - used} characters of {signal} left unused")
        self.calls[-1]["end"] = self.count
        self.call = None
        self.table = table

    def shift(self, node, parameters):
        used = set()
        for item in node.body:
            for assignment in item.body or []:
                if assignment.is_assignment() and "#" in "".join(t.text for t in assignment.tokens[2:]):
                    used.update(self.stil.expand(assignment.tokens[0].text, assignment.line))
        if not used or not parameters:
            raise StilError(f"line {node.line}: Shift without # data")
        missing = used - set(parameters)
        if missing:
            raise StilError(f"line {node.line}: no argument for {sorted(missing)[0]}")
        lengths = {len(parameters[signal][0]) - parameters[signal][1] for signal in used}
        if len(lengths) != 1:
            raise StilError(f"line {node.line}: shift arguments of unequal length")
        self.in_shift = True
        for _ in range(lengths.pop()):
            self.execute(node.body, parameters)
        self.in_shift = False

    def assign(self, item, parameters):
        cached = getattr(item, "parsed", None)
        if cached is None:
            if not item.is_assignment():
                raise StilError(f"line {item.line}: vector statement not read")
            signals = self.stil.expand(item.tokens[0].text, item.line)
            characters = data_characters(item.tokens[2:], item.line)
            if len(characters) != len(signals):
                raise StilError(f"line {item.line}: {len(characters)} characters for {len(signals)} signals")
            if "%" in characters:
                raise StilError(f"line {item.line}: '%' data is not read here")
            cached = item.parsed = (list(zip(signals, characters)), bool(self.held_set & set(signals)))
        pairs, touches_held = cached
        state = self.state
        for signal, character in pairs:
            if character == "#":
                entry = parameters.get(signal) if parameters else None
                if entry is None:
                    raise StilError(f"line {item.line}: no argument for {signal}")
                character = entry[0][entry[1]]
                entry[1] += 1
            state[signal] = character
        if touches_held:
            self.held = None

    def cycle(self):
        if self.table is None:
            raise StilError("a vector before any W statement")
        table = self.stil.tables[self.table]
        values = "".join(self.state[signal] or "?" for signal in self.tracked)
        allowed = self.allowed.get(self.table)
        if allowed is None:
            allowed = self.allowed[self.table] = [set(table["waveforms"].get(signal, {})) for signal in self.tracked]
        for index, character in enumerate(values):
            if character not in allowed[index]:
                raise StilError(f"vector {self.count}: table {self.table} has no waveform '{character}'"
                                f" for {self.tracked[index]}")
        if self.held is None:
            self.held = "".join(self.state[name] or "?" for name in self.held_names)
        self.sink(Cycle(self.time, self.table, values, self.held, self.in_shift, self.call))
        self.count += 1
        self.time += table["period"]

    def events(self, cycle, signal):
        """Absolute times and codes of one signal's events in one vector."""
        table = self.stil.tables[cycle.wft]
        character = cycle.values[self.position[signal]]
        return [(cycle.start + time, code) for time, code in table["waveforms"][signal][character]]


class Collector:
    """What each procedure call applied: scan data, held inputs and capture vectors."""

    def __init__(self):
        self.calls = {}
        self.first = None
        self.straps = set()
        self.previous = None
        self.waiting = []

    def __call__(self, cycle):
        if self.first is None:
            self.first = cycle
        self.straps.add(cycle.values[self.strap_values])
        for entry in self.waiting:
            entry["after"] = cycle
        self.waiting = []
        if cycle.call is not None:
            entry = self.calls.get(cycle.call)
            if entry is None:
                entry = self.calls[cycle.call] = {"rows_in": [], "rows_out": [], "held": set(), "shift": {},
                                                  "cycles": [], "before": self.previous, "after": None}
            entry["held"].add(cycle.held)
            if cycle.shift:
                entry["rows_in"].append(cycle.values[self.scan_in])
                entry["rows_out"].append(cycle.values[self.scan_out])
                entry["shift"].setdefault((cycle.wft, cycle.values[:3]), cycle)
                entry["last_shift"] = cycle
            else:
                entry["cycles"].append(cycle)
        if self.previous is not None and self.previous.call is not None and self.previous.call != cycle.call:
            self.finish(self.previous.call)
        self.previous = cycle

    def finish(self, call):
        entry = self.calls[call]
        entry["loads"] = ["".join(column) for column in zip(*entry.pop("rows_in"))]
        entry["unloads"] = ["".join(column) for column in zip(*entry.pop("rows_out"))]
        if entry["cycles"]:
            self.waiting.append(entry)

    def close(self):
        if self.previous is not None and self.previous.call is not None:
            self.finish(self.previous.call)


# Netlist

def netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise StilError(f"no module {top} in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    order = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{index}]" for index in
                                            range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = {"input": "In", "output": "Out"}.get(direction, "InOut")
            order.append(bit)
    instances = []
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]']+)\s*\)")
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: net.rstrip() for pin, net in pin_pattern.findall(statement)}
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return ports, order, instances


def trace_chains(instances, scan_in, scan_out):
    """Scan flops and inversions from each scan input to its scan output."""
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))
    results = []
    for port_in, port_out in zip(scan_in, scan_out):
        net = port_in
        cells = []
        flops = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise StilError(f"chain from {port_in} loops at net {net}")
            seen.add(net)
            if net == port_out:
                break
            found = []
            stack = [(net, 0)]
            visited = set()
            while stack:
                current, inverted = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == port_out:
                    found.append(("port", current, inverted, None))
                    continue
                for master, name, pin, pins in loads.get(current, []):
                    if master.startswith("SDFH") and pin == "SI":
                        found.append(("flop", pins["QN"], inverted, name))
                    elif re.match(r"(BUF|HB)\w*x", master) and pin == "A":
                        stack.append((pins["Y"], inverted))
                    elif master.startswith(("INV", "CKINV")) and pin == "A":
                        stack.append((pins["Y"], inverted ^ 1))
                    elif master.startswith("DLL") and pin == "D":
                        stack.append((pins["Q"], inverted))
            if len(found) != 1:
                raise StilError(f"chain from {port_in}: {len(found)} next elements after {flops} flops")
            kind, net, inverted, name = found[0]
            inversions ^= inverted
            if kind == "port":
                break
            flops += 1
            cells.append(name)
            inversions ^= 1
        results.append((flops, inversions, cells))
    return results


# Pattern file

def read_pattern_file(path):
    chains = []
    held = None
    patterns = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    done = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if done:
            raise StilError(f"{path}:{number}: text after the end line")
        key = fields[0]
        if key == "chains":
            length = int(fields[3])
        elif key == "chain" and not patterns:
            chains.append((fields[2], fields[3], int(fields[5])))
        elif key == "inputs" and held is None:
            held = fields[1:]
        elif key == "pattern":
            patterns.append({"number": int(fields[1]), "kind": fields[2], "inputs": None,
                             "load": [None] * len(chains), "unload": [None] * len(chains)})
        elif key == "inputs":
            patterns[-1]["inputs"] = fields[1]
        elif key in ("load", "unload"):
            patterns[-1][key][int(fields[1])] = fields[2]
        elif key == "end":
            done = True
        else:
            raise StilError(f"{path}:{number}: line '{key}' not read")
    if not done:
        raise StilError(f"{path}: no end line")
    return {"chains": chains, "held": held, "patterns": patterns, "length": length}


# Patterns and timing out of the tester run

STRAPS = {"test_mode": "1", "trst_n": "0", "rst_n": "1", "presetn": "1", "tck": "0"}
CLOCKS = ("clk", "pclk")
SCAN_ENABLE = "scan_en"
CAPTURE_PROCEDURES = {"capture_clk": "clk", "capture_pclk": "pclk"}
LIMITS = {
    "shift_period": 10000,
    "interval": {"clk": 1000, "pclk": 10000},
    "scan_en_fall_latest": 5000,
    "launch_earliest": 10000,
    "settle": 5000,
}


def load_stil(path):
    with open(path) as stream:
        text = stream.read()
    stil = Stil(parse(tokenize(text)))
    for name in ("scan_in", "scan_out", "held_inputs"):
        if name not in stil.groups:
            raise StilError(f"no signal group {name}")
    chains = sorted(stil.chains.values(), key=lambda chain: stil.groups["scan_in"].index(chain["in"]))
    if [chain["in"] for chain in chains] != stil.groups["scan_in"] \
            or [chain["out"] for chain in chains] != stil.groups["scan_out"]:
        raise StilError("scan chains and the scan_in and scan_out groups disagree")
    bursts = [name for burst in stil.execs for name in stil.bursts.get(burst, [])]
    if len(stil.execs) != 1 or not bursts:
        raise StilError("not one PatternExec with a burst of patterns")
    fixed = list(CLOCKS) + [SCAN_ENABLE] + list(STRAPS)
    tracked = fixed + stil.groups["scan_in"] + stil.groups["scan_out"]
    collector = Collector()
    collector.strap_values = slice(len(CLOCKS) + 1, len(fixed))
    collector.scan_in = slice(len(fixed), len(fixed) + len(chains))
    collector.scan_out = slice(len(fixed) + len(chains), len(tracked))
    run = Run(stil, tracked, stil.groups["held_inputs"], collector)
    for name in bursts:
        if name not in stil.patterns:
            raise StilError(f"burst names no pattern {name}")
        run.execute(stil.patterns[name])
    collector.close()
    run.collected = collector.calls
    run.first = collector.first
    run.straps = collector.straps
    digest = hashlib.sha1(text.encode()).hexdigest()
    return stil, chains, run, digest


def rising(run, cycle, signal):
    return [time for time, code in run.events(cycle, signal) if code == "U"]


def extract(stil, chains, run):
    """Loads, unloads, held inputs and capture timing of every pattern."""
    shifts = [index for index, call in enumerate(run.calls) if call["name"] == "load_unload"]
    patterns = []
    timing = {"shift": set(), "capture": {}}
    to_bits = str.maketrans("LHX", "01X")
    for number, index in enumerate(shifts):
        call = run.calls[index]
        entry = run.collected.get(index)
        if entry is None or not entry["loads"]:
            raise StilError(f"load_unload call at line {call['line']} has no shift vectors")
        if entry["cycles"]:
            raise StilError(f"load_unload call at line {call['line']} has vectors outside its Shift")
        loads, unloads = entry["loads"], entry["unloads"]
        if set("".join(loads)) - set("01"):
            raise StilError(f"load_unload call at line {call['line']} loads characters other than 0 and 1")
        if set("".join(unloads)) - set("LHX"):
            raise StilError(f"load_unload call at line {call['line']} strobes characters other than L, H, X")
        held = set(entry["held"])
        for cycle in entry["shift"].values():
            timing["shift"].add(shift_figures(run, cycle))
        capture = None
        if index + 1 < len(run.calls) and run.calls[index + 1]["name"] != "load_unload":
            capture = run.calls[index + 1]
            if capture["name"] not in CAPTURE_PROCEDURES:
                raise StilError(f"procedure {capture['name']} after a load is not a capture")
            held |= run.collected[index + 1]["held"]
        if len(held) != 1:
            raise StilError(f"held inputs change within the pattern loaded at line {call['line']}")
        if number > 0:
            patterns[-1]["unload"] = [text.translate(to_bits) for text in unloads]
        elif set("".join(unloads)) != {"X"}:
            raise StilError("the first load_unload strobes scan_out")
        if number == len(shifts) - 1:
            if capture:
                raise StilError("the last load_unload is followed by a capture")
            if set("".join(loads)) != {"0"}:
                raise StilError("the last load_unload loads a pattern that is never captured")
            break
        kind = CAPTURE_PROCEDURES[capture["name"]] if capture else "flush"
        pattern = {"kind": kind, "load": loads, "unload": None, "inputs": held.pop()}
        if capture:
            figures = capture_figures(run, entry["last_shift"], run.collected[index + 1], capture, kind)
            timing["capture"].setdefault(kind, set()).add(figures)
        patterns.append(pattern)
    if not run.calls or run.calls[-1]["name"] != "load_unload":
        raise StilError("the pattern does not end with an unload")
    return patterns, timing


def shift_figures(run, cycle):
    period = run.stil.tables[cycle.wft]["period"]
    edges = {clock: rising(run, cycle, clock) for clock in CLOCKS}
    if any(len(times) != 1 for times in edges.values()) or edges["clk"] != edges["pclk"]:
        raise StilError(f"shift vectors in table {cycle.wft}: clk and pclk do not rise once together")
    rise = edges["clk"][0] - cycle.start
    falls = [time - cycle.start for time, code in run.events(cycle, "clk") if code == "D" and time > cycle.start]
    # Strobe times from the table, since an unload of X strobes nothing
    strobes = set()
    waveforms = run.stil.tables[cycle.wft]["waveforms"]
    for signal in run.stil.groups["scan_out"]:
        for character in "LH":
            for time, code in waveforms.get(signal, {}).get(character, []):
                if code in "LH":
                    strobes.add(time)
    if [code for _, code in run.events(cycle, SCAN_ENABLE) if code in "DU"] != ["U"]:
        raise StilError(f"shift vectors in table {cycle.wft}: scan_en is not high")
    return (period, rise, falls[-1] if falls else None, tuple(sorted(strobes)))


def capture_figures(run, last_shift, entry, capture, kind):
    other = "pclk" if kind == "clk" else "clk"
    if entry["before"] is not last_shift:
        raise StilError(f"capture at line {capture['line']} does not follow the last shift vector")
    last_edge = max(rising(run, last_shift, "clk") + rising(run, last_shift, "pclk"))
    cycles = entry["cycles"]
    launch_capture = [time for cycle in cycles for time in rising(run, cycle, kind)]
    if len(launch_capture) != 2:
        raise StilError(f"capture at line {capture['line']}: {len(launch_capture)} {kind} edges, not 2")
    if any(rising(run, cycle, other) for cycle in cycles):
        raise StilError(f"capture at line {capture['line']}: {other} pulses too")
    falls = [time for cycle in cycles for time, code in run.events(cycle, SCAN_ENABLE) if code == "D"]
    rises = [time for cycle in cycles for time, code in run.events(cycle, SCAN_ENABLE) if code == "U"]
    if not falls or rises:
        raise StilError(f"capture at line {capture['line']}: scan_en does not fall and stay low")
    scan_en_fall = falls[0]
    launch, captured = launch_capture
    pulse_falls = [time for cycle in cycles for time, code in run.events(cycle, kind)
                   if code == "D" and time > launch]
    width = pulse_falls[0] - launch if pulse_falls else None
    after = entry["after"]
    if after is None:
        raise StilError(f"capture at line {capture['line']} is never unloaded")
    rise_events = [time for time, code in run.events(after, SCAN_ENABLE) if code == "U"]
    next_edges = rising(run, after, "clk")
    if not rise_events or not next_edges:
        raise StilError(f"capture at line {capture['line']}: scan_en is not raised for the unload")
    figures = {
        "scan_en_fall": scan_en_fall - last_edge,
        "launch": launch - last_edge,
        "interval": captured - launch,
        "width": width,
        "scan_en_rise": rise_events[0] - captured,
        "rise_to_shift": min(next_edges) - rise_events[0],
        "period": sum(run.stil.tables[cycle.wft]["period"] for cycle in cycles),
        "offset_fall": scan_en_fall - cycles[0].start,
        "offset_launch": launch - cycles[0].start,
    }
    return tuple(sorted(figures.items()))


# Read-back against the netlist and the pattern file

def check(args):
    faults = []
    stil, chains, run, digest = load_stil(args.stil)
    patterns, timing = extract(stil, chains, run)

    # Signals and chains against the netlist
    ports, order, instances = netlist(args.netlist, args.top)
    if stil.signal_order != order or any(stil.signals[name] != ports[name] for name in order):
        missing = [name for name in order if name not in stil.signals]
        extra = [name for name in stil.signal_order if name not in ports]
        faults.append(f"signals differ from the ports of {args.top}: missing {missing[:4]}, extra {extra[:4]}")
    held = stil.groups["held_inputs"]
    fixed = set(CLOCKS) | {SCAN_ENABLE} | set(STRAPS) | set(stil.groups["scan_in"])
    loose = [name for name in order if ports[name] == "In" and name not in fixed and name not in held]
    if loose or set(held) & fixed:
        faults.append(f"held inputs leave out {loose[:4]} or name a strap, clock or scan port")
    traced = trace_chains(instances, stil.groups["scan_in"], stil.groups["scan_out"])
    for index, (chain, (flops, inversion, _)) in enumerate(zip(chains, traced)):
        if chain["length"] != flops:
            faults.append(f"chain {index}: ScanLength {chain['length']}, the netlist has {flops} flops")
        if chain.get("inversion", inversion) != inversion:
            faults.append(f"chain {index}: ScanInversion {chain['inversion']}, the netlist gives {inversion}")

    # Straps, held for the whole run
    for offset, (strap, value) in enumerate(STRAPS.items()):
        seen = {values[offset] for values in run.straps}
        if seen != {value}:
            faults.append(f"{strap} is {'/'.join(sorted(seen))} in the run, not held at {value}")

    # Timing
    shift = timing["shift"]
    if len(shift) != 1:
        faults.append(f"shift vectors differ in timing: {sorted(shift)}")
    period, rise, fall, strobes = sorted(shift)[0]
    if period != LIMITS["shift_period"]:
        faults.append(f"shift period {period} ps, not {LIMITS['shift_period']}")
    if not strobes or max(strobes) >= rise:
        faults.append(f"scan_out strobes at {strobes} ps, not before the shift edge at {rise} ps")
    figures = {}
    for kind, sets in timing["capture"].items():
        if len(sets) != 1:
            faults.append(f"{kind} captures differ in timing")
        figures[kind] = dict(sorted(sets)[0])
        entry = figures[kind]
        interval = args.clk_interval_ps if kind == "clk" else LIMITS["interval"][kind]
        if entry["interval"] != interval:
            faults.append(f"{kind} launch to capture {entry['interval']} ps, not {interval}")
        if not 0 <= entry["scan_en_fall"] <= LIMITS["scan_en_fall_latest"]:
            faults.append(f"{kind}: scan_en falls {entry['scan_en_fall']} ps after the last shift edge")
        if entry["launch"] < LIMITS["launch_earliest"]:
            faults.append(f"{kind}: launch {entry['launch']} ps after the last shift edge")
        if entry["launch"] - entry["scan_en_fall"] < LIMITS["settle"]:
            faults.append(f"{kind}: scan_en settles {entry['launch'] - entry['scan_en_fall']} ps before launch")
        if entry["scan_en_rise"] <= 0 or entry["rise_to_shift"] < LIMITS["settle"]:
            faults.append(f"{kind}: scan_en rises {entry['scan_en_rise']} ps after capture and"
                          f" {entry['rise_to_shift']} ps before the next shift edge")

    # Patterns against the pattern file
    source = read_pattern_file(args.patterns)
    if [(chain["in"], chain["out"], chain["length"]) for chain in chains] != source["chains"]:
        faults.append("scan chains differ from the pattern file's chain lines")
    if source["held"] != held:
        faults.append("the held_inputs group is not the pattern file's inputs line")
    if len(patterns) != len(source["patterns"]):
        faults.append(f"{len(patterns)} patterns, the pattern file has {len(source['patterns'])}")
    if not patterns or patterns[0]["kind"] != "flush":
        faults.append("the first pattern is not the flush")
    labels = [label for label, _ in run.labels]
    if labels != [f"pattern_{index}" for index in range(len(patterns))]:
        faults.append("pattern labels are not pattern_0 to pattern_N in order")
    differences = 0
    for index, (ours, theirs) in enumerate(zip(patterns, source["patterns"])):
        found = []
        if ours["kind"] != theirs["kind"]:
            found.append(f"kind {ours['kind']} against {theirs['kind']}")
        if ours["inputs"] != theirs["inputs"]:
            bit = next(bit for bit, (a, b) in enumerate(zip(ours["inputs"], theirs["inputs"])) if a != b)
            found.append(f"held input {held[bit]}")
        for key in ("load", "unload"):
            for chain, (a, b) in enumerate(zip(ours[key], theirs[key])):
                if a != b:
                    bit = next((bit for bit, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
                    found.append(f"{key} of chain {chain} at character {bit + 1} ({a[bit:bit + 1]} against"
                                 f" {b[bit:bit + 1]})")
        if found:
            differences += 1
            if differences <= 10:
                faults.append(f"pattern {index}: " + ", ".join(found[:3]))
    if differences > 10:
        faults.append(f"{differences} patterns differ in all")

    counts = {kind: sum(pattern["kind"] == kind for pattern in patterns) for kind in ("flush", "clk", "pclk")}
    compared = sum(text.count("0") + text.count("1") for pattern in patterns for text in pattern["unload"])
    print(f"stil_read: {args.stil} (sha1 {digest[:12]})")
    print(f"stil_read: {len(stil.signals)} signals, {len(chains)} chains of"
          f" {min(chain['length'] for chain in chains)} to {max(chain['length'] for chain in chains)} flops,"
          f" {len(held)} held inputs")
    print(f"stil_read: {len(patterns)} patterns ({counts['flush']} flush, {counts['clk']} clk, {counts['pclk']}"
          f" pclk), {run.count} vectors, {compared} strobed bits")
    print(f"stil_read: shift period {period / 1000:g} ns, edge at {rise / 1000:g} ns,"
          f" strobe at {', '.join(f'{time / 1000:g}' for time in strobes)} ns")
    for kind, entry in sorted(figures.items()):
        print(f"stil_read: {kind} capture: scan_en falls {entry['scan_en_fall'] / 1000:g} ns and the launch comes"
              f" {entry['launch'] / 1000:g} ns after the last shift edge, launch to capture"
              f" {entry['interval'] / 1000:g} ns")
    if faults:
        for fault in faults:
            print(f"stil_read: FAULT {fault}")
        print(f"STIL FAIL {len(faults)} faults")
        return 1
    print("STIL PASS")
    return 0


# Vectors for the gate-level capture bench

def spread(items, count):
    if count >= len(items):
        return list(items)
    if count <= 1:
        return items[:count]
    return [items[round(index * (len(items) - 1) / (count - 1))] for index in range(count)]


def vectors(args):
    stil, chains, run, digest = load_stil(args.stil)
    patterns, timing = extract(stil, chains, run)
    numbered = list(enumerate(patterns))
    sample = [entry for entry in numbered if entry[1]["kind"] == "flush"][:1]
    sample += spread([entry for entry in numbered if entry[1]["kind"] == "clk"], args.clk)
    sample += spread([entry for entry in numbered if entry[1]["kind"] == "pclk"], args.pclk)
    sample.sort(key=lambda entry: entry[0])
    if not sample or sample[0][1]["kind"] != "flush":
        raise StilError("no flush pattern to start the sample")

    shift = sorted(timing["shift"])
    if len(shift) != 1:
        raise StilError("shift vectors differ in timing")
    period, rise, fall, strobes = shift[0]
    if len(strobes) != 1 or fall is None:
        raise StilError("shift vectors need one strobe time and one falling clock edge")
    figures = {kind: dict(sorted(sets)[0]) for kind, sets in timing["capture"].items()}
    for kind in CLOCKS:
        if kind not in figures:
            raise StilError(f"the STIL has no {kind} capture")
        if figures[kind]["width"] is None:
            raise StilError(f"the {kind} capture pulses do not fall within their vector")

    held = stil.groups["held_inputs"]
    scan_in = stil.groups["scan_in"]
    scan_out = stil.groups["scan_out"]
    os.makedirs(args.out, exist_ok=True)
    kinds = {"flush": 0, "clk": 1, "pclk": 2}

    # One 16-bit word a shift cycle, chain 0 in bit 0
    with open(os.path.join(args.out, "load.mem"), "w") as stream:
        for _, pattern in sample:
            for cycle in range(len(pattern["load"][0])):
                stream.write("".join(pattern["load"][chain][cycle] for chain in reversed(range(len(scan_in))))
                             + "\n")
    with open(os.path.join(args.out, "unload.mem"), "w") as stream:
        for _, pattern in sample:
            for cycle in range(len(pattern["unload"][0])):
                stream.write("".join(pattern["unload"][chain][cycle] for chain in reversed(range(len(scan_out))))
                             .lower() + "\n")
    with open(os.path.join(args.out, "held.mem"), "w") as stream:
        for _, pattern in sample:
            stream.write(pattern["inputs"][::-1] + "\n")

    # Counts, timing and the file names
    first = run.first
    lines = [
        f"// Generated by scripts/stil_read.py --vectors from {args.stil} (sha1 {digest})",
        f"// STIL patterns {' '.join(str(number) for number, _ in sample)}",
        f"localparam int PATTERNS = {len(sample)};",
        f"localparam int CHAINS = {len(scan_in)};",
        f"localparam int SHIFT_CYCLES = {len(sample[0][1]['load'][0])};",
        f"localparam int HELD_BITS = {len(held)};",
        f"localparam int KIND [PATTERNS] = '{{{', '.join(str(kinds[p['kind']]) for _, p in sample)}}};",
        f"localparam int SOURCE [PATTERNS] = '{{{', '.join(str(number) for number, _ in sample)}}};",
        f"localparam int SHIFT_PERIOD_PS = {period};",
        f"localparam int SHIFT_RISE_PS = {rise};",
        f"localparam int SHIFT_FALL_PS = {fall};",
        f"localparam int STROBE_PS = {strobes[0]};",
        f"localparam int SETUP_PERIOD_PS = {stil.tables[first.wft]['period']};",
    ]
    for kind in CLOCKS:
        entry = figures[kind]
        name = kind.upper()
        lines += [
            f"localparam int {name}_PERIOD_PS = {entry['period']};",
            f"localparam int {name}_SCAN_EN_PS = {entry['offset_fall']};",
            f"localparam int {name}_LAUNCH_PS = {entry['offset_launch']};",
            f"localparam int {name}_WIDTH_PS = {entry['width']};",
            f"localparam int {name}_INTERVAL_PS = {entry['interval']};",
        ]
    for name in ("load", "unload", "held"):
        lines.append(f'localparam string {name.upper()}_FILE = "{os.path.join(args.out, name + ".mem")}";')
    with open(os.path.join(args.out, "capture_vectors.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Port hookup: held inputs by their bit of the held vector, straps at
    # their value in the first vector
    position = {signal: index for index, signal in enumerate(run.tracked)}
    buses = {}
    for name in stil.signal_order:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append((bit, name))

    def source_of(name):
        if name in CLOCKS or name == SCAN_ENABLE:
            return name
        if name in scan_in:
            return f"scan_in[{scan_in.index(name)}]"
        if name in scan_out:
            return f"scan_out[{scan_out.index(name)}]"
        if name in held:
            return f"held[{held.index(name)}]"
        if name in STRAPS:
            return f"1'b{first.values[position[name]]}"
        if stil.signals[name] == "Out":
            return None
        raise StilError(f"input {name} is driven by nothing in the STIL")

    connections = []
    for base, bits in buses.items():
        if bits[0][0] is None:
            connections.append(f"    .{base}({source_of(base) or ''})")
            continue
        bits.sort(reverse=True)
        sources = [source_of(name) for _, name in bits]
        if any(source is None for source in sources):
            connections.append(f"    .{base}()")
        else:
            connections.append(f"    .{base}({{{', '.join(sources)}}})")
    with open(os.path.join(args.out, "capture_hookup.svh"), "w") as stream:
        stream.write(f"// Generated by scripts/stil_read.py --vectors from {args.stil}\n")
        stream.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    print(f"stil_read: {len(sample)} patterns of {len(patterns)} for simulation"
          f" ({', '.join(str(number) + ' ' + p['kind'] for number, p in sample)}) in {args.out}")
    return 0


# Cells behind the mismatches of a simulation log

def mismatch_cells(args):
    _, order, instances = netlist(args.netlist, args.top)
    scan_in = [name for name in order if name.startswith("scan_in[")]
    scan_out = [name for name in order if name.startswith("scan_out[")]
    traced = trace_chains(instances, scan_in, scan_out)
    listed = {}
    if args.chains:
        chain = None
        with open(args.chains) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "chain":
                    chain = int(fields[1])
                elif len(fields) >= 2 and fields[0].isdigit() and chain is not None:
                    listed[(chain, int(fields[0]))] = fields[1]
    rows = []
    with open(args.mismatches) as stream:
        for line in stream:
            match = re.match(r"MISMATCH pattern (\d+) chain (\d+) unload bit (\d+) observed (\S+) expected (\S+)", line)
            if not match:
                continue
            pattern, chain, bit = (int(value) for value in match.groups()[:3])
            flops, _, cells = traced[chain]
            position = flops - bit + 1
            cell = cells[position - 1] if 1 <= position <= flops else "(beyond the chain)"
            other = listed.get((chain, position))
            note = "" if other is None or other == cell else f" (chain list: {other})"
            rows.append(f"pattern {pattern:5d} chain {chain:2d} unload bit {bit:3d} flop {position:3d} from scan_in"
                        f" observed {match.group(4)} expected {match.group(5)}  {cell}{note}")
    for row in rows:
        print(row)
    print(f"stil_read: {len(rows)} mismatches traced to their scan flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil")
    parser.add_argument("--patterns")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="ann_engine")
    parser.add_argument("--clk-interval-ps", type=int, default=LIMITS["interval"]["clk"],
                        help="clk launch to capture interval that the read-back expects")
    parser.add_argument("--vectors", metavar="DIR", dest="out")
    parser.add_argument("--clk", type=int, default=4, help="clk patterns in the vector sample")
    parser.add_argument("--pclk", type=int, default=2, help="pclk patterns in the vector sample")
    parser.add_argument("--mismatches", metavar="LOG", help="name the scan flops behind a bench's mismatches")
    parser.add_argument("--chains", help="chain list to compare the traced flops with")
    args = parser.parse_args()
    try:
        if args.mismatches:
            return mismatch_cells(args)
        if args.out:
            if not args.stil:
                parser.error("--vectors needs --stil")
            return vectors(args)
        if not args.stil or not args.patterns or not args.netlist:
            parser.error("the read-back needs --stil, --patterns and --netlist")
        return check(args)
    except (StilError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"stil_read: {error}")
        print("STIL FAIL unreadable")
        return 1


if __name__ == "__main__":
    sys.exit(main())
