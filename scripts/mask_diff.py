#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

WIRING = re.compile(r"^[MV][1-9]$")
SHOWN = 5                       # instances and cells named in a failure line


class Unreadable(Exception):
    pass


def read_layer_names(path):
    """Name and purpose of each layer/datatype in the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        found = re.match(r"^(\d+)/(\d+)@", source)
        words = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)$", name)
        if found and words:
            names[(int(found.group(1)), int(found.group(2)))] = (words.group(1), words.group(2).strip().lower())
    if not names:
        raise Unreadable(f"{path}: no layer names")
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (OSError, RuntimeError) as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, not one")
    return layout


def layers_of(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def instance_key(layout, instance):
    """Cell name, transformation and array steps, free of the cell's index in its file."""
    array = instance.cell_inst
    key = f"{layout.cell(instance.cell_index).name} {array.cplx_trans}"
    if array.is_regular_array():
        key += f" {array.na}x{array.nb} by {array.a} {array.b}"
    return key


def main():
    parser = argparse.ArgumentParser(
        description="Compares two GDS files of one cell layer by layer. Fails (exit 1) if a layer "
        "other than the metals M1 to M9 and the vias V1 to V9 differs, if a cell other than the top "
        "differs, or if the top's instances of cells with base layers differ; exit 2 if it can't run.")
    parser.add_argument("--base", required=True, help="GDS of the earlier release")
    parser.add_argument("--eco", required=True, help="GDS of the change")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top-layer", help="highest metal that the cell routes on, such as M6")
    parser.add_argument("--expect-change", action="store_true", help="fail when no mask differs")
    options = parser.parse_args()
    top_metal = None
    if options.top_layer:
        if not re.match(r"^M[1-9]$", options.top_layer):
            print(f"CANNOT RUN mask diff: top layer {options.top_layer} is no metal M1 to M9")
            return 2
        top_metal = int(options.top_layer[1:])

    try:
        names = read_layer_names(options.layers)
        base = read_gds(options.base)
        eco = read_gds(options.eco)
    except Unreadable as error:
        print(f"CANNOT RUN mask diff: {error}")
        return 2
    if base.dbu != eco.dbu or base.top_cell().name != eco.top_cell().name:
        print(f"CANNOT RUN mask diff: top {base.top_cell().name} at {base.dbu} um against "
              f"{eco.top_cell().name} at {eco.dbu} um")
        return 2

    # LAYER NAMES
    # A datatype that the kit does not name takes the name of its layer number, so a pin or
    # blockage shape on M2 still counts as M2. A layer number that the kit does not name is
    # below M1 as far as this check knows.
    by_number = {number: name for (number, datatype), (name, purpose) in names.items()}

    def describe(key):
        name, purpose = names.get(key, (by_number.get(key[0], "unnamed"), f"datatype {key[1]}"))
        return name, purpose

    def is_wiring(key):
        return bool(WIRING.match(describe(key)[0]))

    failures = []
    fail = failures.append
    dbu = base.dbu
    top = base.top_cell().name

    # CELLS
    # Via cells hold only metal and via shapes, so a new via in the change may add a cell. Any
    # other cell must be in both files with the same shapes and instances. The SRAM cells are
    # empty here and count as placed cells, or a moved macro would pass unseen.
    def wiring_only(layout, cell):
        if cell.bbox().empty():
            return False
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if is_wiring((info.layer, info.datatype)):
                continue
            if not cell.bbox_per_layer(index).empty():
                return False
        return True

    def contents(layout, cell):
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found = sorted(str(shape) for shape in cell.shapes(index).each())
            if found:
                shapes[(info.layer, info.datatype)] = found
        instances = Counter(instance_key(layout, child) for child in cell.each_inst())
        return shapes, instances

    base_cells = {base.cell(index).name: base.cell(index) for index in range(base.cells())}
    eco_cells = {eco.cell(index).name: eco.cell(index) for index in range(eco.cells())}
    added_cells = []
    for name in sorted(set(base_cells) ^ set(eco_cells)):
        layout, cell, where = (eco, eco_cells[name], "change") if name in eco_cells else (base, base_cells[name], "base")
        if wiring_only(layout, cell):
            added_cells.append(f"{name} (only in the {where})")
        else:
            fail(f"cell {name} is only in the {where} and has shapes below M1")
    for name in sorted(set(base_cells) & set(eco_cells)):
        if name == top:
            continue
        base_shapes, base_instances = contents(base, base_cells[name])
        eco_shapes, eco_instances = contents(eco, eco_cells[name])
        layers = sorted(key for key in set(base_shapes) | set(eco_shapes)
                        if base_shapes.get(key) != eco_shapes.get(key))
        if layers:
            fail(f"cell {name} differs on " + ", ".join(f"{key[0]}/{key[1]} ({describe(key)[0]})" for key in layers))
        if base_instances != eco_instances:
            fail(f"cell {name} differs in its instances")

    # TOP INSTANCES
    # Instances of via cells come and go with the wires. Every other instance must stay.
    def placed(layout, wiring):
        cell = layout.top_cell()
        return Counter(instance_key(layout, child) for child in cell.each_inst()
                       if layout.cell(child.cell_index).name not in wiring)

    wiring_cells = {name for name, cell in base_cells.items() if name != top and wiring_only(base, cell)}
    wiring_cells |= {name for name, cell in eco_cells.items() if name != top and wiring_only(eco, cell)}
    base_placed = placed(base, wiring_cells)
    eco_placed = placed(eco, wiring_cells)
    removed = sorted((base_placed - eco_placed).elements())
    added = sorted((eco_placed - base_placed).elements())
    if removed or added:
        fail(f"{len(removed)} instances of {top} are only in the base and {len(added)} only in the change: "
             + "; ".join([f"base {entry}" for entry in removed[:SHOWN]] + [f"change {entry}" for entry in added[:SHOWN]]))

    # LAYERS
    # Both tops are flattened into one deep shape store, which keeps the shared cells shared.
    store = db.DeepShapeStore()
    store.threads = options.threads
    base_layers = layers_of(base)
    eco_layers = layers_of(eco)
    labelled = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if any(next(layout.cell(cell).shapes(index).each(db.Shapes.STexts), None) for cell in range(layout.cells())):
                labelled.add((info.layer, info.datatype))
    rows = []
    for key in sorted(set(base_layers) | set(eco_layers)):
        def region(layout, table):
            if key not in table:
                return db.Region()
            return db.Region(layout.begin_shapes(layout.top_cell(), table[key]), store)

        def labels(layout, table):
            if key not in table:
                return Counter()
            shapes = layout.begin_shapes(layout.top_cell(), table[key])
            shapes.shape_flags = db.Shapes.STexts
            return Counter(f"{item.shape().text_string} {item.trans() * item.shape().text_pos}" for item in shapes.each())

        # The XOR alone is quick on shared cells, so the two sides are split only where it finds a change.
        base_region = region(base, base_layers)
        eco_region = region(eco, eco_layers)
        gained = lost = 0.0
        if not (base_region ^ eco_region).is_empty():
            gained = (eco_region - base_region).area() * dbu * dbu
            lost = (base_region - eco_region).area() * dbu * dbu
        moved_labels = 0
        if key in labelled:
            base_labels = labels(base, base_layers)
            eco_labels = labels(eco, eco_layers)
            moved_labels = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
        # A shape laid exactly over another leaves the XOR empty, so the shapes are counted too.
        shapes = eco_region.count() - base_region.count()
        if gained or lost or moved_labels or shapes:
            name, purpose = describe(key)
            rows.append((key, name, purpose, gained, lost, moved_labels, shapes))

    # REPORT
    lines = [f"mask diff of {top}: base {options.base}, change {options.eco}",
             f"{'layer':<8} {'name':<8} {'purpose':<14} {'mask':<5} {'added um2':>12} {'removed um2':>12} {'labels':>7} {'shapes':>7}"]
    masks = []
    for key, name, purpose, gained, lost, moved_labels, shapes in rows:
        # A mask is the drawn layer's geometry, so shapes that only overlap it again change none.
        mask = is_wiring(key) and purpose == "drawing" and bool(gained or lost)
        if mask:
            masks.append(name)
        lines.append(f"{key[0]}/{key[1]:<{7 - len(str(key[0]))}} {name:<8} {purpose:<14} {'yes' if mask else 'no':<5} "
                     f"{gained:>12.4f} {lost:>12.4f} {moved_labels:>7} {shapes:>+7}")
        if not is_wiring(key):
            fail(f"layer {key[0]}/{key[1]} ({name} {purpose}) differs, below M1 or not a metal or via")
        elif top_metal is not None and int(name[1:]) >= top_metal + (name[0] == "M"):
            fail(f"layer {key[0]}/{key[1]} ({name} {purpose}) differs, above the cell's top layer {options.top_layer}")
    if not rows:
        lines.append("no layer differs")
    if added_cells:
        lines.append("wiring cells in one file only: " + ", ".join(added_cells))
    if options.expect_change and not masks:
        fail("no mask differs, where a change was expected")
    lines += [f"FAIL {line}" for line in failures]
    if failures:
        lines.append(f"mask diff: {len(failures)} failures")
    else:
        lines.append(f"PASS mask diff: {len(masks)} masks differ" + (f" ({', '.join(masks)})" if masks else "")
                     + ", no layer below M1, no cell and no placed instance")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as target:
            target.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
