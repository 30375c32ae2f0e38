#!/usr/bin/env python3
"""List the worst setup and hold paths over every mode and corner of a sign-off run's timing reports."""
import argparse
import glob
import os
import re
import sys


def paths(report):
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise SystemExit(f"worst_paths: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            raise SystemExit(f"worst_paths: a path in {report} has no slack line")
        arrival = block.split("data arrival time")[0]
        lines = arrival.splitlines()
        launch = next((index for index, line in enumerate(lines)
                       if re.search(re.escape(start) + r"(/Q\w*|\s\(in\)| \(in\))", line)), None)
        if launch is None:
            launch = next((index for index, line in enumerate(lines) if start in line), None)
        if launch is None:
            raise SystemExit(f"worst_paths: no launch of {start} in {report}")
        depth = sum(1 for line in lines[launch + 1:]
                    if re.search(r"[\^v] \S+/\w+ \(\w+\)", line) and end not in line)
        yield float(slack.group(1)), start, end, depth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()

    for kind in ("setup", "hold"):
        found = []
        reports = sorted(glob.glob(os.path.join(arguments.timing, "*", "*", f"{kind}.rpt")))
        if not reports:
            raise SystemExit(f"worst_paths: no {kind}.rpt under {arguments.timing}")
        for report in reports:
            corner_dir = os.path.dirname(report)
            mode, corner = os.path.basename(os.path.dirname(corner_dir)), os.path.basename(corner_dir)
            for slack, start, end, depth in paths(report):
                found.append((slack, mode, corner, start, end, depth))
        # The same path in several modes is listed once, with its modes
        modes = {}
        for slack, mode, corner, start, end, depth in found:
            modes.setdefault((slack, corner, start, end, depth), []).append(mode)
        print(f"{kind}: modes corner slack_ps depth start end")
        seen = set()
        for (slack, corner, start, end, depth), names in sorted(modes.items()):
            if (start, end) in seen:
                continue
            seen.add((start, end))
            print(f"  {','.join(sorted(names))} {corner} {slack * 1000:+.1f} {depth} {start} {end}")
            if len(seen) == arguments.count:
                break

if __name__ == "__main__":
    sys.exit(main())
