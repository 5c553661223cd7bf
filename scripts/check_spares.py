#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# kind: cell and count of each spare group
GROUP = {
    "inv": ("INVx2", 2),
    "buf2": ("BUFx2", 1),
    "buf4": ("BUFx4", 1),
    "nand2": ("NAND2x1", 2),
    "nor2": ("NOR2x1", 2),
    "aoi22": ("AOI22x1", 1),
    "oai22": ("OAI22x1", 1),
    "xor2": ("XOR2x1", 1),
    "ao22": ("AO22x1", 1),
    "flop": ("SDFHx1", 2),
    "tie": ("TIELOx1", 2),
}
FLAVOUR = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^spare_g(\d\d)_([a-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKBUF|CKINV|HB\d|ICG)")
UNIT_LEAST = 50                 # registers, below which a unit has no group of its own
UNIT_FLOOR = 2                  # groups of every other unit
TAKEN_COLUMNS = ["name", "kind", "group", "used_as", "output_net"]


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Size, pin directions and supply pins of every macro."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                                       "pins": pins}
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with master and location in microns, nets with their pins, and ports."""
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    scale = None
    components = {}
    nets = {}
    section = None
    statement = ""
    declared = {}
    with source:
        for line in source:
            stripped = line.strip()
            if section is None:
                units = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if units:
                    scale = float(units.group(1))
                start = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
                if start:
                    section = start.group(1)
                    declared[section] = int(start.group(2))
                    statement = ""
                    header = True
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);$", statement)
                statement = ""
                if not match:
                    raise Unreadable(f"{path}: component not understood: {line.strip()[:80]}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                components[unescape(name)] = {
                    "master": master,
                    "at": (int(place.group(2)), int(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None}
            else:
                # Only the pins before the first option count; routing follows them.
                if stripped.startswith("-"):
                    match = re.match(r"-\s+(\S+)(.*)", stripped)
                    current = unescape(match.group(1))
                    nets[current] = []
                    header = True
                    stripped = match.group(2)
                if header:
                    text = stripped.split("+", 1)
                    for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text[0]):
                        nets[current].append((unescape(pin.group(1)), unescape(pin.group(2))))
                    if len(text) > 1:
                        header = False
                if stripped.endswith(";"):
                    header = False
    if scale is None or "COMPONENTS" not in declared or "NETS" not in declared:
        raise Unreadable(f"{path}: no UNITS, COMPONENTS or NETS")
    if section is not None:
        raise Unreadable(f"{path}: {section} does not end")
    if len(components) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        raise Unreadable(f"{path}: {declared['COMPONENTS']} components and {declared['NETS']} nets declared, "
                         f"{len(components)} and {len(nets)} read")
    for component in components.values():
        if component["at"]:
            component["at"] = (component["at"][0] / scale, component["at"][1] / scale)
    return components, nets


def read_config(path):
    """Groups by registers plus coverage groups, and the units whose spare flops run on a clock
    other than the default."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    counts = []
    for name in ("spare_groups", "spare_cover_groups"):
        found = re.search(rf"^\s*set\s+{name}\s+(\d+)", text, re.M)
        if not found:
            raise Unreadable(f"{path}: no {name}")
        counts.append(int(found.group(1)))
    clocks = {}
    found = re.search(r"^\s*set\s+spare_unit_clocks\s+\{([^}]*)\}", text, re.M)
    if found:
        words = found.group(1).split()
        if len(words) % 2:
            raise Unreadable(f"{path}: spare_unit_clocks is not unit and clock pairs")
        clocks = dict(zip(words[0::2], words[1::2]))
    return counts[0], counts[1], clocks


def read_taken(path):
    """The spares that an ECO stage took: name, kind, group, use and output net."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path}: the first line is not a comment naming the generator")
    if len(lines) < 2 or lines[1].split("\t") != TAKEN_COLUMNS:
        raise Unreadable(f"{path}: the second line is not the columns {' '.join(TAKEN_COLUMNS)}")
    taken = {}
    for number, line in enumerate(lines[2:], 3):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(TAKEN_COLUMNS) or not fields[2].isdigit() or not all(fields):
            raise Unreadable(f"{path}:{number}: not understood: {line[:80]}")
        row = dict(zip(TAKEN_COLUMNS, fields))
        if row["name"] in taken:
            raise Unreadable(f"{path}:{number}: {row['name']} is listed twice")
        taken[row["name"]] = row
    return taken


def read_flags(path):
    """dont_touch of each spare and tie net, as scripts/spare_flags.tcl writes it."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if len(lines) < 2 or not lines[0].startswith("#") or lines[1].split("\t") != ["object", "name", "dont_touch"]:
        raise Unreadable(f"{path}: not a dont_touch list of scripts/spare_flags.tcl")
    flags = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("instance", "net") or fields[2] not in ("0", "1"):
            raise Unreadable(f"{path}:{number}: not understood: {line[:80]}")
        flags[(fields[0], fields[1])] = fields[2] == "1"
    return flags


def main():
    parser = argparse.ArgumentParser(
        description="Checks a layout's spare cell groups: the groups and their cells, inputs tied "
        "low but for the flops' clock, which must be on the tree of their unit's clock, no output "
        "loaded, and every register within reach of a spare flop. Exit 1 on a failure, 2 if it "
        "can't run.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True,
                        help="the level's flow config, which sets spare_groups, spare_cover_groups "
                        "and spare_unit_clocks")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, register to spare flop")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--taken", help="the spares that an ECO stage took (its eco_spares.tsv); every other "
                        "spare must be as placed, and the report gives what is left")
    parser.add_argument("--dont-touch", dest="flags", help="dont_touch of the spares and tie nets, "
                        "from scripts/spare_flags.tcl")
    options = parser.parse_args()

    try:
        by_registers, for_coverage, unit_clocks = read_config(options.config)
        groups_wanted = by_registers + for_coverage
        masters = read_lef(options.lef)
        components, nets = read_def(options.layout)
        listed = read_taken(options.taken) if options.taken else None
        flags = read_flags(options.flags) if options.flags else None
    except Unreadable as error:
        print(f"CANNOT RUN spare check: {error}")
        return 2
    unknown = sorted({part["master"] for name, part in components.items()
                      if (name.startswith("spare_") or REGISTER.match(part["master"])) and part["master"] not in masters})
    if unknown:
        print(f"CANNOT RUN spare check: no LEF for {' '.join(unknown[:5])}")
        return 2

    failures = []
    fail = failures.append

    # PINS TO NETS
    net_of = {}
    pins_of = {}
    for net, pins in nets.items():
        pins_of[net] = pins
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return masters.get(components[inst]["master"], {"pins": {}})["pins"].get(pin, "INOUT")

    def driver(net):
        for inst, pin in pins_of.get(net, []):
            if inst != "PIN" and inst in components and direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    clock_ports = {options.clock} | set(unit_clocks.values())

    def clock_of(net):
        """The port at the root of the tree that drives a net, or None."""
        for depth in range(64):
            for inst, pin in pins_of.get(net, []):
                if inst == "PIN" and pin in clock_ports:
                    return pin
            found = driver(net)
            if not found or not CLOCK_CELL.match(components[found[0]]["master"]):
                return None
            inst = found[0]
            source = "CLK" if components[inst]["master"].startswith("ICG") else "A"
            net = net_of.get((inst, source))
            if net is None:
                return None
        return None

    # GROUPS
    groups = {}
    for name, part in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} is not named spare_gNN_KIND_INDEX")
            continue
        group, kind, index = match.groups()
        groups.setdefault(int(group), {}).setdefault(kind, []).append(name)
        if kind in GROUP and part["master"] != GROUP[kind][0] + FLAVOUR:
            fail(f"{name} is {part['master']}, not {GROUP[kind][0] + FLAVOUR}")
        if part["at"] is None:
            fail(f"{name} is not placed")
    if len(groups) != groups_wanted:
        fail(f"{len(groups)} spare groups, {groups_wanted} configured")
    for group in range(groups_wanted):
        if group not in groups:
            fail(f"spare group {group:02d} is missing")
    for group, kinds in sorted(groups.items()):
        if group >= groups_wanted:
            fail(f"spare group {group:02d} is beyond the {groups_wanted} configured")
        for kind in sorted(set(kinds) | set(GROUP)):
            have = len(kinds.get(kind, []))
            want = GROUP[kind][1] if kind in GROUP else 0
            if have != want:
                fail(f"spare group {group:02d} has {have} of kind {kind}, not {want}")

    def centre(name):
        part = components[name]
        width, height = masters[part["master"]]["size"]
        if part["orient"] and part["orient"].lstrip("F") in ("E", "W"):
            width, height = height, width
        return part["at"][0] + width / 2, part["at"][1] + height / 2

    registers = [(name, centre(name)) for name, part in components.items()
                 if not name.startswith("spare_") and REGISTER.match(part["master"]) and part["at"]]

    # SHARES AND CLOCKS
    # The groups by registers are numbered unit by unit in the order of the units' names, and
    # the coverage groups follow. A unit of fewer than UNIT_LEAST registers has none, every
    # other has UNIT_FLOOR at least, and each further group goes to the unit with the most
    # registers for each group it has. A group's flops run on its unit's clock from
    # spare_unit_clocks, or on the default clock, as do the coverage groups'.
    sizes = {}
    for name, point in registers:
        unit = re.match(r"[^./]+", name).group(0)
        sizes[unit] = sizes.get(unit, 0) + 1
    shares = {unit: UNIT_FLOOR if size >= UNIT_LEAST else 0 for unit, size in sorted(sizes.items())}
    if sum(shares.values()) > by_registers:
        fail(f"{sum(shares.values())} groups are the units' floor, {by_registers} configured by registers")
    takers = [unit for unit in sorted(shares) if shares[unit]]
    if by_registers and not takers:
        fail(f"no unit has {UNIT_LEAST} registers to take the {by_registers} groups configured by registers")
    while takers and sum(shares.values()) < by_registers:
        unit = max(takers, key=lambda unit: sizes[unit] / shares[unit])
        shares[unit] += 1
    group_clock = {}
    for unit, count in shares.items():
        for index in range(count):
            group_clock[len(group_clock)] = (unit, unit_clocks.get(unit, options.clock))
    for index in range(for_coverage):
        group_clock[len(group_clock)] = ("the coverage groups", options.clock)
    print("groups: " + ", ".join(f"{unit} {count}" for unit, count in shares.items() if count)
          + f", coverage {for_coverage}")

    def loads_of(name, pin, net):
        # A tie cell may drive spare inputs alone.
        tie = TIE.match(components[name]["master"])
        return [f"{inst}/{other}" if inst != "PIN" else f"port {other}"
                for inst, other in pins_of[net]
                if (inst, other) != (name, pin) and not (tie and inst.startswith("spare_"))]

    # TAKEN SPARES
    # With a list of taken spares, a spare counts as taken when an input other than a flop's
    # clock leaves its group's tie nets or its output has a load. It must then be listed, and
    # the rules of an untouched spare no longer hold for it.
    spares = sorted(name for name in components if name.startswith("spare_"))
    taken = {}
    if listed is not None:
        for name in spares:
            found = SPARE_NAME.match(name)
            tie_net = re.compile(rf"^spare_g{found.group(1) if found else 'NN'}_low_\d+$")
            reasons = []
            for pin, way in sorted(masters[components[name]["master"]]["pins"].items()):
                net = net_of.get((name, pin))
                if net is None:
                    continue
                if way == "INPUT" and pin != "CLK" and not tie_net.match(net):
                    reasons.append(f"{pin} on {net}")
                elif way == "OUTPUT":
                    loads = loads_of(name, pin, net)
                    if loads:
                        reasons.append(f"{pin} drives {len(loads)} loads on {net}")
            if reasons:
                taken[name] = reasons

        for name, reasons in sorted(taken.items()):
            if name not in listed:
                fail(f"{name} is taken in the layout ({', '.join(reasons[:3])}) and not in the taken list")
        for name, row in sorted(listed.items()):
            found = SPARE_NAME.match(name)
            if name not in components or not found:
                fail(f"{name} is in the taken list and not a spare of the layout")
                continue
            if name not in taken:
                fail(f"{name} is in the taken list, but its inputs are on its group's tie nets and no output is loaded")
                continue
            if row["kind"] != found.group(2) or int(row["group"]) != int(found.group(1)):
                fail(f"{name} is listed as kind {row['kind']} of group {row['group']}")
            outputs = [net_of.get((name, pin)) for pin, way in masters[components[name]["master"]]["pins"].items()
                       if way == "OUTPUT"]
            if row["output_net"] not in outputs:
                fail(f"{name} is listed with output net {row['output_net']}, its output is on "
                     f"{' '.join(net or 'no net' for net in outputs)}")
            for pin, way in sorted(masters[components[name]["master"]]["pins"].items()):
                net = net_of.get((name, pin))
                if way == "INPUT" and net is None:
                    fail(f"{name}/{pin} of a taken spare is on no net")
                elif way == "INPUT" and pin == "CLK" and clock_of(net) is None:
                    fail(f"{name}/CLK of a taken spare is on {net}, which no clock port drives")

    # CONNECTIONS
    for name in spares:
        if name in taken:
            continue
        master = masters[components[name]["master"]]
        for pin, way in sorted(master["pins"].items()):
            net = net_of.get((name, pin))
            if way == "INPUT" and pin == "CLK":
                group = SPARE_NAME.match(name)
                unit, wanted = group_clock.get(int(group.group(1)) if group else -1, ("no unit", options.clock))
                clock = clock_of(net) if net else None
                if clock != wanted:
                    fail(f"{name}/CLK is on {clock or 'no clock'} (net {net or 'none'}), not {wanted}, "
                         f"the clock of {unit}")
            elif way == "INPUT":
                found = driver(net) if net else None
                if found is None or not TIE.match(components[found[0]]["master"]):
                    source = "nothing" if found is None else f"{found[0]}/{found[1]}"
                    fail(f"{name}/{pin} is not tied: net {net or 'none'} is driven by {source}")
            elif way == "OUTPUT" and net is not None:
                loads = loads_of(name, pin, net)
                if loads:
                    fail(f"{name}/{pin} drives {len(loads)} loads on {net}: {', '.join(loads[:3])}")

    # REACH
    # After an ECO only the untaken flops count, and the reach that is left is reported, since
    # the level's figure holds for the placement and a fix may well use it up.
    flops = [centre(name) for name in spares
             if REGISTER.match(components[name]["master"]) and components[name]["at"] and name not in taken]
    if not flops or not registers:
        fail(f"reach: {len(registers)} registers and {len(flops)} placed spare flops")
    else:
        reach = sorted((min(abs(x - fx) + abs(y - fy) for fx, fy in flops), name) for name, (x, y) in registers)
        farthest, name = reach[-1]
        percentile = reach[min(len(reach) - 1, int(0.99 * len(reach)))][0]
        print(f"reach: {len(registers)} registers to {len(flops)} {'untaken ' if listed is not None else ''}spare "
              f"flops, 99th percentile {percentile:.1f} um, farthest {farthest:.1f} um ({name}), Manhattan")
        beyond = [entry for entry in reach if entry[0] > options.reach]
        if beyond and listed is not None:
            print(f"reach left: {len(beyond)} registers lie farther than {options.reach:g} um from an untaken spare flop")
        elif beyond:
            fail(f"reach: {len(beyond)} registers lie farther than {options.reach:g} um from a spare flop, "
                 f"farthest {name} at {farthest:.1f} um")

    # WHAT IS LEFT
    if listed is not None:
        free = {}
        for name in spares:
            found = SPARE_NAME.match(name)
            if found and name not in taken:
                free.setdefault(found.group(2), []).append(name)
        print(f"taken: {len(taken)} spares of {len(spares)} in "
              f"{len({name[:9] for name in taken})} of {len(groups)} groups")
        print("free of each kind: " + ", ".join(f"{kind} {len(free.get(kind, []))} of {count * len(groups)}"
                                               for kind, (cell, count) in GROUP.items()))
        for group, kinds in sorted(groups.items()):
            used = sorted(name for names in kinds.values() for name in names if name in taken)
            if used:
                left = ", ".join(f"{kind} {sum(1 for name in names if name not in taken)}"
                                 for kind, names in sorted(kinds.items()))
                print(f"group {group:02d}: took {' '.join(used)}; free {left}")
        for kind in GROUP:
            if kind in ("flop", "tie"):
                continue
            spots = [centre(name) for name in free.get(kind, []) if components[name]["at"]]
            if not spots or not registers:
                print(f"reach left, {kind}: no untaken {kind} spare")
                continue
            distance, name = max((min(abs(x - sx) + abs(y - sy) for sx, sy in spots), name)
                                 for name, (x, y) in registers)
            print(f"reach left, {kind}: farthest register {name} at {distance:.1f} um from an untaken {kind}")

    # DONT_TOUCH
    # Every untaken spare and the tie nets on its pins must keep the mark. A taken spare must
    # have lost it, or repair would leave the fix's gates alone.
    if flags is not None:
        missing = [name for name in spares if ("instance", name) not in flags]
        if missing:
            print(f"CANNOT RUN spare check: {options.flags} has no dont_touch for {len(missing)} spares "
                  f"of the layout, first {missing[0]}")
            return 2
        seen = set()
        for name in spares:
            if name in taken:
                if flags[("instance", name)]:
                    fail(f"{name} is taken and still dont_touch")
                continue
            if not flags[("instance", name)]:
                fail(f"{name} is untaken and not dont_touch")
            found = SPARE_NAME.match(name)
            for pin in masters[components[name]["master"]]["pins"]:
                net = net_of.get((name, pin))
                if not net or net in seen or not found or not re.match(rf"spare_g{found.group(1)}_low_\d+$", net):
                    continue
                seen.add(net)
                if not flags.get(("net", net), False):
                    fail(f"tie net {net} of {name} is not dont_touch" if ("net", net) in flags
                         else f"tie net {net} of {name} has no dont_touch in {options.flags}")

    on_clocks = ", ".join(f"{sum(1 for unit, clock in group_clock.values() if clock == name)} groups on {name}"
                          for name in sorted(clock_ports))
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"spare check: {len(failures)} failures in {options.layout}")
        return 1
    marked = ", untaken spares and their tie nets dont_touch" if flags is not None else ""
    if listed is not None:
        print(f"PASS spare check: {len(taken)} spares taken as listed, the other {len(spares) - len(taken)} with "
              f"inputs tied, flop clocks on their units' clocks ({on_clocks}), no output loaded{marked}")
        return 0
    print(f"PASS spare check: {len(groups)} groups of {sum(count for cell, count in GROUP.values())} cells, "
          f"inputs tied, flop clocks on their units' clocks ({on_clocks}), no output loaded, every register within "
          f"{options.reach:g} um of a spare flop{marked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
