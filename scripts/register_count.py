#!/usr/bin/env python3
"""Registers of a synthesized netlist by unit, as a reStructuredText table."""
import argparse
import collections
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# Flops and latches of the kit. Clock gates hold a latch too but are not registers.
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)\w*_ASAP7_75t_(R|L|SL)$")

# Units in the order of the specification's unit table, then the logic around them.
# Registers outside any u_ instance belong to the top itself.
ROWS = (
    ("Query intake", ["u_intake"]),
    ("Fetch and reorder", ["u_fetch"]),
    ("Visited filter", ["u_filter"]),
    ("PQ scorer", ["u_scorer"]),
    ("Candidate list", ["u_candidate_list"]),
    ("Round control", ["u_search_ctrl"]),
    ("Re-rank", ["u_rerank"]),
    ("SRAM wrappers", ["u_table_*", "u_reorder_*", "u_bloom_*"]),
    ("Memory BIST", ["u_mbist"]),
    ("TAP", ["u_tap"]),
    ("APB bank", ["u_apb_regs"]),
    ("Event counters", ["u_perf_counters"]),
    ("Mirrors", ["u_config_tx", "u_config_rx", "u_status_tx", "u_status_rx"]),
    ("Synchronizers", ["u_*_sync"]),
    ("Clock control", ["u_clock_ctrl"]),
    ("Top level", ["ann_engine"]),
)
LARGEST = 2


def split_name(name):
    # \u_filter.pending_data[0][110]$_DFFE_PP_ is register pending_data of u_filter
    name = name.lstrip("\\").split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)
    return "ann_engine", name


def row_of(instance):
    for label, patterns in ROWS:
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"register count: {error}", file=sys.stderr)
        return 1

    # count by unit
    counts = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    unknown = set()
    for master, name in INSTANCE.findall(text):
        if not REGISTER.match(master):
            continue
        instance, register = split_name(name)
        label = row_of(instance)
        if label is None:
            unknown.add(instance)
            continue
        counts[label] += 1
        groups[label][register] += 1

    # An instance without a row would drop out of the total unseen
    if unknown:
        print(f"register count: no row for {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1
    total = sum(counts.values())
    if not total:
        print(f"register count: no flop or latch in {args.netlist}", file=sys.stderr)
        return 1

    # table
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 20 32 12 36")
    print()
    print("   * - Unit")
    print("     - Instances")
    print("     - Registers")
    print("     - Largest groups")
    for label, patterns in ROWS:
        if not counts[label]:
            continue
        largest = groups[label].most_common(LARGEST)
        print(f"   * - {label}")
        print(f"     - {', '.join(f'``{pattern}``' for pattern in patterns)}")
        print(f"     - {counts[label]:,}")
        print(f"     - {', '.join(f'``{register}`` {count:,}' for register, count in largest)}")
    print("   * - Total")
    print("     -")
    print(f"     - {total:,}")
    print("     -")
    return 0


if __name__ == "__main__":
    sys.exit(main())
