#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reduce_picture.py    Small committed copy of a layout picture
# ----------------------------------------------------------------------

import argparse
from pathlib import Path

from PIL import Image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True, help="picture written by the flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--colors", type=int, default=96)
    args = parser.parse_args()

    picture = Image.open(args.picture).convert("RGB")
    height = round(picture.size[1] * args.width / picture.size[0])
    small = picture.resize((args.width, height), Image.LANCZOS).quantize(colors=args.colors)
    small.save(args.out, optimize=True)
    print(f"reduce_picture: {args.out} {args.width} x {height}, {Path(args.out).stat().st_size // 1024} kB")


if __name__ == "__main__":
    main()
