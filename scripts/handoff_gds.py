import argparse
import re
import sys

import klayout.db as db


def fail(path, message):
    print(f"FAIL read-back gds {path}: {message}")
    sys.exit(1)


def abstract_size(lef, name):
    with open(lef) as handle:
        text = handle.read()
    found = re.search(r"^MACRO\s+" + re.escape(name) + r"\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text,
                      re.MULTILINE | re.DOTALL)
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Read a level's GDS back and check its top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="name the top cell must have")
    parser.add_argument("--lef", help="abstract whose SIZE the top cell's box must equal")
    parser.add_argument("--block", action="append", default=[], metavar="NAME:COUNT",
                        help="a merged block that the top cell places COUNT times, with content of its own")
    args = parser.parse_args()
    name = args.gds.split("/")[-1]

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(name, f"cannot read: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(name, f"top cells {', '.join(tops) or 'none'}, expected {args.top} alone")
    top = layout.top_cell()
    below = [layout.cell(index) for index in top.called_cells()]
    shapes = shape_count(layout, top) + sum(shape_count(layout, cell) for cell in below)
    box = top.dbbox()
    if shapes == 0 or box.empty() or box.width() <= 0 or box.height() <= 0:
        fail(name, f"top cell {args.top} has no content")

    if args.lef:
        size = abstract_size(args.lef, args.top)
        if size is None:
            fail(name, f"no SIZE of {args.top} in {args.lef}")
        if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - size[0]) > 1e-6 \
                or abs(box.height() - size[1]) > 1e-6:
            fail(name, f"box {box} differs from the abstract's {size[0]} x {size[1]} um at the origin")

    merged = []
    for entry in args.block:
        block, count = entry.rsplit(":", 1)
        placed = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name == block)
        cell = layout.cell(block)
        if placed != int(count):
            fail(name, f"{placed} instances of {block}, expected {count}")
        if cell is None or shape_count(layout, cell) == 0:
            fail(name, f"block {block} is empty, not merged")
        merged.append(f"{block} x{placed} with {shape_count(layout, cell)} shapes")

    print(f"PASS read-back gds {name}: top cell {args.top} alone, {box.width():.3f} x {box.height():.3f} um"
          f"{' as the abstract' if args.lef else ''}, {len(below)} cells below it, {shapes} shapes"
          f"{', ' + ', '.join(merged) if merged else ''}")


if __name__ == "__main__":
    main()
