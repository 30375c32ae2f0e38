#!/usr/bin/env python3
"""Idle against full-load standard-cell power, and search against scan-shift power, from simulated activity."""
import argparse
import os
import re
import subprocess
import sys
import tomllib

import vcd_to_saif

IDLE_LIMIT_PCT = 12.0
PERIOD_MATCH_PCT = 1.0
GROUPS = ("Sequential", "Combinational", "Clock", "Macro")


def figures(log_path, wanted):
    found = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) ([-+\d.eE]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = [name for name in wanted if name not in found]
    if missing:
        raise SystemExit(f"power: {log_path} prints no {', '.join(missing)}")
    return found


def report_power(log_path):
    groups = {}
    annotated = unannotated = period_ps = None
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if len(words) == 4 and words[:2] == ["clk", "period"] and words[3] == "ps":
                period_ps = float(words[2])
            elif len(words) >= 5 and words[0] in GROUPS + ("Total",):
                groups[words[0]] = float(words[4]) * 1e3
            elif len(words) == 2 and words[0] == "saif":
                annotated = int(words[1])
            elif len(words) == 2 and words[0] == "unannotated":
                unannotated = int(words[1])
    if "Total" not in groups or annotated is None:
        raise SystemExit(f"power: no power report in {log_path}")
    if period_ps is None:
        raise SystemExit(f"power: no clk period in {log_path}")
    return groups, annotated, unannotated, period_ps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; without them, placement estimates from --def")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--top", default="ann_engine")
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--workload-vcd", required=True)
    parser.add_argument("--workload-scope", default="ann_engine_tb.dut")
    parser.add_argument("--shift-log", required=True)
    parser.add_argument("--shift-vcd", required=True)
    parser.add_argument("--shift-scope", default="scan_shift_tb.dut")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--limits", required=True, help="limits file holding power.macro_mw")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="layer RC script for placed designs")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.workload_log, args.workload_vcd, args.shift_log, args.shift_vcd,
                 args.func_sdc, args.shift_sdc, args.limits] + ([args.spef] if args.spef else [args.def_file]):
        if not os.path.exists(path):
            raise SystemExit(f"power: missing input {path}")
    os.makedirs(args.work, exist_ok=True)

    # activity windows from the runs' own figures
    workload = figures(args.workload_log, ["busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"])
    shift = figures(args.shift_log, ["shift_start_ns", "shift_end_ns"])
    saif = {name: os.path.join(args.work, f"{name}.saif") for name in ("busy", "idle", "shift")}
    toggles = vcd_to_saif.convert(args.workload_vcd, args.netlist, args.workload_scope, [
        ("busy", workload["busy_start_ns"], workload["busy_end_ns"], saif["busy"]),
        ("idle", workload["idle_start_ns"], workload["idle_end_ns"], saif["idle"])])
    toggles.update(vcd_to_saif.convert(args.shift_vcd, args.netlist, args.shift_scope, [
        ("shift", shift["shift_start_ns"], shift["shift_end_ns"], saif["shift"])]))
    clock_mhz = {name: 1e6 * nets["clk"] / 2.0 / duration_ps for name, (duration_ps, nets) in toggles.items()}
    run_period_ps = {name: 1e6 / mhz for name, mhz in clock_mhz.items()}

    # One report a window, side by side on one thread each
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl")
    runs = {}
    for name, sdc, scope in (("busy", args.func_sdc, args.workload_scope), ("idle", args.func_sdc, args.workload_scope),
                             ("shift", args.shift_sdc, args.shift_scope)):
        env = dict(os.environ, POWER_LIBS=" ".join(args.libs), POWER_LEFS=" ".join(args.lefs), POWER_RC=args.rc,
                   POWER_NETLIST=args.netlist, POWER_SPEF=args.spef, POWER_DEF=args.def_file, POWER_TOP=args.top, POWER_SDC=sdc,
                   POWER_SAIF=saif[name], POWER_SCOPE=scope.replace(".", "/"))
        log_path = os.path.join(args.work, f"{name}.power.log")
        with open(log_path, "w") as log:
            process = subprocess.Popen(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                                       env=env, stdout=log, stderr=subprocess.STDOUT)
        runs[name] = (process, log_path)
    reports = {}
    sdc_period_ps = {}
    for name, (process, log_path) in runs.items():
        if process.wait() != 0:
            raise SystemExit(f"power: the {name} report failed, see {log_path}")
        groups, annotated, unannotated, sdc_period_ps[name] = report_power(log_path)
        if unannotated is None or unannotated > 0.01 * (annotated + unannotated):
            raise SystemExit(f"power: {name} activity reaches {annotated} pins and misses {unannotated}")
        reports[name] = groups

    # Macros count at their stated figure for one access a cycle, scaled by the window's clock.
    with open(args.limits, "rb") as limits:
        macro_mw = tomllib.load(limits)["power"]["macro_mw"]
    with open(args.netlist) as netlist:
        text = netlist.read()
    macro_full = sum(figure * len(re.findall(rf"^\s*{name}\s", text, re.M)) for name, figure in macro_mw.items())
    macro_share = {"busy": 1.0, "idle": 0.0, "shift": clock_mhz["shift"] / clock_mhz["busy"]}

    wires = f"extracted ({args.spef})" if args.spef else f"estimated from the placement ({args.def_file})"
    print(f"netlist {args.netlist}, wires {wires}")
    print("corner TT (typical Liberty), the corner of the power and IR checks")
    print()
    print(f"{'window':<7}{'span ns':>9}{'clk MHz':>9}{'clk ps':>8}{'sdc ps':>8}{'seq mW':>9}{'comb mW':>9}"
          f"{'clock mW':>10}{'cells mW':>10}{'macros mW':>11}{'total mW':>10}")
    cells = {}
    totals = {}
    for name in ("busy", "idle", "shift"):
        groups = reports[name]
        cells[name] = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        macros = macro_full * macro_share[name]
        totals[name] = cells[name] + macros
        span = toggles[name][0] / 1000.0
        print(f"{name:<7}{span:>9.1f}{clock_mhz[name]:>9.1f}{run_period_ps[name]:>8.1f}{sdc_period_ps[name]:>8.1f}"
              f"{groups['Sequential']:>9.3f}{groups['Combinational']:>9.3f}"
              f"{groups['Clock']:>10.3f}{cells[name]:>10.3f}{macros:>11.3f}{totals[name]:>10.3f}")
    print()

    func_period_ps = sdc_period_ps["busy"]
    print(f"clk period {func_period_ps:.1f} ps in {args.func_sdc}, {run_period_ps['busy']:.1f} ps in the workload run")
    print(f"FIGURE clk_period_ps {func_period_ps:.1f}")
    idle_pct = 100.0 * cells["idle"] / cells["busy"]
    print(f"FIGURE idle_power_pct {idle_pct:.2f}")
    print(f"FIGURE search_power_mw {totals['busy']:.3f}")
    print(f"FIGURE shift_power_mw {totals['shift']:.3f}")
    greater = "search" if totals["busy"] >= totals["shift"] else "scan shift"
    print(f"power and IR workload: {greater} ({totals['busy']:.2f} mW search, {totals['shift']:.2f} mW shift)")

    # Activity from one clk period timed against another belongs to neither grade
    failed = False
    for name in ("busy", "idle", "shift"):
        offset_pct = 100.0 * abs(run_period_ps[name] / sdc_period_ps[name] - 1.0)
        if offset_pct > PERIOD_MATCH_PCT:
            print(f"POWER FAIL: the {name} run clocks clk at {run_period_ps[name]:.1f} ps and its constraints at "
                  f"{sdc_period_ps[name]:.1f} ps ({offset_pct:.1f}% apart, limit {PERIOD_MATCH_PCT:.0f}%)")
            failed = True
    if idle_pct > IDLE_LIMIT_PCT:
        print(f"POWER FAIL: idle is {idle_pct:.2f}% of full-load standard-cell power, limit {IDLE_LIMIT_PCT:.0f}%")
        failed = True
    if greater != "search":
        print("POWER FAIL: scan shift draws more than search, but the sign-off power run uses the search workload")
        failed = True
    if not failed:
        print(f"POWER PASS at clk {func_period_ps:.1f} ps: idle {idle_pct:.2f}% of full load "
              f"(limit {IDLE_LIMIT_PCT:.0f}%), search power is the greater")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
