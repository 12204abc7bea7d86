#!/usr/bin/env python3
# ----------------------------------------------------------------------
# block_picture.py    Small picture of the merged block GDS
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

METALS = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the top's GDS with the slices merged in")
    parser.add_argument("--cell", default="oba_top")
    parser.add_argument("--block", default="oba_slice", help="a cell that must be placed in it")
    parser.add_argument("--layers", required=True, help="layer properties of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--max-kb", type=int, default=400)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None:
        sys.exit(f"block_picture: no cell {args.cell} in {args.gds}")
    block = layout.cell(args.block)
    placed = sum(1 for child in top.each_inst() if block is not None and child.cell_index == block.cell_index())
    if placed == 0:
        sys.exit(f"block_picture: {args.cell} places no {args.block}")
    if block.bbox().empty():
        sys.exit(f"block_picture: {args.block} is empty, so the merge left it out")

    # Every level of the hierarchy is drawn, so the slices show their
    # wires and not only their outlines. Only the metals up to M7 are
    # shown, in solid colours, because the base layers of the fill cells
    # cover the whole core. The SRAMs have no layout and stay dark.
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, True)
    view.cellview(index).cell = view.cellview(index).layout().cell(args.cell)
    view.load_layer_props(args.layers)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in METALS
        properties.dither_pattern = 0
        properties.width = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)

    size = Path(args.out).stat().st_size // 1024
    print(f"block_picture: {args.out} {args.width} x {height}, {placed} x {args.block}, {size} kB")
    if size > args.max_kb:
        sys.exit(f"block_picture: {size} kB is over {args.max_kb} kB")


if __name__ == "__main__":
    main()
