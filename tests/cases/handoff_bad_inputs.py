import argparse
import os
import re

import klayout.db as db


def cut_lines(source, target, share):
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as handle:
        handle.writelines(lines[:int(len(lines) * share)])


# The SPEF ends after its first nets, at a net boundary.
def cut_spef(source, target, nets):
    seen = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if line.startswith("*D_NET"):
                seen += 1
                if seen > nets:
                    break
            out.write(line)


def drop_reference_pins(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    if count == 0:
        raise SystemExit(f"no -reference_pin in {source}")
    with open(target, "w") as handle:
        handle.write(text)


# One spare dropped from the list, and one listed a row higher than it is placed.
def bad_spare_lists(source, dropped, moved):
    with open(source) as handle:
        lines = handle.readlines()
    rows = [index for index, line in enumerate(lines) if line.startswith("spare_")]
    if len(rows) < 2:
        raise SystemExit(f"no spare rows in {source}")
    with open(dropped, "w") as handle:
        handle.writelines(lines[:rows[0]] + lines[rows[0] + 1:])
    fields = lines[rows[1]].rstrip("\n").split("\t")
    fields[5] = f"{float(fields[5]) + 0.27:.3f}"
    lines[rows[1]] = "\t".join(fields) + "\n"
    with open(moved, "w") as handle:
        handle.writelines(lines)


def write_gds(target, name, with_box):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(name)
    if with_box:
        cell.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 10, 10))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a level's hand-off views.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spares", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cut_lines(args.lef, os.path.join(args.out, "truncated.lef"), 0.5)
    cut_lines(args.lib, os.path.join(args.out, "truncated.lib"), 0.5)
    cut_spef(args.spef, os.path.join(args.out, "truncated.spef"), 2000)
    drop_reference_pins(args.sdc, os.path.join(args.out, "no_reference.sdc"))
    write_gds(os.path.join(args.out, "other_top.gds"), "other", True)
    write_gds(os.path.join(args.out, "empty_top.gds"), args.level, False)
    bad_spare_lists(args.spares, os.path.join(args.out, "dropped.spares.tsv"),
                    os.path.join(args.out, "moved.spares.tsv"))


if __name__ == "__main__":
    main()
