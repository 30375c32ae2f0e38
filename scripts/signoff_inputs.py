#!/usr/bin/env python3
"""Hash of everything that a sign-off configuration has judged: the configuration
and the files it includes, the rows of the pending list that apply to it, the configuration's own rows of the
run record, the design description with its RTL, bench and
models, each mode's constraint folder, the netlist and layout, the macros'
views, the [frozen] start, extra benches, fault patches and simulation models.

The specification document that design.json names is left out: it describes
the design and no check takes a figure or a verdict from its text. A GDS is
hashed without the dates in its library and structure headers, which the
stream writer sets to the time of writing. --list prints each file with its
own hash, to see what moved."""
import argparse
import fnmatch
import glob
import hashlib
import json
import os
import struct
import sys
import tomllib

# GDS records whose data are dates: BGNLIB and BGNSTR
GDS_DATED = {0x01, 0x05}


def expand(path, variables):
    for name, value in variables.items():
        path = path.replace(f"${name}", value)
    return path


def configuration(path, seen):
    """The configuration's tables merged with its includes, and the files read."""
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    seen.append(path)
    includes = table.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        other = configuration(include, seen)
        for key, value in other.items():
            if isinstance(value, list) and isinstance(table.get(key), list):
                table[key] = table[key] + value
            else:
                table.setdefault(key, value)
    return table


def as_list(value):
    if value is None:
        return []
    if isinstance(value, str):
        return [value]
    if isinstance(value, dict):
        return [item for entry in value.values() for item in as_list(entry)]
    return [item for entry in value for item in as_list(entry)]


def folder_files(folder):
    return sorted(path for path in glob.glob(os.path.join(folder, "**", "*"), recursive=True)
                  if os.path.isfile(path))


def inputs(config_path):
    seen = []
    table = configuration(config_path, seen)
    variables = {name: str(value) for name, value in table.get("vars", {}).items()}
    files = list(seen)

    design_path = table.get("design", "design.json")
    files.append(design_path)
    with open(design_path) as stream:
        design = json.load(stream)
    files += design["files"] + [design["model"]] + design["bench"]["files"]
    files += [macro["model"] for macro in design.get("macros", []) if "model" in macro]
    for folder in design.get("inc", []) + design["bench"].get("inc", []):
        files += folder_files(folder)

    for mode in table.get("mode", []):
        for sdc in as_list(mode.get("sdc")):
            files += [path for path in folder_files(os.path.dirname(expand(sdc, variables)) or ".")
                      if path.endswith(".sdc")]
    files += as_list(table.get("files"))
    for macro in table.get("macro", []):
        files += as_list({key: macro.get(key) for key in ("model", "lib", "lef", "gds", "netlist")})
    frozen = table.get("frozen", {})
    files += as_list(frozen.get("start"))
    for bench in table.get("extra_bench", []):
        files += as_list(bench.get("files"))
        for folder in as_list(bench.get("inc")):
            files += folder_files(folder)
    files += [fault["patch"] for fault in table.get("fault", []) if "patch" in fault]
    files += as_list(table.get("sim", {}).get("models"))

    files.append("signoff/pending")
    found = []
    for pattern in files:
        matches = sorted(glob.glob(expand(pattern, variables)))
        if not matches:
            sys.exit(f"signoff_inputs: {config_path}: no file {pattern}")
        found += matches
    return sorted(set(found)), table.get("name", os.path.splitext(os.path.basename(config_path))[0])


def file_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if not path.endswith(".gds"):
        return hashlib.sha1(data).hexdigest()
    digest = hashlib.sha1()
    position = 0
    while position < len(data):
        length = struct.unpack_from(">H", data, position)[0]
        if length < 4 or position + length > len(data):
            sys.exit(f"signoff_inputs: {path}: broken GDS record at byte {position}")
        kind = data[position + 2]
        digest.update(data[position:position + 4] if kind in GDS_DATED else data[position:position + length])
        position += length
        if kind == 0x04:
            break
    return digest.hexdigest()


def record_rows(name):
    """The configuration's rows of the run record, which --release compares with"""
    try:
        with open("runs/signoff.csv") as stream:
            return "".join(line for line in stream if line.split(",", 1)[0] == name)
    except FileNotFoundError:
        return ""


def pending_rows(name):
    """The rows of the pending list that sign-off applies to this configuration:
    keys NAME:CHECK or NAME:CHECK:ITEM whose NAME fits the configuration's name.
    Rows of the project's own checks carry no colon and no check of sign-off's."""
    rows = []
    with open("signoff/pending") as stream:
        for line in stream:
            key = line.split(None, 1)[0] if line.strip() else ""
            if ":" in key and fnmatch.fnmatchcase(name, key.split(":", 1)[0]):
                rows.append(line)
    return "".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    whole = hashlib.sha1()
    paths, name = inputs(args.config)
    rows = record_rows(name)
    whole.update(f"runs/signoff.csv rows of {name} {hashlib.sha1(rows.encode()).hexdigest()}\n".encode())
    if args.list:
        print(f"{hashlib.sha1(rows.encode()).hexdigest()}  runs/signoff.csv, the rows of {name}")
    for path in paths:
        digest = hashlib.sha1(pending_rows(name).encode()).hexdigest() if path == "signoff/pending" \
            else file_digest(path)
        whole.update(f"{path} {digest}\n".encode())
        if args.list:
            print(f"{digest}  {path}")
    print(f"{whole.hexdigest()}  {args.config}")


if __name__ == "__main__":
    main()
