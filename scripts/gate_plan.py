#!/usr/bin/env python3
"""Register clock gates of a synthesized netlist, or the banks left without one, as a reStructuredText table."""
import argparse
import collections
import fnmatch
import re
import sys

import register_count
from register_count import INSTANCE, REGISTER, split_name

PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "H", "L", "CON", "SN"}

# The register count's units, and the result cut's crossing, which came later
ROWS = register_count.ROWS[:-3] + (("Result cut", ["u_cut_tx", "u_cut_rx"]),) + register_count.ROWS[-3:]

# Banks this size and larger get a row of their own, the rest of a unit share one
NAMED_BITS = 128


def row_of(instance):
    for label, patterns in ROWS:
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
            return label
    return None


def read_instances(text):
    # Instance headers are found by INSTANCE, and each body runs to the closing ");"
    instances = []
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        body_end = text.find(");", match.end())
        if body_end < 0:
            raise ValueError(f"no end to instance {name}")
        pins = dict(PIN.findall(text[match.end():body_end]))
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def registers_behind(gate, output, loads):
    # Walk the gated clock through buffers to the clock pins of registers
    registers = []
    nets = [output]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, pins in loads.get(net, ()):
            if REGISTER.match(master) and pin == "CLK":
                registers.append(name)
            elif BUFFER.match(master) and pin == "A":
                nets.append(pins["Y"])
            else:
                raise ValueError(f"gate {gate} reaches pin {pin} of {master} {name}, which is neither a buffer "
                                 "nor a register clock")
    return registers


def print_header(widths, titles):
    print(".. list-table::")
    print("   :header-rows: 1")
    print(f"   :widths: {widths}")
    print()
    print(f"   * - {titles[0]}")
    for title in titles[1:]:
        print(f"     - {title}")


def print_units(bank_bits, bank_gates, gate_count, bit_count):
    print_header("30 25 25 20", ("Unit", "Bits gated", "Gates", "Bits a gate"))
    for label, _ in ROWS:
        if not bank_bits[label]:
            continue
        bits = sum(bank_bits[label].values())
        gates = len(set().union(*bank_gates[label].values()))
        print(f"   * - {label}")
        print(f"     - {bits:,}")
        print(f"     - {gates}")
        print(f"     - {bits / gates:.1f}")
    print("   * - Total")
    print(f"     - {bit_count:,}")
    print(f"     - {gate_count}")
    print(f"     - {bit_count / gate_count:.1f}")


def print_banks(bank_bits, bank_gates, gate_count, bit_count):
    print_header("24 46 15 15", ("Unit", "Bank", "Bits", "Gates"))
    for label, _ in ROWS:
        if not bank_bits[label]:
            continue
        banks = sorted(bank_bits[label].items(), key=lambda item: (-item[1], item[0]))
        named = [bank for bank, bits in banks if bits >= NAMED_BITS]
        rest = [bank for bank, bits in banks if bits < NAMED_BITS]
        if len(rest) == 1:
            named += rest
            rest = []
        rows = [(f"``{bank}``", bank_bits[label][bank], len(bank_gates[label][bank])) for bank in named]
        if rest:
            rest_gates = set().union(*(bank_gates[label][bank] for bank in rest))
            rows.append((f"{len(rest)} smaller banks", sum(bank_bits[label][bank] for bank in rest), len(rest_gates)))
        for index, (bank, bits, gates) in enumerate(rows):
            print(f"   * - {label if index == 0 else ''}".rstrip())
            print(f"     - {bank}")
            print(f"     - {bits:,}")
            print(f"     - {gates}")
    print("   * - Total")
    print("     -")
    print(f"     - {bit_count:,}")
    print(f"     - {gate_count}")


def clock_source(net, drivers):
    # Back from a register's clock pin through buffers to a root gate or a port
    while net in drivers:
        master, name, pins = drivers[net]
        if GATE.match(master):
            return name.removesuffix(".u_cell")
        if not (BUFFER.match(master) or INVERTER.match(master)):
            raise ValueError(f"clock net {net} is driven by {master} {name}")
        net = pins["A"]
    return net


def print_ungated(registers, drivers):
    # Wrappers and mirrors of one kind share a row
    bits = collections.Counter()
    clocks = collections.defaultdict(set)
    for master, name, pins in registers:
        instance, bank = split_name(name)
        label = row_of(instance)
        if label is None:
            raise ValueError(f"no row for {instance}")
        if instance != "ann_engine":
            bank = f"{re.sub(r'_[0-9]+$', '_*', instance)}.{bank}"
        bits[label, bank] += 1
        clocks[label, bank].add(clock_source(pins.get("CLK"), drivers))

    print_header("24 40 12 24", ("Unit", "Bank", "Bits", "Clock"))
    shown = 0
    previous = None
    for label, _ in ROWS:
        banks = sorted((bank for row, bank in bits if row == label), key=lambda bank: (-bits[label, bank], bank))
        for bank in banks:
            if bits[label, bank] < NAMED_BITS:
                continue
            print(f"   * - {label if label != previous else ''}".rstrip())
            print(f"     - ``{bank}``")
            print(f"     - {bits[label, bank]:,}")
            print(f"     - {', '.join(f'``{clock}``' for clock in sorted(clocks[label, bank]))}")
            shown += bits[label, bank]
            previous = label
    print("   * - Smaller banks")
    print("     -")
    print(f"     - {sum(bits.values()) - shown:,}")
    print("     -")
    print("   * - Total")
    print("     -")
    print(f"     - {sum(bits.values()):,}")
    print("     -")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--by", choices=("unit", "bank", "ungated"), default="bank")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            instances = read_instances(netlist.read())
    except (OSError, ValueError) as error:
        print(f"gate plan: {error}", file=sys.stderr)
        return 1

    loads = collections.defaultdict(list)
    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (master, name, pins)
            else:
                loads[net].append((master, name, pin, pins))

    # Root gates of whole units come from the RTL, and register gates from synthesis
    gates = [(name, pins) for master, name, pins in instances if GATE.match(master) and name.startswith("clockgate$")]
    if not gates:
        print(f"gate plan: no register clock gate in {args.netlist}", file=sys.stderr)
        return 1

    # registers behind each gate, by unit and bank
    bank_bits = collections.defaultdict(collections.Counter)
    bank_gates = collections.defaultdict(lambda: collections.defaultdict(set))
    sizes = []
    unknown = set()
    behind = {}
    for gate, pins in gates:
        try:
            registers = registers_behind(gate, pins.get("GCLK"), loads)
        except ValueError as error:
            print(f"gate plan: {error}", file=sys.stderr)
            return 1
        if not registers:
            print(f"gate plan: gate {gate} drives no register", file=sys.stderr)
            return 1
        sizes.append(len(registers))
        behind[gate] = registers
        for register in registers:
            instance, bank = split_name(register)
            label = row_of(instance)
            if label is None:
                unknown.add(instance)
                continue
            if instance != "ann_engine":
                bank = f"{instance}.{bank}"
            bank_bits[label][bank] += 1
            bank_gates[label][bank].add(gate)
    if unknown:
        print(f"gate plan: no row for {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    if args.by == "unit":
        print_units(bank_bits, bank_gates, len(gates), sum(sizes))
    elif args.by == "ungated":
        gated = {register for register_set in behind.values() for register in register_set}
        ungated = [(master, name, pins) for master, name, pins in instances
                   if REGISTER.match(master) and name not in gated]
        try:
            print_ungated(ungated, drivers)
        except ValueError as error:
            print(f"gate plan: {error}", file=sys.stderr)
            return 1
    else:
        print_banks(bank_bits, bank_gates, len(gates), sum(sizes))

    sizes.sort()
    print(f"gate plan: {len(gates)} gates, {sum(sizes)} bits, {sizes[0]} to {sizes[-1]} bits a gate "
          f"(median {sizes[len(sizes) // 2]})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
