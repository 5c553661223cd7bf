#!/usr/bin/env python3
import argparse
import gzip
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

BLOCK_AREA = 100.0     # um2; instances larger than this are drawn as macros or blocks
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_placement(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {section.group(1)} components declared, {len(components)} placed")
    box = [int(value) / scale for value in die.groups()]
    return box, [(name, master, int(x) / scale, int(y) / scale, orient) for name, master, x, y, orient in components]


def note_generator(path, text):
    with open(path, "rb") as source:
        data = source.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise Unreadable(f"{path}: not a PNG")
    body = b"Comment\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as target:
        target.write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description="Draws a placed DEF as a small PNG: the die, its "
                                     "macros and blocks, and its standard cells, with their sizes "
                                     "from the LEF views. Exit 2 if anything can't be read.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--mark", help="name prefix of the instances drawn in red, each with a ring")
    parser.add_argument("--mark-list", help="table whose first column names the instances drawn in red "
                        "(lines starting with # and a first line 'name ...' are skipped)")
    parser.add_argument("output")
    options = parser.parse_args()

    listed = set()
    try:
        if options.mark_list:
            try:
                with open(options.mark_list) as source:
                    rows = [line.split("\t")[0].strip() for line in source if line.strip() and not line.startswith("#")]
            except OSError as error:
                raise Unreadable(f"{options.mark_list}: {error}")
            listed = {name for name in rows if name != "name"}
            if not listed:
                raise Unreadable(f"{options.mark_list}: names no instance")
        sizes = lef_sizes(options.lef)
        die, components = def_placement(options.layout)
    except Unreadable as error:
        print(f"layout_image: FAIL, cannot read {error}")
        return 2
    unknown = sorted({master for name, master, *_ in components if master not in sizes})
    if unknown:
        print(f"layout_image: FAIL, no LEF size for {' '.join(unknown[:5])}")
        return 2

    # DRAWING
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("layout")
    kinds = ("die", "blocks", "cells", "marked", "rings")
    layers = {name: picture.layer(number, 0) for number, name in enumerate(kinds, 1)}
    cell.shapes(layers["die"]).insert(db.DBox(*die))
    counts = {"blocks": 0, "cells": 0, "marked": 0}
    # A marked cell is a few pixels wide, so a ring of a fiftieth of the die's width shows where it is.
    ring = (die[2] - die[0]) / 50
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        if orient.lstrip("F") in ("E", "W"):
            width, height = height, width
        kind = "blocks" if width * height > BLOCK_AREA else "cells"
        if (options.mark and name.startswith(options.mark)) or name in listed:
            kind = "marked"
            cell.shapes(layers["rings"]).insert(db.DBox(x - ring, y - ring, x + width + ring, y + height + ring))
        cell.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1
    if options.mark and not counts["marked"]:
        print(f"layout_image: FAIL, no instance is named {options.mark}*")
        return 2
    if listed and counts["marked"] != len(listed):
        print(f"layout_image: FAIL, {len(listed) - counts['marked']} listed instances are not in the layout")
        return 2

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    for name, fill, frame in (("die", 0xffffff, 0x000000), ("blocks", 0xc8c8c8, 0x404040),
                              ("cells", 0x2050b0, 0x2050b0), ("marked", 0xe00000, 0xe00000),
                              ("rings", 0xffffff, 0xe00000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if name == "rings" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = max(100, round(options.width * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(options.output, options.width, height)
    try:
        source = ("(make images-eco) from a final DEF" if options.mark_list else
                  "(make images-spares) from a final DEF" if options.mark else "(make images) from a placed DEF")
        note_generator(options.output, f"generated by scripts/layout_image.py {source}")
    except (OSError, Unreadable) as error:
        print(f"layout_image: FAIL, {error}")
        return 2
    print(f"layout_image: wrote {options.output}, {options.width} x {height} px, "
          f"{counts['blocks']} macros or blocks and {counts['cells'] + counts['marked']} cells"
          + (f", {counts['marked']} of them marked" if options.mark or listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
