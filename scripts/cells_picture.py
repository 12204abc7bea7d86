#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cells_picture.py    Small picture of cells with the clock tree marked
# ----------------------------------------------------------------------

import argparse
import sys

import numpy
from PIL import Image, ImageFilter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="picture of the cells alone")
    parser.add_argument("--clock", required=True, help="the same with the clock nets drawn")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("--max-kb", type=int, default=150)
    args = parser.parse_args()

    cells = Image.open(args.cells).convert("RGB")
    clock = Image.open(args.clock).convert("RGB")
    if cells.size != clock.size:
        sys.exit(f"cells_picture: sizes differ, {cells.size} and {clock.size}")

    # The clock wires are the pixels that differ. They are widened before
    # the picture is reduced, or they would fade into the cells.
    difference = numpy.any(numpy.asarray(cells) != numpy.asarray(clock), axis=2)
    if not difference.any():
        sys.exit("cells_picture: no clock wire drawn")
    mask = Image.fromarray((difference * 255).astype(numpy.uint8), "L").filter(ImageFilter.MaxFilter(3))
    marked = cells.copy()
    marked.paste((255, 40, 220), mask=mask)

    height = round(marked.size[1] * args.width / marked.size[0])
    small = marked.resize((args.width, height), Image.LANCZOS).quantize(colors=96)
    small.save(args.out, optimize=True)
    size = len(open(args.out, "rb").read()) // 1024
    print(f"cells_picture: {args.out} {args.width} x {height}, {size} kB, "
          f"{int(difference.sum())} clock pixels at full size")
    if size > args.max_kb:
        sys.exit(f"cells_picture: {size} kB is over {args.max_kb} kB")


if __name__ == "__main__":
    main()
