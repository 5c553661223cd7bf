#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_OR_TIE = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def read_liberty(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        if not cells:
            raise Unreadable(f"{path}: no cell")
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[cell.end():end])
            if not area:
                raise Unreadable(f"{path}: cell {cell.group(1)} has no area")
            areas.setdefault(cell.group(1), float(area.group(1)))
    return areas


def netlist_masters(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise Unreadable(f"{path}: expected one flat module")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def def_masters(path):
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(entries)}")
    return entries


def main():
    parser = argparse.ArgumentParser(
        description="Cell counts, area and threshold flavour shares of a netlist or a DEF. The SLVT "
        "share counts SLVT standard cells over all standard cells, taps, fill and decap left out. "
        "Exit 1 if the share is over the limit, 2 if the input can't be read whole.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="layout")
    parser.add_argument("--limit-slvt", type=float)
    parser.add_argument("--report")
    parser.add_argument("--block", action="append", default=[], help="a hardened block, counted apart")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    try:
        areas = read_liberty(options.liberty)
        masters = netlist_masters(options.netlist) if options.netlist else def_masters(options.layout)
    except (OSError, Unreadable) as error:
        print(f"cell_share: FAIL, cannot read: {error}")
        return 2
    if not masters:
        print("cell_share: FAIL, no instance found")
        return 2

    cells = macros = physical = buffers = blocks = 0
    area = 0.0
    flavours = {"L": 0, "R": 0, "SL": 0}
    unknown = set()
    for master in masters:
        if master.startswith("fakeram"):
            macros += 1
            continue
        if master in options.block:
            blocks += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        if master not in areas:
            unknown.add(master)
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            unknown.add(master)
            continue
        cells += 1
        area += areas[master]
        flavours[flavour.group(1)] += 1
        if BUFFER_OR_TIE.match(master):
            buffers += 1
    if unknown:
        print(f"cell_share: FAIL, masters of no known kind: {' '.join(sorted(unknown))}")
        return 2
    if cells == 0:
        print("cell_share: FAIL, no standard cell found")
        return 2

    share = {name: 100.0 * count / cells for name, count in flavours.items()}
    lines = [
        f"standard cells        {cells}",
        f"without buffers, ties {cells - buffers}",
        f"cell area um2         {area:.1f}",
        f"macros                {macros}",
        f"hardened blocks       {blocks}",
        f"taps, fill, decap     {physical}",
        f"LVT share percent     {share['L']:.1f}",
        f"RVT share percent     {share['R']:.1f}",
        f"SLVT share percent    {share['SL']:.1f}",
    ]
    verdict = 0
    if options.limit_slvt is not None:
        passed = share["SL"] <= options.limit_slvt
        lines.append(f"SLVT limit percent    {options.limit_slvt:.1f} {'PASS' if passed else 'FAIL'}")
        verdict = 0 if passed else 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as target:
            target.write(text)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
