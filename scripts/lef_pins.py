#!/usr/bin/env python3
"""Compare the pins of a block abstract with those of a reference abstract."""

import argparse
import sys

# Statements of a pin that carry no position or name, and are not compared
PIN_PROPERTIES = ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                  "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL")


class LefError(Exception):
    pass


def statements(path):
    """Each statement as (line number, words), the closing ';' dropped."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text.rstrip(";").split()


def read_abstract(path):
    """The one macro of an abstract: its name, database units, size and pins in file order."""
    units = None
    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    in_port = False
    in_obstructions = False
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path} line {number}"
        if macro is None:
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(words[2])
            elif keyword == "MACRO":
                if units is None:
                    raise LefError(f"{where}: no DATABASE MICRONS ahead of the macro")
                macro = words[1]
            continue
        if in_obstructions:
            in_obstructions = keyword != "END"
            continue
        if pin is None:
            if keyword == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "END" and words[1:] == [macro]:
                return macro, units, size, pins
            continue
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                pin["shapes"].append((layer,) + tuple(round(float(value) * units) for value in words[1:]))
            elif keyword == "END" and len(words) == 1:
                in_port = False
                layer = None
            else:
                raise LefError(f"{where}: '{' '.join(words)}' in a port of pin {pin['name']} is not read")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END" and words[1:] == [pin["name"]]:
            pins.append(pin)
            pin = None
        elif keyword not in PIN_PROPERTIES:
            raise LefError(f"{where}: '{' '.join(words)}' in pin {pin['name']} is not read")
    raise LefError(f"{path}: no complete MACRO")


def micron(value, units):
    return f"{value / units:g}"


def shape_text(shape, units):
    layer, *corners = shape
    return f"{layer} ({' '.join(micron(value, units) for value in corners)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract whose pins must be matched")
    parser.add_argument("lef", help="abstract to check")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.lef)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"lef_pins: {error}")
        print("LEF PINS FAIL")
        return 1

    faults = []
    (ref_macro, ref_units, ref_size, ref_pins), (macro, units, size, pins) = reference, candidate
    if macro != ref_macro:
        faults.append(f"macro {macro}, reference {ref_macro}")
    if units != ref_units:
        faults.append(f"{units} database units a micron, reference {ref_units}")
    if size != ref_size:
        faults.append(f"size {size}, reference {ref_size} (database units)")

    # Names and their order
    names = [pin["name"] for pin in pins]
    ref_names = [pin["name"] for pin in ref_pins]
    for name in sorted(set(ref_names) - set(names)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(names) - set(ref_names)):
        faults.append(f"pin {name} is not in the reference")
    if len(set(names)) != len(names):
        faults.append("a pin name appears twice")
    if set(names) == set(ref_names) and names != ref_names:
        index = next(index for index, (name, ref_name) in enumerate(zip(names, ref_names)) if name != ref_name)
        faults.append(f"pin order differs from position {index + 1}: {names[index]}, reference {ref_names[index]}")

    # Each pin's direction, use and shapes, the shapes in any order
    ref_by_name = {pin["name"]: pin for pin in ref_pins}
    shapes = 0
    for pin in pins:
        ref_pin = ref_by_name.get(pin["name"])
        if ref_pin is None:
            continue
        for field in ("direction", "use"):
            if pin[field] != ref_pin[field]:
                faults.append(f"pin {pin['name']}: {field} {pin[field]}, reference {ref_pin[field]}")
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} has no shape")
        shapes += len(pin["shapes"])
        ours, theirs = sorted(pin["shapes"]), sorted(ref_pin["shapes"])
        if ours != theirs:
            extra = [shape_text(shape, units) for shape in ours if shape not in theirs]
            missing = [shape_text(shape, units) for shape in theirs if shape not in ours]
            faults.append(f"pin {pin['name']}: {len(ours)} shapes, reference {len(theirs)};"
                          f" here only {', '.join(extra[:3]) or 'none'};"
                          f" reference only {', '.join(missing[:3]) or 'none'}")

    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in pins)
    print(f"lef_pins: {args.lef}: {len(pins)} pins ({len(pins) - supplies} signal, {supplies} supply),"
          f" {shapes} shapes, size {micron(size[0], units)} x {micron(size[1], units)} um")
    print(f"lef_pins: reference {args.reference}: {len(ref_pins)} pins")
    if faults:
        for fault in faults[:40]:
            print(f"lef_pins: FAULT {fault}")
        if len(faults) > 40:
            print(f"lef_pins: and {len(faults) - 40} more faults")
        print("LEF PINS FAIL")
        return 1
    print("lef_pins: names, order, directions, uses, layers and shapes equal the reference")
    print("LEF PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
