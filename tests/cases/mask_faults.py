#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# Writes copies of a partition's GDS with one change each, and the mask diff against the
# original must end with each exit code and print each line below:
# expect same 0 no layer differs
# expect gate_added 1 FAIL layer 7/0 (Gate drawing) differs
# expect gate_doubled 1 FAIL layer 7/0 (Gate drawing) differs
# expect cell_moved 1 instances of service_group are only in the base and 1 only in the change
# expect cell_moved 1 FAIL layer 7/0 (Gate drawing) differs
# expect macro_moved 1 FAIL 1 instances of service_group are only in the base and 1 only in the change: base fakeram
# expect cell_edited 1 differs on 19/0 (M1)
# expect m2_added 0 PASS mask diff: 1 masks differ (M2)
# expect m7_added 1 FAIL layer 70/0 (M7 drawing) differs, above the cell's top layer M6
# expect same_expected 1 FAIL no mask differs, where a change was expected
# options same_expected --expect-change
# expect not_gds 2 CANNOT RUN mask diff
MICRON = 1000               # shift of the moved instance and size of the added shapes, nm


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("folder")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    def copy():
        layout = db.Layout()
        layout.read(options.good)
        return layout, layout.top_cell()

    def at(layout, nm):
        return int(round(nm / 1000 / layout.dbu))

    # a gate shape in the top
    layout, top = copy()
    box = top.bbox()
    middle = box.center()
    top.shapes(layout.layer(7, 0)).insert(db.Box(middle.x, middle.y, middle.x + at(layout, 20),
                                                 middle.y + at(layout, MICRON)))
    layout.write(os.path.join(options.folder, "gate_added.gds"))

    # a placed cell's gate shape copied into the top, right over itself
    layout, top = copy()
    gates = layout.layer(7, 0)
    doubled = None
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        shape = next(cell.shapes(gates).each(), None)
        if shape is not None:
            top.shapes(gates).insert(shape.polygon.transformed(instance.cplx_trans))
            doubled = cell.name
            break
    if doubled is None:
        print(f"mask faults: no placed cell with a gate shape in {options.good}")
        return 2
    layout.write(os.path.join(options.folder, "gate_doubled.gds"))

    # a placed cell one micron to the right
    layout, top = copy()
    moved = None
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.endswith("_ASAP7_75t_L") and not name.startswith(("TAP", "FILL", "DECAP")):
            moved = name
            instance.transform(db.Trans(at(layout, MICRON), 0))
            break
    if moved is None:
        print(f"mask faults: no logic cell placed in {options.good}")
        return 2
    layout.write(os.path.join(options.folder, "cell_moved.gds"))

    # an SRAM one micron up, whose cell holds no shapes
    layout, top = copy()
    macro = None
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("fakeram"):
            macro = layout.cell(instance.cell_index).name
            instance.transform(db.Trans(0, at(layout, MICRON)))
            break
    if macro is None:
        print(f"mask faults: no SRAM placed in {options.good}")
        return 2
    layout.write(os.path.join(options.folder, "macro_moved.gds"))

    # an M1 shape in that cell's own layout
    layout, top = copy()
    cell = layout.cell(moved)
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, at(layout, 18), at(layout, 200)))
    layout.write(os.path.join(options.folder, "cell_edited.gds"))

    # an M2 wire in the top
    layout, top = copy()
    top.shapes(layout.layer(20, 0)).insert(db.Box(middle.x, middle.y, middle.x + at(layout, MICRON),
                                                  middle.y + at(layout, 18)))
    layout.write(os.path.join(options.folder, "m2_added.gds"))

    # an M7 wire in the top, above the partition's routing
    layout, top = copy()
    top.shapes(layout.layer(70, 0)).insert(db.Box(middle.x, middle.y, middle.x + at(layout, MICRON),
                                                  middle.y + at(layout, 32)))
    layout.write(os.path.join(options.folder, "m7_added.gds"))

    with open(os.path.join(options.folder, "not_gds.gds"), "w") as target:
        target.write("not a stream file\n")
    print(f"mask faults: gate shape, a gate of {doubled} doubled, {moved} moved by {MICRON} nm, {macro} moved, {moved} with an M1 shape, M2 wire, M7 wire, "
          f"and a file that is no GDS in {options.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
