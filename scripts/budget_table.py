#!/usr/bin/env python3
"""Reads the flat timing summaries, checks them, and writes the partition's budget table."""

import argparse
import re
import sys
from pathlib import Path

FIELDS = {
    "run": 7,
    "annotation": 4,
    "reference": 3,
    "slack": 5,
    "group": 3,
    "port": 5,
    "skew": 16,
    "complete": 1,
}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


class Unreadable(Exception):
    pass


def read_summary(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    summary = {"path": path, "slack": {}, "groups": {}, "ports": {}, "reference": {}}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
        try:
            if kind == "run":
                summary["mode"], summary["corner"] = fields[1], fields[2]
                summary["inputs"] = fields[3:]
            elif kind == "annotation":
                summary["annotation"] = [int(value) for value in fields[1:]]
            elif kind == "reference":
                summary["reference"][fields[1]] = float(fields[2])
            elif kind == "slack":
                summary["slack"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
            elif kind == "group":
                summary["groups"][fields[1]] = fields[2].split()
            elif kind == "port":
                summary["ports"][(fields[1], fields[2])] = (slack(fields[3]), slack(fields[4]))
            elif kind == "skew":
                summary["skew"] = [float(value) for value in fields[1:12]] + [slack(v) for v in fields[12:]]
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r} ({error})")
    if not lines or lines[-1] != "complete":
        raise Unreadable(f"{path}: the summary is incomplete")
    for key in ("mode", "annotation", "skew"):
        if key not in summary:
            raise Unreadable(f"{path}: no {key} line")
    if set(summary["slack"]) != {"setup", "hold"} or not summary["ports"]:
        raise Unreadable(f"{path}: slack or port lines are missing")
    return summary


def slack(text):
    return None if text == "none" else float(text)


def read_arrivals(paths):
    """Maps (group, direction) to the latest and the earliest figure over the instances."""
    found = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6 or fields[2] not in ("input", "output"):
                raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
            try:
                latest, earliest = slack(fields[4]), slack(fields[5])
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: unparsed line: {line!r} ({error})")
            entry = found.setdefault((fields[1], fields[2], path.name), {"latest": [], "earliest": []})
            if latest is not None:
                entry["latest"].append((latest, fields[0]))
            if earliest is not None:
                entry["earliest"].append((earliest, fields[0]))
    return found


def read_budgets(path):
    """Maps each port pattern to its direction and its -max and -min delays."""
    variables = {}
    budgets = {}
    ports = r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]"
    variable = re.compile(rf"^set (\w+) {ports}\s*$")
    delay = re.compile(rf"^set_(input|output)_delay .*-(max|min) (\S+) (\$\w+|{ports})\s*$")
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        match = variable.match(line)
        if match:
            variables[match.group(1)] = (match.group(2) or match.group(3)).split()
            continue
        match = delay.match(line)
        if not match:
            continue
        direction, side, value, target, braced, single = match.groups()
        if target.startswith("$"):
            if target[1:] not in variables:
                raise Unreadable(f"{path}: {target} is used before it is set")
            ports = variables[target[1:]]
        else:
            ports = (braced or single).split()
        for port in ports:
            budgets.setdefault(port, {"direction": direction})[side] = float(value)
    return budgets


def group_budget(budgets, patterns, source):
    directions = set()
    values = {"max": set(), "min": set()}
    for pattern in patterns:
        if pattern not in budgets:
            raise Unreadable(f"{source}: no budget for {pattern}")
        directions.add(budgets[pattern]["direction"])
        for side in values:
            if side not in budgets[pattern]:
                raise Unreadable(f"{source}: no -{side} delay for {pattern}")
            values[side].add(budgets[pattern][side])
    direction = "/".join("in" if d == "input" else "out" for d in sorted(directions))
    return direction, {side: "/".join(f"{v:g}" for v in sorted(found)) for side, found in values.items()}


def signed(value):
    return "no path" if value is None else f"{value:+.1f}"


def check(summaries):
    failed = []
    for summary in summaries:
        name = f"{summary['mode']} {CORNER_NAMES[summary['corner']]}"
        for check_name in ("setup", "hold"):
            worst, total, count = summary["slack"][check_name]
            print(f"{name} {check_name}: WNS {worst:+.1f} ps, TNS {total:.1f} ps, {count} failing endpoints")
            if worst < 0:
                failed.append(f"{name} {check_name} WNS {worst:+.1f} ps")
        skew = summary["skew"]
        print(f"{name} bridge: aclk mean {skew[3]:.1f} ps, clk at the ring master mean {skew[7]:.1f} ps, "
              f"skew {skew[8]:+.1f} ps")
        untimed = [f"{instance} {group}" for (instance, group), pair in summary["ports"].items()
                   if summary["mode"] == "func" and None in pair]
        if untimed:
            failed.append(f"{name}: no timed path through {', '.join(untimed[:8])}")
    for line in failed:
        print(f"FAIL {line}")
    print("flat timing: " + ("FAIL" if failed else "PASS"))
    return not failed


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_table(summaries, budgets, shift_budgets, run, sdc, shift_sdc, before, revision, output):
    lines = [
        ".. Generated by scripts/budget_table.py (make budget-table) from the flat timing summaries",
        "   and arrivals, and the budgets before and after the revision. Do not edit: regenerate.",
        "",
        "Partition port budgets against flat timing",
        "==========================================",
        "",
        "The partition is closed against one constraint set, in which every port group has an",
        "input or output delay. The flat run links the top and all eight group instances from their",
        "final netlists, reads each level's extracted parasitics (each instance under its own path)",
        "and times the top's constraints with propagated clocks. Each entry below is the worst slack",
        "of any path through that instance's pins of the group.",
        "",
        "The budgets were revised once, from the flat run after the groups' clock was balanced",
        f"({revision['run']}), and the partition was closed again against them. The tables",
        f"below give the revision, then the flat run {run} against the revised budgets, then the",
        f"flat run {before['run']} against the budgets before the revision.",
        "",
    ]
    lines += revision_table(revision, before["budgets"], budgets)
    lines += slack_tables(summaries, budgets, shift_budgets, sdc, shift_sdc, run, "after the revision")
    lines += slack_tables(before["summaries"], before["budgets"], before["shift_budgets"], before["sdc"],
                          before["shift_sdc"], before["run"], "before the revision")
    output.write_text("\n".join(lines).rstrip() + "\n")


# Port groups of the revision: the flat run's group and pin direction, and the patterns whose
# budget it sets. scan_en is held by case analysis in both modes, so its figures come from the
# layout constraints without it.
REVISION_GROUPS = [
    ("bus_in", "input", ["bus_valid"]),
    ("bus_ready", "output", ["bus_ready"]),
    ("rst_n", "input", ["rst_n"]),
    ("ring_in", "input", ["ring_in_flit[*]"]),
    ("ring_out", "output", ["ring_out_flit[*]"]),
    ("egress", "output", ["eg_valid"]),
    ("eg_ready", "input", ["eg_ready"]),
    ("scan_en", "input", ["scan_en"]),
    ("scan", "input", ["scan_in[*]"]),
    ("scan", "output", ["scan_out[*]"]),
]


def revision_table(revision, before, after):
    lines = [
        "Revision",
        "--------",
        "",
        "Each figure is the latest arrival (an input) or requirement (an output) at the group's pins",
        "at SS, and the earliest at FF, over the eight instances, in ps against the instance's mean",
        "clock arrival, so in the terms of the ``-max`` and ``-min`` delays. The new ``-max`` is the",
        "latest figure plus 10 ps and the new ``-min`` the earliest less 10 ps, rounded outward to",
        "10 and 5 ps. The margin covers the change of the layout when the partition is closed again.",
        f"The figures come from {revision['run']}, and those of ``scan_en`` from {revision['scan_en_run']}",
        "with the layout constraints, since both modes hold it by case analysis.",
        "",
    ]
    rows = []
    for group, direction, patterns in REVISION_GROUPS:
        figures = {}
        for corner, key in (("slow", "latest"), ("fast", "earliest")):
            name = revision["files"][group == "scan_en"][corner]
            entry = revision["arrivals"].get((group, direction, name))
            if entry is None or not entry[key]:
                raise Unreadable(f"{name}: no {key} figure of {group} ({direction})")
            figures[key] = (max if key == "latest" else min)(entry[key])
        label = {"scan": "scan_in" if direction == "input" else "scan_out"}.get(group, group)
        old = [before[patterns[0]][side] for side in ("max", "min")]
        new = [after[patterns[0]][side] for side in ("max", "min")]
        rows.append([f"``{label}``", "in" if direction == "input" else "out",
                     f"{old[0]:g} / {old[1]:g}",
                     f"{figures['latest'][0]:+.1f} ({figures['latest'][1].replace('u_group_', 'g')})",
                     f"{figures['earliest'][0]:+.1f} ({figures['earliest'][1].replace('u_group_', 'g')})",
                     f"{new[0]:g} / {new[1]:g}"])
    return lines + list_table(["group", "dir", "before, max / min", "latest at SS", "earliest at FF",
                               "after, max / min"], rows)


def slack_tables(summaries, budgets, shift_budgets, sdc, shift_sdc, run, title):
    by_run = {(s["mode"], s["corner"]): s for s in summaries}
    for key in [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]:
        if key not in by_run:
            raise Unreadable(f"{run}: no summary of {key[0]} at {key[1]}")
    func = by_run[("func", "slow")]
    instances = sorted({instance for instance, _ in func["ports"]}, key=lambda name: int(name.rsplit("_", 1)[1]))
    heading = f"Flat run {run}, {title}"
    lines = [
        heading,
        "-" * len(heading),
        "",
        "Worst and total negative slack in ps over the whole design, and the clock skew at the bridge",
        "(mean rising arrival of ``aclk`` at the bridge's flops less that of ``clk`` at the ring",
        "master's flops).",
        "",
    ]
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            summary = by_run[(mode, corner)]
            setup, hold = summary["slack"]["setup"], summary["slack"]["hold"]
            skew = summary["skew"]
            rows.append([mode, CORNER_NAMES[corner], f"{setup[0]:+.1f}", f"{setup[1]:.1f}", f"{hold[0]:+.1f}",
                         f"{hold[1]:.1f}", f"{skew[8]:+.1f}", f"{signed(skew[11])} / {signed(skew[12])}",
                         f"{signed(skew[13])} / {signed(skew[14])}"])
    lines += list_table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "skew at the bridge",
                         "bridge to master, setup / hold", "master to bridge, setup / hold"], rows)
    lines += [
        "Budgets are the partition's input and output delays in ps, the ``-max`` delay for setup",
        "and the ``-min`` delay for hold, in the functional mode. The row ``scan, shift`` takes",
        "the scan ports' budget of the shift mode and its slack from the shift runs, at 10 ns.",
        "",
    ]
    for corner in ("slow", "fast"):
        for check_name, side, column in (("setup", "max", 0), ("hold", "min", 1)):
            subtitle = f"Run {run}, {CORNER_NAMES[corner]}, {check_name}"
            lines += [subtitle, "~" * len(subtitle), ""]
            rows = []
            table_rows = [("func", group, patterns, budgets, group) for group, patterns in func["groups"].items()]
            # scan_en is held high by case analysis in the shift mode and has no budget there.
            shift_scan = [pattern for pattern in func["groups"]["scan"] if pattern != "scan_en"]
            table_rows.append(("shift", "scan", shift_scan, shift_budgets, "scan, shift"))
            for mode, group, patterns, source, label in table_rows:
                direction, budget = group_budget(source, patterns, sdc if mode == "func" else shift_sdc)
                ports = by_run[(mode, corner)]["ports"]
                values = []
                for instance in instances:
                    if (instance, group) not in ports:
                        raise Unreadable(f"no {group} line for {instance} in {mode} at {corner}")
                    values.append(ports[(instance, group)][column])
                timed = [value for value in values if value is not None]
                worst = min(timed) if timed else None
                rows.append([label, direction, budget[side]] + [signed(value) for value in values] + [signed(worst)])
            header = ["group", "dir", "budget"] + [name.replace("u_group_", "g") for name in instances] + ["worst"]
            lines += list_table(header, rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--run", default="")
    parser.add_argument("--before", nargs=4, metavar="SUMMARY", help="the flat summaries before the revision")
    parser.add_argument("--before-run", default="")
    parser.add_argument("--before-sdc")
    parser.add_argument("--before-shift-sdc")
    parser.add_argument("--revision", nargs=2, metavar=("SS", "FF"), help="the arrivals the revision used")
    parser.add_argument("--revision-run", default="")
    parser.add_argument("--scan-enable", nargs=2, metavar=("SS", "FF"), help="the arrivals of scan_en")
    parser.add_argument("--scan-enable-run", default="")
    arguments = parser.parse_args()
    try:
        summaries = [read_summary(path) for path in arguments.summaries]
        budgets = read_budgets(arguments.sdc)
        shift_budgets = read_budgets(arguments.shift_sdc)
        for summary in summaries:
            for group, patterns in summary["groups"].items():
                group_budget(budgets, patterns, arguments.sdc)
        if arguments.rst:
            needed = {"run": arguments.run, "before": arguments.before, "before run": arguments.before_run,
                      "before sdc": arguments.before_sdc, "before shift sdc": arguments.before_shift_sdc,
                      "revision": arguments.revision, "revision run": arguments.revision_run,
                      "scan enable": arguments.scan_enable, "scan enable run": arguments.scan_enable_run}
            missing = [name for name, value in needed.items() if not value]
            if missing:
                raise Unreadable(f"the table needs: {', '.join(missing)}")
            before = {"run": arguments.before_run, "summaries": [read_summary(path) for path in arguments.before],
                      "sdc": arguments.before_sdc, "shift_sdc": arguments.before_shift_sdc,
                      "budgets": read_budgets(arguments.before_sdc),
                      "shift_budgets": read_budgets(arguments.before_shift_sdc)}
            files = [dict(zip(("slow", "fast"), (Path(p).name for p in paths)))
                     for paths in (arguments.revision, arguments.scan_enable)]
            revision = {"run": arguments.revision_run, "scan_en_run": arguments.scan_enable_run, "files": files,
                        "arrivals": read_arrivals(arguments.revision + arguments.scan_enable)}
            write_table(summaries, budgets, shift_budgets, arguments.run, arguments.sdc, arguments.shift_sdc,
                        before, revision, arguments.rst)
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    if arguments.check and not check(summaries):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
