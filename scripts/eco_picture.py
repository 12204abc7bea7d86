#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_picture.py    Picture of the top with the ECO's cells marked
# ----------------------------------------------------------------------

"""Draw the placed cells of the ECO top from its final DEF: macros and
slices as outlines, start cells in grey, cells that the ECO added in red
and the places of the cells it removed in blue."""

import argparse
import re
import sys

from PIL import Image, ImageDraw, ImageFont

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "FILLER" not in line and "TAPCELL" not in line:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the release database")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, start = read_def(args.start)
    _, final = read_def(args.final)
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = Image.new("RGB", (args.width, height + 40), "black")
    draw = ImageDraw.Draw(image)

    def box(x, y, master):
        width, tall = sizes.get(master, (0.5, 0.27))
        left = (x - die[0]) * scale
        top = height - (y - die[1] + tall) * scale
        return [left, top, left + max(width * scale, 1), top + max(tall * scale, 1)]

    for name, (master, x, y) in final.items():
        if name in added:
            continue
        width, _ = sizes.get(master, (0.5, 0.27))
        if width > 20:
            draw.rectangle(box(x, y, master), outline=(200, 200, 200))
        else:
            draw.rectangle(box(x, y, master), fill=(70, 70, 70))
    for name in removed:
        master, x, y = start[name]
        left, top, right, bottom = box(x, y, master)
        draw.rectangle([left - 2, top - 2, right + 2, bottom + 2], outline=(60, 140, 255))
    for name in added:
        master, x, y = final[name]
        left, top, right, bottom = box(x, y, master)
        draw.rectangle([left - 1, top - 1, right + 1, bottom + 1], fill=(255, 40, 40))

    font = ImageFont.load_default()
    caption = f"{args.title}  added {len(added)} (red), removed {len(removed)} (blue)"
    draw.text((8, height + 12), caption, fill="white", font=font)
    image.save(args.out)
    print(f"{args.out}: {len(added)} added, {len(removed)} removed")


if __name__ == "__main__":
    main()
