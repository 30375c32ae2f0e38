#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.01
CHAIN_SPREAD = 0.02
CLOCK_PIN_SPREAD = 0.10
TOP_SIGNAL_LAYER = 7

EDGE_BY_PREFIX = (("flash_", "west"), ("code_", "north"), ("query_", "east"), ("result_", "east"),
                  ("apb_", "south"), ("tap_", "south"), ("scan_", "south"))
SOUTH_PORTS = ("test_mode", "clk", "pclk", "tck", "rst_n", "presetn", "trst_n")

# Pins on the west edge in R0; DEF names the orientations N, FN, S, FS
PINS_FACE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


class Report:
    def __init__(self, open_items=None):
        self.failures = 0
        self.open_items = open_items or {}
        self.listed_failures = 0
        self.listed_passes = []

    def result(self, name, passed, detail):
        print("%-12s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
        if name in self.open_items:
            if passed:
                self.listed_passes.append(name)
            else:
                self.listed_failures += 1
                print("%-12s OPEN  listed in the pending list: %s" % ("", self.open_items[name]))
        if not passed:
            self.failures += 1


def read_open_items(path, prefix):
    """Rows of the pending list whose key is the prefix and an item name."""
    items = {}
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith(prefix) and not fields[0].startswith("#"):
            items[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return items


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = [entry.strip() for entry in match.group(1).split(";")] if match else []
        sections[name] = [entry[1:].strip() for entry in sections[name] if entry.startswith("-")]
    return sections


def clean(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
        self.die = tuple(int(number) / self.units for number in numbers)
        rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        if not rows:
            raise SystemExit("%s: no rows" % path)
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            width = int(count_x) * int(step_x) if int(count_x) > 1 else sizes.get(site, (0, 0))[0] * self.units
            height = int(count_y) * int(step_y) if int(count_y) > 1 else sizes.get(site, (0, 0))[1] * self.units
            boxes.append((int(x), int(y), int(x) + width, int(y) + height))
        self.core = tuple(value / self.units for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                            max(b[2] for b in boxes), max(b[3] for b in boxes)))
        sections = def_sections(text)
        self.components = {}
        for entry in sections["COMPONENTS"]:
            words = entry.split()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            location = None
            if placed:
                location = (placed.group(1), int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4))
            self.components[clean(words[0])] = (words[1], location)
        self.pins = {}
        for entry in sections["PINS"]:
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                continue
            name = clean(entry.split()[0])
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units) if placed else None
            self.pins[name] = (layer.group(1) if layer else None, location)
        self.nets = {}
        self.routed_layers = {}
        for entry in sections["NETS"]:
            name = clean(entry.split()[0])
            self.nets[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            self.routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        self.special_layers = {}
        for entry in sections["SPECIALNETS"]:
            name = clean(entry.split()[0])
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    def box(self, name, sizes):
        master, location = self.components[name]
        width, height = sizes[master]
        if location[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (location[1], location[2], location[1] + width, location[2] + height)


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


def check_utilization(layout, sizes, settings, report):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for master, location in layout.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    target = float(settings["utilization"])
    value = used / core_area
    passed = abs(value - target) <= UTILIZATION_TOLERANCE and not unknown
    detail = "%.1f%% of %.0f um2 (target %.0f%% +- %.0f)" % (100 * value, core_area, 100 * target, 100 * UTILIZATION_TOLERANCE)
    if unknown:
        detail += ", no LEF for " + " ".join(sorted(unknown))
    report.result("utilization", passed, detail)


def check_aspect(layout, settings, report):
    width = layout.core[2] - layout.core[0]
    height = layout.core[3] - layout.core[1]
    target = float(settings["aspect_ratio"])
    value = width / height
    report.result("aspect", abs(value / target - 1) <= ASPECT_TOLERANCE,
                  "core %.2f x %.2f um, %.3f:1 (target %.2f:1 +- %.0f%%)" % (width, height, value, target, 100 * ASPECT_TOLERANCE))


def check_pair(boxes, orientations, channel, label, report):
    west, east = sorted(range(2), key=lambda index: boxes[index][0])
    problems = []
    if PINS_FACE.get(orientations[west]) != "east" or PINS_FACE.get(orientations[east]) != "west":
        problems.append("pins do not face the channel (%s, %s)" % (orientations[west], orientations[east]))
    if MIRROR.get(orientations[west]) != orientations[east]:
        problems.append("not mirror images (%s, %s)" % (orientations[west], orientations[east]))
    if abs(boxes[west][1] - boxes[east][1]) > 0.01:
        problems.append("bottoms differ by %.2f um" % abs(boxes[west][1] - boxes[east][1]))
    gap = boxes[east][0] - boxes[west][2]
    if gap < channel - 0.01:
        problems.append("channel %.2f um, under %.2f" % (gap, channel))
    report.result("macros", not problems, "%s pair at x %.2f: %s" % (label, boxes[west][0], "; ".join(problems) or "mirrored, pins face a %.2f um channel" % gap))


def check_macros(layout, sizes, settings, report):
    core = layout.core
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    macros = {}
    for name, (master, location) in layout.components.items():
        if master in sizes and "_ASAP7_75t_" not in master:
            macros.setdefault(master, []).append(name)
    expected = {settings["table_master"]: 8, settings["bloom_master"]: 2, settings["reorder_master"]: 4}
    for master, count in expected.items():
        found = len(macros.get(master, []))
        report.result("macros", found == count, "%d of %s (expected %d)" % (found, master, count))
    for master in set(macros) - set(expected):
        report.result("macros", False, "unexpected macro master %s" % master)

    boxes = {}
    for master, names in macros.items():
        for name in names:
            status = layout.components[name][1]
            if status is None or status[0] != "FIXED":
                report.result("macros", False, "%s is not FIXED" % name)
                continue
            boxes[name] = layout.box(name, sizes)
    orientation = {name: layout.components[name][1][3] for name in boxes}
    channel = float(settings["pair_channel"])

    def placed(master):
        return sorted((name for name in macros.get(master, []) if name in boxes), key=lambda name: (-boxes[name][1], boxes[name][0]))

    tables = placed(settings["table_master"])
    blooms = placed(settings["bloom_master"])
    reorders = placed(settings["reorder_master"])

    # Tables: one row a channel below the north edge, east of the Bloom pair
    north_gap = float(settings["north_channel"])
    bloom_east = max((boxes[name][2] for name in blooms), default=core[0])
    for name in tables:
        gap = core[3] - boxes[name][3]
        if not (north_gap - 0.01 <= gap <= 2 * north_gap) or boxes[name][0] < bloom_east:
            report.result("macros", False, "table %s at (%.2f, %.2f): north gap %.2f um (want %.2f to %.2f), east of the Bloom pair at %.2f" % (
                name, boxes[name][0], boxes[name][1], gap, north_gap, 2 * north_gap, bloom_east))
    tables_by_x = sorted(tables, key=lambda name: boxes[name][0])
    for index in range(0, len(tables_by_x) - 1, 2):
        pair = tables_by_x[index:index + 2]
        check_pair([boxes[name] for name in pair], [orientation[name] for name in pair], channel, "table", report)

    # Bloom pair: north-west
    for name in blooms:
        centre = ((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2)
        if centre[0] > middle_x or centre[1] < middle_y:
            report.result("macros", False, "Bloom %s centre (%.2f, %.2f) is not north-west of (%.2f, %.2f)" % (name, centre[0], centre[1], middle_x, middle_y))
    if len(blooms) == 2:
        check_pair([boxes[name] for name in blooms], [orientation[name] for name in blooms], channel, "Bloom", report)

    # Reorder: a 2 x 2 group in the west, set back from the edge
    setback = float(settings["west_setback"])
    if len(reorders) == 4:
        columns = sorted({round(boxes[name][0], 2) for name in reorders})
        rows = sorted({round(boxes[name][1], 2) for name in reorders})
        west = min(boxes[name][0] for name in reorders) - core[0]
        east = max(boxes[name][2] for name in reorders)
        problems = []
        if len(columns) != 2 or len(rows) != 2:
            problems.append("%d columns and %d rows" % (len(columns), len(rows)))
        if west < setback - 0.01:
            problems.append("set back %.2f um, under %.2f" % (west, setback))
        if east > middle_x:
            problems.append("reaches x %.2f, past the middle" % east)
        bad = sorted(name for name in reorders if orientation[name] not in PINS_FACE)
        if bad:
            problems.append("turned: " + " ".join(bad))
        report.result("macros", not problems, "reorder group: " + ("; ".join(problems) or "2 x 2, set back %.2f um" % west))

    # Inside the core
    for name, box in boxes.items():
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            report.result("macros", False, "%s leaves the core" % name)
    return boxes


def check_halos(layout, sizes, settings, boxes, report):
    halo = float(settings["macro_halo"])
    grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    names = sorted(boxes)
    close = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], grown[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                close.append("%s/%s" % (first, second))
    inside = []
    for name, (master, location) in layout.components.items():
        if name in boxes or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (location[1], location[2], location[1] + width, location[2] + height)
        for macro, zone in grown.items():
            if cell[0] < zone[2] - 1e-3 and zone[0] < cell[2] - 1e-3 and cell[1] < zone[3] - 1e-3 and zone[1] < cell[3] - 1e-3:
                inside.append(name)
                break
    report.result("halos", not close and not inside, "%.2f um around %d macros: %d macro pairs and %d cells inside%s" % (
        halo, len(boxes), len(close), len(inside), (" (" + " ".join((close + inside)[:5]) + ")") if close or inside else ""))


def expected_edge(port):
    for prefix, edge in EDGE_BY_PREFIX:
        if port.startswith(prefix):
            return edge
    return "south" if port in SOUTH_PORTS else None


def check_pins(layout, settings, report):
    x0, y0, x1, y1 = layout.die
    wrong = []
    layers = []
    for port, (layer, location) in sorted(layout.pins.items()):
        want = expected_edge(port)
        if location is None:
            wrong.append("%s unplaced" % port)
            continue
        x, y = location
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        if want is None:
            wrong.append("%s has no edge rule" % port)
        elif edge != want:
            wrong.append("%s on %s, not %s" % (port, edge, want))
        want_layer = settings["pin_layer_hor"] if want in ("west", "east") else settings["pin_layer_ver"]
        if layer != want_layer:
            layers.append("%s on %s, not %s" % (port, layer, want_layer))
    report.result("pins", not wrong, "%d ports by edge%s" % (len(layout.pins), (": " + "; ".join(wrong[:8]) + (" and %d more" % (len(wrong) - 8) if len(wrong) > 8 else "")) if wrong else ""))
    report.result("pins", not layers, "pin layers %s west and east, %s north and south%s" % (
        settings["pin_layer_hor"], settings["pin_layer_ver"], (": " + "; ".join(layers[:8])) if layers else ""))
    clock = layout.pins.get("clk", (None, None))[1]
    if clock is None:
        report.result("pins", False, "clk is not placed")
    else:
        offset = abs(clock[0] - (x0 + x1) / 2) / (x1 - x0)
        report.result("pins", offset <= CLOCK_PIN_SPREAD, "clk %.1f%% of the width from the south centre (at most %.0f%%)" % (100 * offset, 100 * CLOCK_PIN_SPREAD))


def check_layers(layout, flow_folder, report):
    signal = sorted(name for name, layers in layout.routed_layers.items() if any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in layers))
    report.result("layers", not signal, "%d signal nets above M%d%s" % (len(signal), TOP_SIGNAL_LAYER, (": " + " ".join(signal[:5])) if signal else ""))
    power = sorted(name for name, layers in layout.special_layers.items()
                   if name not in ("VDD", "VSS") and any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in layers))
    report.result("layers", not power, "M8 and M9 carry VDD and VSS only%s" % ((": also " + " ".join(power)) if power else ""))

    # The flow must tell the router the same
    found = []
    for path in sorted(glob.glob(os.path.join(flow_folder, "*.tcl"))):
        for line in open(path):
            match = re.search(r"set_routing_layers\b.*-signal\s+(\S+)", line)
            if match:
                found.append((os.path.basename(path), match.group(1)))
    settings_text = "".join(open(path).read() for path in glob.glob(os.path.join(flow_folder, "settings*")))
    variables = dict(re.findall(r"set\s+(\w+)\s+(\S+)", settings_text))

    def resolve(word):
        return re.sub(r"\$\{?(\w+)\}?", lambda match: variables.get(match.group(1), match.group(0)), word)

    tops = [(path, resolve(word).split("-")[-1]) for path, word in found]
    passed = bool(tops) and all(top == "M%d" % TOP_SIGNAL_LAYER for path, top in tops)
    report.result("layers", passed, "router signal layers: %s" % (", ".join("%s up to %s" % pair for pair in tops) if tops else "no set_routing_layers -signal in " + flow_folder))


def chain_next(layout, net, by_pin, scan_masters, lockup_master, seen):
    # The next scan input on this net, through buffers and inverters (repair
    # also takes clock inverters for data)
    frontier = [net]
    for depth in range(40):
        following = []
        for current in frontier:
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                if inst in seen:
                    continue
                master = layout.components.get(inst, ("", None))[0]
                if master.startswith(scan_masters) and pin == "SI":
                    return ("flop", inst)
                # Repair may give the latch another size or threshold voltage
                if re.sub(r"x\d.*", "", master) == re.sub(r"x\d.*", "", lockup_master) and pin == "D":
                    return ("latch", inst)
            for inst, pin in layout.nets.get(current, []):
                master = layout.components.get(inst, ("", None))[0]
                if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and inst not in seen:
                    seen.add(inst)
                    output = by_pin.get((inst, "Y"))
                    if output:
                        following.append(output)
        frontier = following
    return None


def check_chains(layout, settings, report):
    by_pin = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            by_pin[pin] = net
    scan_masters = ("SDF",)
    lockup_master = settings["lockup_master"]
    wanted = int(settings["scan_chains"])
    lengths = {}
    problems = []
    for index in range(wanted):
        port = "scan_in[%d]" % index
        net = by_pin.get(("PIN", port))
        seen = set()
        length = 0
        latches = 0
        while True:
            step = chain_next(layout, net, by_pin, scan_masters, lockup_master, seen) if net else None
            if step is None:
                problems.append("chain %d breaks after %d flops" % (index, length))
                break
            kind, name = step
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    problems.append("chain %d ends at %s" % (index, name))
                lengths[index] = length
                break
            seen.add(name)
            if kind == "flop":
                length += 1
                net = by_pin.get((name, "QN")) or by_pin.get((name, "Q"))
            else:
                latches += 1
                net = by_pin.get((name, "Q"))
    flops = sum(1 for master, location in layout.components.values() if master.startswith(scan_masters))
    counted = sum(lengths.values())
    if counted != flops:
        problems.append("%d of %d scan flops on chains" % (counted, flops))
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        spread = (longest - shortest) / longest if longest else 1.0
        if spread > CHAIN_SPREAD:
            problems.append("lengths %d to %d, %.1f%% apart" % (shortest, longest, 100 * spread))
        detail = "%d chains of %d to %d flops" % (len(lengths), shortest, longest)
    else:
        detail = "no chain traced"
    if len(lengths) != wanted:
        problems.append("%d of %d chains complete" % (len(lengths), wanted))
    report.result("chains", not problems, detail + ("; " + "; ".join(problems[:6]) if problems else "; within %.0f%%" % (100 * CHAIN_SPREAD)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/pnr/place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--flow", default="flow", help="folder of the flow's stage scripts")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: utilization is printed, not judged, since its target is the placed design's")
    parser.add_argument("--pending", help="pending list whose rows under --open-prefix name open items")
    parser.add_argument("--open-prefix", default="", help="key prefix of this layout's rows, e.g. floorplan-lp-")
    arguments = parser.parse_args()

    open_items = {}
    if arguments.pending:
        if not arguments.open_prefix:
            parser.error("--pending needs --open-prefix")
        open_items = read_open_items(arguments.pending, arguments.open_prefix)
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    layout = Layout(arguments.def_file, sizes)
    report = Report(open_items)
    print("%s against %s" % (arguments.def_file, arguments.settings))

    if arguments.routed:
        print("utilization  SKIP  routed layout; the target holds the placed design")
    else:
        check_utilization(layout, sizes, settings, report)
    check_aspect(layout, settings, report)
    boxes = check_macros(layout, sizes, settings, report)
    check_halos(layout, sizes, settings, boxes, report)
    check_pins(layout, settings, report)
    check_layers(layout, arguments.flow, report)
    check_chains(layout, settings, report)

    # A listed item that passes must leave the list
    for name in report.listed_passes:
        print("%-12s FAIL  passes but is listed in the pending list: remove its row" % name)
        report.failures += 1
    if report.failures and report.failures == report.listed_failures:
        print("FLOORPLAN OPEN (%d failed, each listed in %s)" % (report.failures, arguments.pending))
        return 0
    print("FLOORPLAN %s (%d failed)" % ("PASS" if not report.failures else "FAIL", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
