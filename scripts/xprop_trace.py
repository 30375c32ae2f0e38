#!/usr/bin/env python3
"""Trace an unknown value back through a flat gate-level netlist, from a VCD of a four-state run."""

import argparse
import re
import sys
from bisect import bisect_right

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fake")


# cell and macro pin directions
def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    directions[module] = {}
                    continue
                match = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+)?(\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if match and module:
                    for name in match.group(3).split(","):
                        directions[module][name.strip()] = match.group(1)
    return directions


def split_bits(expression):
    expression = expression.strip()
    items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    return [item.strip() for item in items if item.strip()]


# instance -> (cell, {pin: [net bits, most significant first]})
def read_netlist(path):
    text = open(path).read()
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)\s*(?:,|$)", re.S)
    for match in instance.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = (cell, {pin.group(1): split_bits(pin.group(2)) for pin in connection.finditer(body)})
    return cells


# value changes of the nets declared in one scope
class Waves:
    def __init__(self, path, scope):
        self.ids = {}
        self.width = {}
        wanted = scope.split(".")
        stack = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var" and stack == wanted:
                    self.ids.setdefault(words[4], words[3])
                    self.width[words[3]] = int(words[2])
                elif words[0] == "$enddefinitions":
                    break
            codes = set(self.ids.values())
            self.changes = {code: ([], []) for code in codes}
            time = 0
            for line in handle:
                head = line[:1]
                if head == "#":
                    time = int(line[1:])
                elif head in ("0", "1", "x", "z", "X", "Z"):
                    code = line[1:].strip()
                    if code in codes:
                        self.changes[code][0].append(time)
                        self.changes[code][1].append(head.lower())
                elif head in ("b", "B"):
                    value, code = line[1:].split()
                    if code in codes:
                        self.changes[code][0].append(time)
                        self.changes[code][1].append(value.lower())
        self.first_time = min((times[0] for times, _ in self.changes.values() if times), default=0)

    def history(self, bit):
        index = None
        code = self.ids.get(bit)
        if code is None:
            match = re.match(r"^(.*)\[(\d+)\]$", bit)
            if not match or match.group(1) not in self.ids:
                return None
            code, index = self.ids[match.group(1)], int(match.group(2))
        times, values = self.changes[code]
        if index is None:
            return times, values
        width = self.width[code]
        picked = []
        for value in values:
            value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            picked.append(value[width - 1 - index])
        return times, picked

    def value(self, bit, time, before=False):
        if bit in ("1'b0", "1'h0"):
            return "0"
        if bit in ("1'b1", "1'h1"):
            return "1"
        history = self.history(bit)
        if history is None:
            return "?"
        times, values = history
        position = bisect_right(times, time - 1 if before else time) - 1
        return values[position] if position >= 0 else "x"

    # start of the unknown run that holds at time
    def onset(self, bit, time):
        history = self.history(bit)
        if history is None:
            return None
        times, values = history
        position = bisect_right(times, time) - 1
        if position < 0 or values[position] not in "xz":
            return None
        while position > 0 and values[position - 1] in "xz":
            position -= 1
        return times[position]


class Tracer:
    def __init__(self, cells, directions, waves):
        self.cells = cells
        self.directions = directions
        self.waves = waves
        self.driver = {}
        for name, (cell, pins) in cells.items():
            for pin, bits in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = name

    def inputs(self, name):
        cell, pins = self.cells[name]
        for pin, bits in pins.items():
            if self.directions.get(cell, {}).get(pin) == "input":
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    yield label, bit

    def pin_values(self, name, time, before=False):
        return {label: self.waves.value(bit, time, before) for label, bit in self.inputs(name)}

    # Follows the latest unknown input back, gate by gate and register by register
    def trace(self, bit, time, limit=200):
        steps = []
        while len(steps) < limit:
            start = self.waves.onset(bit, time)
            if start is None or bit not in self.driver:
                steps.append(("input" if start is not None else "known", bit, start, "", "", {}))
                break
            name = self.driver[bit]
            cell = self.cells[name][0]
            stored = SEQUENTIAL.match(cell) or MACRO.match(cell)
            if stored and start <= self.waves.first_time:
                steps.append(("never known", bit, start, name, cell, {}))
                break
            if stored:
                values = self.pin_values(name, start, before=True)
                steps.append(("register", bit, start, name, cell, values))
                # a scan flop's SE picks D or SI
                masked = {"0": "SI", "1": "D"}.get(values.get("SE"), "")
                unknown = [b for label, b in self.inputs(name)
                           if label != masked and self.waves.value(b, start, before=True) in "xz"]
                if MACRO.match(cell) or not unknown:
                    break
                bit, time = unknown[0], start - 1
                continue
            steps.append(("gate", bit, start, name, cell, self.pin_values(name, start)))
            unknown = sorted((self.waves.onset(b, start), b) for label, b in self.inputs(name)
                             if self.waves.onset(b, start) is not None)
            if not unknown:
                break
            bit, time = unknown[-1][1], start
        return steps

    # combinational fan-in of a net down to registers and ports, with values at time
    def cone(self, bit, time, depth=0, seen=None):
        seen = set() if seen is None else seen
        value = self.waves.value(bit, time)
        indent = "  " * depth
        if bit not in self.driver:
            print(f"{indent}{bit}={value} (input)")
            return
        name = self.driver[bit]
        cell = self.cells[name][0]
        if SEQUENTIAL.match(cell) or MACRO.match(cell) or name in seen:
            print(f"{indent}{bit}={value} from {name}")
            return
        seen.add(name)
        pins = " ".join(f"{label}={value}" for label, value in self.pin_values(name, time).items())
        print(f"{indent}{bit}={value} {cell} {name} {pins}")
        for label, input_bit in self.inputs(name):
            self.cone(input_bit, time, depth + 1, seen)

    def stored_outputs(self, pattern):
        for name in sorted(self.cells):
            cell, pins = self.cells[name]
            if not (SEQUENTIAL.match(cell) or MACRO.match(cell)) or not re.search(pattern, name):
                continue
            for pin, bits in pins.items():
                if self.directions.get(cell, {}).get(pin) == "output" and len(bits) == 1:
                    yield name, cell, pin, bits[0]


def print_steps(steps):
    for kind, bit, time, name, cell, values in steps:
        stamp = f"{time / 1000:10.3f} ns" if time is not None else " " * 13
        shown = " ".join(f"{label}={value}" for label, value in values.items()
                         if len(values) <= 12 or value in "xz")
        print(f"{stamp}  {kind:11s} {bit:18s} {cell:24s} {name}  {shown}".rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="xprop_gate_tb.bench.dut")
    parser.add_argument("--net", default="flash_req_valid")
    parser.add_argument("--at-ns", type=float, default=0.0)
    parser.add_argument("--cone", action="store_true", help="print the combinational fan-in of --net")
    parser.add_argument("--first", metavar="REGEX", help="registers matching REGEX that lose a known value")
    parser.add_argument("--show", metavar="REGEX", help="value changes of registers matching REGEX")
    parser.add_argument("--after-ns", type=float, default=0.0)
    parser.add_argument("--until-ns", type=float, default=1e9)
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    tracer = Tracer(read_netlist(arguments.netlist), read_directions(arguments.cells),
                    Waves(arguments.vcd, arguments.scope))
    waves = tracer.waves
    after = int(arguments.after_ns * 1000)
    until = int(arguments.until_ns * 1000)
    time = int(round(arguments.at_ns * 1000))
    print(f"{len(tracer.cells)} instances, {len(waves.ids)} nets in the dump")

    if arguments.show:
        for name, cell, pin, bit in tracer.stored_outputs(arguments.show):
            history = waves.history(bit)
            if history is None:
                continue
            changes = [f"{t / 1000:g}:{v}" for t, v in zip(*history) if after <= t <= until]
            print(f"{name} {pin} from {waves.value(bit, after)}: {' '.join(changes[:40])}")
        return 0

    if arguments.first:
        found = []
        for name, cell, pin, bit in tracer.stored_outputs(arguments.first):
            known = False
            for t, v in zip(*(waves.history(bit) or ([], []))):
                if v in "01":
                    known = True
                elif known and t > after:
                    found.append((t, name))
                    break
        for t, name in sorted(found)[:arguments.count]:
            print(f"{t / 1000:10.3f} ns  {name}")
        return 0

    if arguments.cone:
        tracer.cone(arguments.net, time)
        return 0

    if waves.value(arguments.net, time) not in "xz":
        print(f"{arguments.net} is {waves.value(arguments.net, time)} at {arguments.at_ns} ns, not unknown")
        return 1
    print_steps(tracer.trace(arguments.net, time))
    return 0


if __name__ == "__main__":
    sys.exit(main())
