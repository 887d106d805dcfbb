#!/usr/bin/env python3
# ============================================================================
# check_gds_layers.py : no TopMetal2 shape anywhere in a GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb

FORBIDDEN = "TopMetal2"


class Unreadable(Exception):
    pass


def layer_names(path):
    """GDS layer and datatype to 'Layer.purpose', from the kit's layer properties."""
    if not os.path.isfile(path):
        raise Unreadable(f"layer properties {path} not found")
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(
            r"<name>\s*([\w.]+)\s*</name>\s*<source>\s*(\d+)/(\d+)(?:@\d+)?\s*</source>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise Unreadable(f"{path} names no layer")
    return names


def placements(layout):
    """How many times each cell is placed, counted from every top cell."""
    count = {cell.cell_index(): 0 for cell in layout.each_cell()}
    for top in layout.top_cells():
        count[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        parent = layout.cell(index)
        if count[index] == 0:
            continue
        for instance in parent.each_inst():
            count[instance.cell_index] += count[index] * instance.cell_inst.size()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    try:
        names = layer_names(args.layers)
        forbidden = {key for key, name in names.items() if name.split(".")[0] == FORBIDDEN}
        if not forbidden:
            raise Unreadable(f"{args.layers} has no {FORBIDDEN} layer")
        numbers = {layer for layer, _ in forbidden}
        if not os.path.isfile(args.gds):
            raise Unreadable(f"{args.gds} not found")
        layout = kdb.Layout()
        layout.read(args.gds)
    except (Unreadable, RuntimeError) as error:
        print(f"gds layers: {error}", file=sys.stderr)
        print("GDS LAYERS FAIL")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    count = placements(layout)
    failures = []

    # ------------------------------------------------------------------------
    # Shapes by layer, flattened
    # ------------------------------------------------------------------------

    totals = {}
    forbidden_cells = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            if shapes == 0:
                continue
            totals[key] = totals.get(key, 0) + shapes * count[cell.cell_index()]
            # Any datatype of the layer's number is that metal, named or not.
            if info.layer in numbers:
                forbidden_cells.append((cell.name, key, shapes, count[cell.cell_index()]))

    # A cell or macro that the stream-out left empty would hide its shapes
    # from this check. Deeper empty cells are normal in the kit's SRAMs.
    empty = set()
    for top in layout.top_cells():
        for index in top.each_child_cell():
            if layout.cell(index).is_empty():
                empty.add(layout.cell(index).name)
    empty = sorted(empty)

    print(f"file       {args.gds}")
    print(f"top cell   {', '.join(tops) if tops else 'none'}")
    print(f"cells      {layout.cells()}")
    purposes = ", ".join(f"{names[key].split('.')[1]} {key[1]}" for key in sorted(forbidden))
    print(f"{FORBIDDEN:<10} GDS layer {', '.join(str(number) for number in sorted(numbers))}, purposes {purposes}")
    print("")
    print(f"{'Layer':<8} {'Name':<28} {'Shapes':>14}")
    for key in sorted(totals):
        print(f"{key[0]:>3}/{key[1]:<4} {names.get(key, '(not in the layer properties)'):<28} {totals[key]:>14}")
    print("")

    if len(tops) != 1:
        failures.append(f"the file has {len(tops)} top cells, not one")
    if empty:
        failures.append(f"{len(empty)} placed cells are empty, for example {empty[0]}")
    for cell, key, shapes, placed in forbidden_cells:
        name = names.get(key, f"{FORBIDDEN} {key[0]}/{key[1]}")
        failures.append(f"{cell}: {shapes} shape(s) on {name} ({key[0]}/{key[1]}), placed {placed} time(s)")

    for reason in failures:
        print(f"FAIL {reason}")
    print("GDS LAYERS FAIL" if failures else "GDS LAYERS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
