#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist."""
import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 35.0

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"vt share: {error}", file=sys.stderr)
        return 1

    # counts
    by_vt = collections.Counter()
    physical = 0
    other = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = KIT_CELL.search(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            by_vt[VT_NAMES[match.group(1)]] += 1

    total = sum(by_vt.values())
    if total == 0:
        print(f"vt share: no standard cells found in {args.netlist}", file=sys.stderr)
        return 1

    # report
    print(f"netlist {args.netlist}")
    print(f"{'Vt':<6}{'cells':>8}{'share':>9}")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt:<6}{by_vt[vt]:>8}{100.0 * by_vt[vt] / total:>8.2f}%")
    print(f"{'total':<6}{total:>8}")
    print(f"left out: {physical} tap, fill and decap cells, {sum(other.values())} other instances "
          f"({', '.join(f'{count} {name}' for name, count in sorted(other.items()))})")

    share = 100.0 * by_vt["SLVT"] / total
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"SLVT FAIL: {share:.2f}% of cells, limit {args.limit:.1f}%")
        return 1
    print(f"SLVT PASS: {share:.2f}% of cells, limit {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
