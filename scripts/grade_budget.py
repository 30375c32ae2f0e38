#!/usr/bin/env python3
"""Count the setup endpoints that miss a speed grade's clock, by unit and path class.

Reads the endpoint lists that flow/time_at_period.tcl writes (one a mode) and the
layout's netlist, which names the SRAM and clock-gate instances. A path's class
comes from its two ends: a port, an SRAM pin, a clock gate's enable or a register.
Its unit is the first level of the endpoint's hierarchical name, or of the
startpoint's where the endpoint is a port. Prints a table a mode, with the count,
worst slack and worst path of each unit and class."""
import argparse
import collections
import re
import sys

MACRO_MASTERS = ("fakeram", "fakeregfile")


def instances(netlist):
    """Instance names of the SRAMs and of the clock gates."""
    macros, gates = set(), set()
    pattern = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s+\(")
    with open(netlist) as stream:
        for line in stream:
            found = pattern.match(line)
            if not found:
                continue
            master, name = found.groups()
            if master.startswith(MACRO_MASTERS):
                macros.add(name)
            elif master.startswith("ICG"):
                gates.add(name)
    if not macros:
        sys.exit(f"grade_budget: no SRAM instance in {netlist}")
    return macros, gates


def kind(point, macros, gates):
    if "/" not in point:
        return "port"
    instance = point.rsplit("/", 1)[0]
    if instance in macros:
        return "sram"
    if instance in gates:
        return "gate"
    return "reg"


CLASSES = {
    ("port", "reg"): "input to register",
    ("reg", "port"): "register to output",
    ("port", "port"): "input to output",
    ("sram", "reg"): "SRAM read",
    ("reg", "sram"): "SRAM address and data",
    ("port", "sram"): "input to SRAM",
    ("sram", "port"): "SRAM to output",
    ("sram", "sram"): "SRAM to SRAM",
    ("reg", "gate"): "clock gate enable",
    ("port", "gate"): "clock gate enable",
    ("sram", "gate"): "clock gate enable",
    ("reg", "reg"): "register to register",
}


def unit(point):
    name = point.rsplit("/", 1)[0]
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="endpoint lists of flow/time_at_period.tcl, one a mode")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    macros, gates = instances(args.netlist)

    for path in args.lists:
        with open(path) as stream:
            header = stream.readline()
            if not header.startswith("# mode "):
                sys.exit(f"grade_budget: {path} is not an endpoint list")
            mode = header.split()[2].rstrip(",")
            rows = collections.defaultdict(list)
            total = 0
            for number, line in enumerate(stream, 2):
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"grade_budget: {path}:{number}: unparsed line: {line.strip()}")
                slack, start, end = float(fields[0]), fields[1], fields[2]
                start_kind, end_kind = kind(start, macros, gates), kind(end, macros, gates)
                path_class = CLASSES[(start_kind, end_kind)]
                owner = unit(end if end_kind != "port" else start)
                rows[(owner, path_class)].append((slack, start, end))
                total += 1
        print(f"mode {mode}: {total} setup endpoints miss")
        if not total:
            continue
        print(f"  {'unit':<18} {'class':<24} {'ends':>5} {'worst ps':>9}  worst path")
        for (owner, path_class), ends in sorted(rows.items(), key=lambda item: min(item[1])[0]):
            slack, start, end = min(ends)
            print(f"  {owner:<18} {path_class:<24} {len(ends):>5} {slack:>9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
