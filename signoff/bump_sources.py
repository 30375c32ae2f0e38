#!/usr/bin/env python3
"""Write the bump footprints on M9 as power sources for signoff."""

import argparse
import re
import sys

PITCH = 50.0
FOOTPRINT = 16.0
DEFAULT_DIE = (195.0, 133.0)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    straps = {"VDD": [], "VSS": []}
    section = re.search(r"\nSPECIALNETS.*?\nEND SPECIALNETS", text, re.S)
    if section:
        for net in re.split(r"\n\s*- ", section.group(0))[1:]:
            name = net.split()[0]
            if name not in straps:
                continue
            # Upright straps, written as ( x y1 ) ( * y2 ) or ( x y1 ) ( x y2 )
            pattern = r"M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(-?\d+)\s*\)"
            for width, x, start, x_end, end in re.findall(pattern, net):
                if x_end not in ("*", x):
                    continue
                straps[name].append((int(x) / units, int(width) / units, int(start) / units, int(end) / units))
    return (x1 - x0, y1 - y0), straps


def centred(length, pitch):
    count = int((length - FOOTPRINT) // pitch) + 1
    start = (length - (count - 1) * pitch) / 2
    return [start + index * pitch for index in range(count)]


def bump_centres(die):
    # Both rails share one array at the bump pitch, VDD and VSS in a checkerboard.
    # The M9 mesh is much finer than the bumps, so every footprint covers straps of its rail.
    sites = [(column, row, (column_index + row_index) % 2)
             for row_index, row in enumerate(centred(die[1], PITCH))
             for column_index, column in enumerate(centred(die[0], PITCH))]
    return {
        "VDD": [(x, y) for x, y, parity in sites if parity == 0],
        "VSS": [(x, y) for x, y, parity in sites if parity == 1],
    }


def footprint_points(centre, straps):
    # Points along each strap that runs under the pad, at its centre line
    half = FOOTPRINT / 2
    points = []
    for x, width, start, end in straps:
        if abs(x - centre[0]) > half:
            continue
        for step in (-half, 0.0, half):
            y = centre[1] + step
            if min(start, end) <= y <= max(start, end):
                points.append((x, y))
    return points or [centre]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF with the M9 straps")
    parser.add_argument("--out", default="signoff/ann_engine_1066_lp.sources.toml")
    arguments = parser.parse_args()

    die, straps = DEFAULT_DIE, {"VDD": [], "VSS": []}
    if arguments.def_file:
        die, straps = read_def(arguments.def_file)

    lines = [
        "# Written by signoff/bump_sources.py%s; do not edit." % (
            " from " + arguments.def_file if arguments.def_file else " from the planned die, to be regenerated from the floorplan's DEF"),
        "# Die %.2f x %.2f um, one bump array at %.0f um pitch with VDD and VSS in a checkerboard, %.0f um footprints on M9." % (
            die[0], die[1], PITCH, FOOTPRINT),
        "[power.sources]",
    ]
    counts = []
    for rail, centres in bump_centres(die).items():
        points = []
        for centre in centres:
            points.extend(footprint_points(centre, straps[rail]))
        rows = ",\n".join('  ["M9", %.3f, %.3f]' % point for point in points)
        lines.append("%s = [\n%s,\n]" % (rail, rows))
        counts.append("%s %d bumps, %d points" % (rail, len(centres), len(points)))
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("%s: %s" % (arguments.out, ", ".join(counts)), file=sys.stderr)


if __name__ == "__main__":
    main()
