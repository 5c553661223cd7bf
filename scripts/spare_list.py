#!/usr/bin/env python3
import argparse
import re
import sys

PREFIX = "spare_"
NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
HEADER = ["name", "group", "kind", "cell", "x_um", "y_um", "orientation", "clock_net", "state", "output_net"]
OUTPUTS = ("Y", "QN")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not (units and design and components and nets):
        raise Unreadable(f"{path}: no UNITS, DESIGN, COMPONENTS or NETS section")
    scale = float(units.group(1))

    spares = {}
    for entry in components.group(2).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-" or not fields[1].startswith(PREFIX):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise Unreadable(f"{path}: spare {fields[1]} is not placed")
        spares[fields[1]] = {
            "cell": fields[2],
            "x_um": int(place.group(2)) / scale,
            "y_um": int(place.group(3)) / scale,
            "orientation": place.group(4),
            "clock_net": "",
            "output_net": "",
        }

    # clock pin of each spare flop, and the net of a taken spare's output
    for entry in nets.group(2).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if pin == "CLK" and instance in spares:
                spares[instance]["clock_net"] = unescape(head.group(1))
            if pin in OUTPUTS and instance in spares:
                spares[instance]["output_net"] = unescape(head.group(1))
    return design.group(1), spares


def rows_of(spares):
    rows = []
    for name in sorted(spares):
        match = NAME.match(name)
        if not match:
            raise Unreadable(f"spare {name} does not follow spare_gNN_KIND_I")
        spare = spares[name]
        rows.append([name, match.group(1), match.group(2), spare["cell"], f"{spare['x_um']:.3f}",
                     f"{spare['y_um']:.3f}", spare["orientation"], spare["clock_net"] or "-",
                     "taken" if spare["output_net"] else "free", spare["output_net"] or "-"])
    return rows


def write(arguments):
    design, spares = read_def(arguments.def_file)
    if not spares:
        raise Unreadable(f"{arguments.def_file}: no instance named {PREFIX}*")
    rows = rows_of(spares)
    with open(arguments.out, "w") as target:
        target.write(f"# spare cells of {design}, from {arguments.def_file}\n")
        target.write("\t".join(HEADER) + "\n")
        for row in rows:
            target.write("\t".join(row) + "\n")
    groups = len({row[1] for row in rows})
    taken = sum(row[8] == "taken" for row in rows)
    print(f"wrote {arguments.out}: {len(rows)} spare cells in {groups} groups of {design}, {taken} taken")


def read_back(arguments):
    design, spares = read_def(arguments.def_file)
    expected = rows_of(spares)
    try:
        with open(arguments.check) as source:
            lines = [line.rstrip("\n") for line in source if not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{arguments.check}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        print(f"FAIL read-back spares {arguments.check}: no header line")
        return 1
    listed = [line.split("\t") for line in lines[1:] if line]
    failures = []
    for number, row in enumerate(listed, start=2):
        if len(row) != len(HEADER):
            failures.append(f"line {number}: {len(row)} fields, expected {len(HEADER)}")
    by_name = {row[0]: row for row in listed if len(row) == len(HEADER)}
    for row in expected:
        if row[0] not in by_name:
            failures.append(f"{row[0]} is in the layout and not in the list")
        elif by_name[row[0]] != row:
            failures.append(f"{row[0]}: listed {' '.join(by_name[row[0]][1:])}, layout {' '.join(row[1:])}")
    for name in sorted(set(by_name) - {row[0] for row in expected}):
        failures.append(f"{name} is listed and not in the layout")
    for failure in failures:
        print(f"FAIL read-back spares {arguments.check}: {failure}")
    if failures:
        return 1
    print(f"PASS read-back spares {arguments.check}: {len(listed)} spare cells of {design} "
          f"match {arguments.def_file}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the list here")
    action.add_argument("--check", help="read this list back against the DEF")
    arguments = parser.parse_args()
    try:
        if arguments.out:
            write(arguments)
            return 0
        return read_back(arguments)
    except Unreadable as error:
        print(f"CANNOT RUN spare list: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
