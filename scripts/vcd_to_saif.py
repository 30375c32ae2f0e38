#!/usr/bin/env python3
"""Toggle counts of a netlist's nets over time windows of a VCD, written as SAIF for each cell pin."""
import argparse
import re
import sys

LEVELS = {ord("0"): 0, ord("1"): 1}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


# Instance names must match the database's own spelling, which escapes only the brackets.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_header(vcd, scope):
    """Return the time unit in ps and, for each variable declared in scope, its code and bit names (MSB first)."""
    unit_ps = None
    stack = []
    declared = []
    for raw in vcd:
        words = raw.split()
        if not words:
            continue
        if words[0] == b"$timescale":
            text = b"".join(words[1:]).replace(b"$end", b"")
            if not text:
                text = b"".join(next(vcd).split()).replace(b"$end", b"")
            match = re.match(rb"(\d+)(s|ms|us|ns|ps|fs)", text)
            scale = {b"s": 1e12, b"ms": 1e9, b"us": 1e6, b"ns": 1e3, b"ps": 1.0, b"fs": 1e-3}
            unit_ps = int(match.group(1)) * scale[match.group(2)]
        elif words[0] == b"$scope":
            stack.append(words[2].decode())
        elif words[0] == b"$upscope":
            stack.pop()
        elif words[0] == b"$var" and stack == scope:
            width = int(words[2])
            ident = words[3]
            name = words[4].decode()
            if width == 1:
                declared.append((ident, [name]))
                continue
            high, low = width - 1, 0
            if words[5].startswith(b"["):
                bounds = words[5].strip(b"[]").split(b":")
                high, low = int(bounds[0]), int(bounds[-1])
            step = -1 if high >= low else 1
            declared.append((ident, [f"{name}[{index}]" for index in range(high, low + step, step)]))
        elif words[0] == b"$enddefinitions":
            break
    if unit_ps is None:
        raise SystemExit("vcd: no $timescale")
    return unit_ps, declared


def read_netlist(path):
    """Return each cell instance of a flat netlist with its pins and the nets on them."""
    with open(path) as netlist:
        text = netlist.read()
    instances = []
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = []
        for pin, net in PIN.findall(body):
            net = net.strip()
            # a bus pin takes a concatenation, MSB first
            if net.startswith("{"):
                parts = [part.strip() for part in net.strip("{}").split(",")]
                pins.extend((f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts))
            else:
                pins.append((pin, net))
        instances.append((name.lstrip("\\"), [(pin, net.lstrip("\\").strip()) for pin, net in pins
                                               if net and "'" not in net]))
    return instances


def convert(vcd_path, netlist_path, scope_path, requested):
    """Write one SAIF a window (name, start ns, end ns, SAIF path); return each window's duration and net toggles."""
    scope = scope_path.split(".")
    windows = sorted((float(start) * 1000.0, float(end) * 1000.0, name, saif)
                     for name, start, end, saif in requested)
    for start, end, name, _ in windows:
        if end <= start:
            raise SystemExit(f"vcd: window {name} is empty")

    with open(vcd_path, "rb", buffering=1 << 22) as vcd:
        unit_ps, declared = read_header(vcd, scope)
        if not declared:
            raise SystemExit(f"vcd: nothing declared in scope {scope_path}")

        # one slot a net bit; a code may stand for several nets
        names = []
        slots = {}
        for ident, bit_names in declared:
            slots.setdefault(ident, []).append((len(names), len(bit_names)))
            names.extend(bit_names)
        count = len(names)
        value = [2] * count
        since = [0] * count
        high_time = [0] * count
        x_time = [0] * count
        toggles = [0] * count

        def settle(slot, now):
            span = now - since[slot]
            level = value[slot]
            if level == 1:
                high_time[slot] += span
            elif level == 2:
                x_time[slot] += span
            since[slot] = now

        def change(slot, level, now):
            old = value[slot]
            if old == level:
                return
            settle(slot, now)
            if old != 2 and level != 2:
                toggles[slot] += 1
            value[slot] = level

        def snapshot(now):
            for slot in range(count):
                settle(slot, now)
            return list(high_time), list(x_time), list(toggles)

        marks = sorted([(start / unit_ps, name, "start") for start, _, name, _ in windows] +
                       [(end / unit_ps, name, "end") for _, end, name, _ in windows])
        pending = list(marks)
        taken = {}
        now = 0
        last_mark = pending[-1][0]

        for raw in vcd:
            head = raw[0] if raw else 0
            if head == 35:
                now = int(raw[1:])
                while pending and now >= pending[0][0]:
                    mark_time, name, edge = pending.pop(0)
                    taken[(name, edge)] = (mark_time, snapshot(int(mark_time)))
                if now > last_mark:
                    break
            elif head in LEVELS or head in (120, 88, 122, 90):
                targets = slots.get(raw[1:].rstrip())
                if targets is not None:
                    level = LEVELS.get(head, 2)
                    for first, _ in targets:
                        change(first, level, now)
            elif head == 98:
                text, ident = raw[1:].split()
                targets = slots.get(ident)
                if targets is not None:
                    for first, width in targets:
                        padded = text.rjust(width, b"0" if text[:1] == b"1" else text[:1])
                        for offset in range(width):
                            change(first + offset, LEVELS.get(padded[offset], 2), now)

        # marks past the end of the dump close with the last values
        for mark_time, name, edge in pending:
            if mark_time > now:
                raise SystemExit(f"vcd: window {name} runs past the end of the dump at {now * unit_ps / 1000:.1f} ns")
            taken[(name, edge)] = (mark_time, snapshot(int(mark_time)))

    # Timing reads activity per pin, so every cell pin gets the activity of its net.
    instances = read_netlist(netlist_path)
    slot_of = {net: slot for slot, net in enumerate(names)}
    unknown = sorted({net for _, pins in instances for _, net in pins if net not in slot_of})
    if unknown:
        raise SystemExit(f"vcd: {len(unknown)} nets of the netlist are not in the dump, e.g. {unknown[:5]}")

    results = {}
    for start, end, name, saif in windows:
        begin_time, (high_a, x_a, toggle_a) = taken[(name, "start")]
        end_time, (high_b, x_b, toggle_b) = taken[(name, "end")]
        duration = int(end_time - begin_time)
        activity = []
        for slot in range(count):
            t1 = high_b[slot] - high_a[slot]
            tx = x_b[slot] - x_a[slot]
            tc = toggle_b[slot] - toggle_a[slot]
            activity.append(f"(T0 {duration - t1 - tx}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG 0)")
        with open(saif, "w") as out:
            out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
            out.write(f"(TIMESCALE {int(unit_ps)} ps)\n(DURATION {duration})\n")
            for level in scope:
                out.write(f"(INSTANCE {escape(level)}\n")
            out.write("(NET\n")
            for slot, net in enumerate(names):
                out.write(f"({escape(net)} {activity[slot]})\n")
            out.write(")\n")
            for instance, pins in instances:
                if not pins:
                    continue
                out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
                for pin, net in pins:
                    out.write(f"({pin} {activity[slot_of[net]]})\n")
                out.write("))\n")
            out.write(")" * len(scope) + "\n)\n")
        print(f"{name}: {duration * unit_ps / 1000:.1f} ns, {len(names)} net bits, {len(instances)} instances -> {saif}")
        results[name] = (duration * unit_ps, {net: toggle_b[slot] - toggle_a[slot] for slot, net in enumerate(names)})
    return results


# Identifier codes skip the characters that a format string or an SV string would take as escapes
CODE_CHARS = [chr(c) for c in range(33, 127) if chr(c) not in '%\\"']


def code(index):
    text = ""
    while True:
        text += CODE_CHARS[index % len(CODE_CHARS)]
        index //= len(CODE_CHARS)
        if index == 0:
            return text


def write_recorder(netlist_path, scope_path, sv_path, vcd_path):
    """Write a module that logs every net of the netlist to a VCD, and that VCD's header."""
    nets = sorted({net for _, pins in read_netlist(netlist_path) for _, net in pins})
    scope = scope_path.split(".")
    with open(vcd_path, "w") as vcd:
        vcd.write("$timescale 1 ps $end\n")
        for level in scope:
            vcd.write(f"$scope module {level} $end\n")
        for index, net in enumerate(nets):
            vcd.write(f"$var wire 1 {code(index)} {net} $end\n")
        vcd.write("$upscope $end\n" * len(scope) + "$enddefinitions $end\n")

    def reference(net):
        match = re.match(r"^(.*?)(\[\d+\])?$", net)
        name, bit = match.group(1), match.group(2) or ""
        if not re.match(r"^[A-Za-z_][\w$]*$", name):
            name = "\\" + name + " "
        return f"{scope_path}.{name}{bit}"

    with open(sv_path, "w") as sv:
        sv.write("`timescale 1ps/1ps\nmodule activity_recorder;\n  integer fd = 0;\n  longint last = -1;\n\n")
        sv.write("  function automatic void stamp();\n    if ($time != last) begin\n"
                 "      $fwrite(fd, \"#%0d\\n\", $time);\n      last = $time;\n    end\n  endfunction\n\n")
        sv.write(f"  initial begin\n    fd = $fopen(\"{vcd_path}\", \"a\");\n    stamp();\n")
        for index, net in enumerate(nets):
            sv.write(f"    $fwrite(fd, \"%b{code(index)}\\n\", {reference(net)});\n")
        sv.write("  end\n\n")
        for index, net in enumerate(nets):
            sv.write(f"  always @({reference(net)}) if (fd != 0) begin stamp(); "
                     f"$fwrite(fd, \"%b{code(index)}\\n\", {reference(net)}); end\n")
        sv.write("\n  final $fclose(fd);\nendmodule\n")
    return len(nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="dot-separated, e.g. bench.dut")
    parser.add_argument("--window", nargs=4, action="append", metavar=("NAME", "START_NS", "END_NS", "SAIF"))
    parser.add_argument("--recorder", help="write this recorder module and the VCD's header instead")
    args = parser.parse_args()
    if args.recorder:
        nets = write_recorder(args.netlist, args.scope, args.recorder, args.vcd)
        print(f"{args.recorder}: {nets} nets of {args.scope} into {args.vcd}")
    elif args.window:
        convert(args.vcd, args.netlist, args.scope, args.window)
    else:
        parser.error("give --window or --recorder")
    return 0


if __name__ == "__main__":
    sys.exit(main())
