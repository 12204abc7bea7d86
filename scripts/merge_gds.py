#!/usr/bin/env python3
# ----------------------------------------------------------------------
# merge_gds.py    Top stream with a hardened block's layout
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            number += 1
            iterator.next()
        if number:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = number
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The block's stream replaces whatever the top holds under its name,
    # so the result is the same whether the top's stream had merged it or
    # left an empty cell.
    layout = db.Layout()
    layout.read(args.top)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells after the merge: {[cell.name for cell in tops]}")
    layout.write(args.out)

    # The merged block must equal the block's own stream.
    block = db.Layout()
    block.read(args.block)
    merged = db.Layout()
    merged.read(args.out)
    cell = merged.cell(args.cell)
    if cell is None:
        sys.exit(f"merge_gds: no cell {args.cell} in {args.out}")
    expected = shape_counts(block, block.cell(args.cell))
    found = shape_counts(merged, cell)
    if expected != found:
        differ = sorted(key for key in set(expected) | set(found) if expected.get(key) != found.get(key))
        sys.exit(f"merge_gds: {args.cell} differs from {args.block} on layers {differ}")
    instances = sum(1 for _ in merged.top_cell().each_inst() if _.cell.name == args.cell)
    print(f"merge_gds: {args.out}: {instances} instances of {args.cell}, "
          f"{sum(found.values())} shapes in each, as in {args.block}")


if __name__ == "__main__":
    main()
