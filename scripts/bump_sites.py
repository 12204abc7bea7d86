#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sites.py    Supply bump sites of the top as IR sources
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ======================================================================
# Mesh straps
# ======================================================================


def read_straps(path, layer):
    """Die box and the upright straps of VDD and VSS on one layer, in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_box = [int(value) / units for value in die.groups()]

    straps = {"VDD": [], "VSS": []}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for block in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in straps:
            continue
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps[name.group(1)].append((int(x1) / units, min(int(y1), int(y2)) / units,
                                          max(int(y1), int(y2)) / units, int(width) / units))
    for net, found in straps.items():
        if not found:
            sys.exit(f"bump_sites: no upright {layer} straps of {net} in {path}")
        found.sort()
    return die_box, straps


# ======================================================================
# Bump grid
# ======================================================================


def bump_sites(die_box, straps, pitch, pad, middle_row, phase=(0.0, 0.0)):
    """Each rail on a square grid of the pitch, the two grids offset by
    half a pitch both ways; a rail's columns stand on its own straps, and
    the middle row lies halfway between a VDD row and a VSS row. The phase
    moves both grids off that point."""
    x_min, y_min, x_max, y_max = die_box
    sites = {}
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        first = straps[net][0][0] + shift + phase[0]
        while first - pitch >= x_min + pad / 2:
            first -= pitch
        columns = []
        x = first
        while x <= x_max - pad / 2:
            columns.append(x)
            x += pitch
        rows = []
        y = middle_row - pitch / 4 + shift + phase[1]
        while y - pitch >= y_min + pad / 2:
            y -= pitch
        while y <= y_max - pad / 2:
            rows.append(y)
            y += pitch
        sites[net] = [(x, y) for x in columns for y in rows]
    return sites


def source_points(sites, straps, pad, step):
    """Feed points along each strap of the rail that runs under a pad."""
    points = {}
    for net, bumps in sites.items():
        found = []
        for bump_x, bump_y in bumps:
            under = [strap for strap in straps[net] if abs(strap[0] - bump_x) <= pad / 2]
            for x, y_low, y_high, _width in under:
                y = bump_y - pad / 2
                while y <= bump_y + pad / 2 + 1e-9:
                    if y_low <= y <= y_high:
                        found.append((x, round(y, 3)))
                    y += step
        if not found:
            sys.exit(f"bump_sites: no bump of {net} lies over a strap of its own")
        points[net] = sorted(set(found))
    return points


# ======================================================================
# Slice rows
# ======================================================================


def middle_row(def_path, lef_path, macro):
    """Mid height of the placed macros, which must share one row. The top's
    drop analysis feeds each macro's current in at the middle of its supply
    pins, so both rails' bumps are kept the same distance from there."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = re.findall(rf"-\s+\S+\s+{macro}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not places:
        sys.exit(f"bump_sites: no placed {macro} in {def_path}")
    if any(orient not in ("N", "FN", "S", "FS") for _y, orient in places):
        sys.exit(f"bump_sites: {macro} turned on its side in {def_path}")
    bottoms = {int(y) for y, _orient in places}
    if len(bottoms) != 1:
        sys.exit(f"bump_sites: the {macro} instances stand in more than one row")
    size = re.search(rf"MACRO {macro}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(lef_path).read_text(), re.S)
    if not size:
        sys.exit(f"bump_sites: no SIZE of {macro} in {lef_path}")
    return bottoms.pop() / units + float(size.group(2)) / 2


# ======================================================================
# Output
# ======================================================================


def write_toml(path, layer, pitch, pad, middle, sites, points, source, phase=(0.0, 0.0)):
    lines = [
        "# " + "-" * 70,
        f"# {Path(path).name}    Supply bump sites, generated",
        "# " + "-" * 70,
        "",
        f"# Written by scripts/bump_sites.py from the {layer} straps of {source};",
        "# make top-bumps writes it again, and the top's sign-off compares.",
        f"# Bumps of each rail stand on a {pitch:g} um grid, the two grids offset",
        f"# by half a pitch, with a {pad:g} um pad over the straps of its rail.",
        f"# The rows stand {pitch / 4:g} um either side of the slices' middle row",
        f"# (y = {middle:.3f} um), where the analysis feeds each slice's current.",
        f"# VDD bumps: {len(sites['VDD'])}, VSS bumps: {len(sites['VSS'])}.",
    ]
    if any(phase):
        lines.append(f"# Both grids are moved by {phase[0]:g} um in x and {phase[1]:g} um in y from there.")
    lines += ["", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--source-name", default="the top's final DEF")
    parser.add_argument("--macro", default="oba_slice")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--phase-x", type=float, default=0.0)
    parser.add_argument("--phase-y", type=float, default=0.0)
    args = parser.parse_args()

    die_box, straps = read_straps(args.def_file, args.layer)
    middle = middle_row(args.def_file, args.macro_lef, args.macro)
    phase = (args.phase_x, args.phase_y)
    sites = bump_sites(die_box, straps, args.pitch, args.pad, middle, phase)
    points = source_points(sites, straps, args.pad, args.step)
    write_toml(args.out, args.layer, args.pitch, args.pad, middle, sites, points, args.source_name, phase)
    print(f"bump_sites: {len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS bumps, "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points")


if __name__ == "__main__":
    main()
