#!/usr/bin/env python3
"""Write SRC/design.signoff.json: the design description of a patched copy of the
project, with every file path taken from that copy, for a sign-off configuration
that is run from the project's root. --clock PORT=NS sets a clock's period and
target, as a speed grade of the copy needs."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("src", help="the folder whose design.json is read and design.signoff.json written")
    parser.add_argument("--as", dest="prefix", help="the copy's path from the project's root, where src is only a staging folder")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, in ns")
    args = parser.parse_args()

    with open(f"{args.src}/design.json") as stream:
        design = json.load(stream)

    prefix = args.prefix or args.src

    def path(name):
        return f"{prefix}/{name}"

    design["files"] = [path(f) for f in design["files"]]
    design["inc"] = [path(f) for f in design["inc"]]
    design["bench"]["files"] = [path(f) for f in design["bench"]["files"]]
    design["bench"]["inc"] = [path(f) for f in design["bench"]["inc"]]
    design["spec"] = path(design["spec"])
    design["model"] = path(design["model"])
    for macro in design["macros"]:
        macro["model"] = path(macro["model"])

    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"signoff_design: no single clock {port} for --clock {setting}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)

    with open(f"{args.src}/design.signoff.json", "w") as stream:
        json.dump(design, stream, indent=2)


if __name__ == "__main__":
    main()
