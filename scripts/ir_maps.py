#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_maps.py    Static drop maps and worst points per rail
# ----------------------------------------------------------------------

# The maps are drawn from the voltage files that the sign-off command's
# ir check writes (one row per supply pin of every instance), so they
# hold the same currents and supply points as the signed-off figures.

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy
from PIL import Image, ImageDraw, ImageFont

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REPORT_ITEM = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.-]+), ([0-9.-]+)\)")

# Drop at 1.25 times the simulated virus power, and the specification's
# limit there for the sum of both levels
VIRUS_MARGIN = 1.25
SUM_LIMIT_PCT = 3.0

# Tolerances against the report's rounded text
PCT_TOLERANCE = 5e-5
MV_TOLERANCE = 0.005
LOCATION_TOLERANCE = 0.001


class MapError(Exception):
    pass


# ======================================================================
# Layout outline
# ======================================================================


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(def_path, sizes):
    """Die box, block outlines by instance and the type of each supply net."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise MapError(f"no units or die area in {def_path}")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    macros = []
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, master, x, y, orient in place.findall(components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height)))

    uses = {}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        for block in special.group(0).split(";"):
            name = re.match(r"\s*-\s+(\S+)", block)
            use = re.search(r"\+\s+USE\s+(POWER|GROUND)", block)
            if name and use:
                uses[name.group(1)] = use.group(1)
    return die_box, macros, uses


def nearest_macro(macros, x, y):
    best = None
    for name, master, (x0, y0, x1, y1) in macros:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        distance = (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, name, master)
    return best


# ======================================================================
# Sign-off files
# ======================================================================


def supply_volts(tcl_path):
    match = re.search(r'^set ::so::volts "([0-9.]+)"', Path(tcl_path).read_text(), re.M)
    if not match:
        raise MapError(f"no supply voltage in {tcl_path}")
    return float(match.group(1))


def report_items(report_path):
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise MapError(f"no ir check in {report_path}")
    if check.get("status") != "pass":
        raise MapError(f"ir check of {report_path} is {check.get('status')}, not pass")
    items = {}
    for item in check.get("items", []):
        match = REPORT_ITEM.match(item.get("text", ""))
        rail = item.get("name", "").removeprefix("drop/")
        if not match:
            raise MapError(f"unparsed ir item in {report_path}: {item}")
        pct, limit, millivolts, place, x, y = match.groups()
        items[rail] = {"pct": float(pct), "limit": float(limit), "mv": float(millivolts),
                       "place": place, "x": float(x), "y": float(y)}
    figure = report.get("figures", {}).get("ir_drop_mv")
    return items, figure


def read_voltages(path, volts, ground):
    """Drop at every supply pin, largest first kept as the worst row."""
    xs, ys, drops = [], [], []
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise MapError(f"unexpected header in {path}: {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise MapError(f"unparsed line {number} of {path}: {row}")
            drop = voltage if ground else volts - voltage
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if worst is None or drop > worst["drop"]:
                worst = {"drop": drop, "instance": row[0], "layer": row[2], "x": x, "y": y}
    if worst is None:
        raise MapError(f"no rows in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops), worst


# ======================================================================
# Picture
# ======================================================================


def colour_table():
    """Dark blue through cyan, green and yellow to red, 256 entries."""
    stops = [(0.0, (20, 30, 110)), (0.25, (30, 120, 220)), (0.5, (40, 190, 90)),
             (0.75, (245, 220, 40)), (1.0, (215, 30, 30))]
    table = numpy.zeros((256, 3), dtype=numpy.uint8)
    for index in range(256):
        value = index / 255
        for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
            if value <= high:
                part = (value - low) / (high - low)
                table[index] = [round(a + (b - a) * part) for a, b in zip(low_colour, high_colour)]
                break
    return table


def draw_map(path, level, rail, die_box, macros, xs, ys, drops, worst, volts, max_pixels, bin_um):
    x_min, y_min, x_max, y_max = die_box
    columns_count = int((x_max - x_min) / bin_um) + 1
    rows_count = int((y_max - y_min) / bin_um) + 1
    zoom = max(1, max_pixels // max(columns_count, rows_count))
    scale = zoom / bin_um

    # Highest drop of the pins in each bin. Pins inside a block or memory
    # (a block's feed points at the top) are drawn as small squares, since
    # the bins around them hold nothing else.
    grid = numpy.full((rows_count, columns_count), -1.0)
    columns = numpy.clip(((xs - x_min) / bin_um).astype(int), 0, columns_count - 1)
    rows = numpy.clip(((y_max - ys) / bin_um).astype(int), 0, rows_count - 1)
    numpy.maximum.at(grid, (rows, columns), drops)
    inside = numpy.zeros(len(xs), dtype=bool)
    for _name, _master, (x0, y0, x1, y1) in macros:
        inside |= (xs > x0) & (xs < x1) & (ys > y0) & (ys < y1)

    # Palette: 240 steps of the ramp, then grey, black, white and magenta
    ramp = colour_table()
    steps = 240
    palette = [int(value) for index in range(steps) for value in ramp[index * 255 // (steps - 1)]]
    grey, black, white, marker = steps, steps + 1, steps + 2, steps + 3
    palette += [235, 235, 235, 0, 0, 0, 255, 255, 255, 255, 0, 255]
    palette += [0] * (768 - len(palette))

    def shade(drop):
        return int(min(max(drop / worst["drop"], 0.0), 1.0) * (steps - 1)) if worst["drop"] > 0 else 0

    indices = numpy.full(grid.shape, grey, dtype=numpy.uint8)
    filled = grid >= 0
    if worst["drop"] > 0:
        indices[filled] = (numpy.clip(grid[filled] / worst["drop"], 0.0, 1.0) * (steps - 1)).astype(numpy.uint8)
    else:
        indices[filled] = 0
    indices = numpy.kron(indices, numpy.ones((zoom, zoom), dtype=numpy.uint8))
    height, width = indices.shape

    legend = 44
    canvas = numpy.full((height + legend, width), white, dtype=numpy.uint8)
    canvas[:height, :] = indices
    picture = Image.fromarray(canvas, "P")
    picture.putpalette(palette)
    pen = ImageDraw.Draw(picture)
    font = ImageFont.load_default(size=11)

    # Blocks and memories, labelled where the name fits
    for name, master, (x0, y0, x1, y1) in macros:
        box = [(x0 - x_min) * scale, (y_max - y1) * scale, (x1 - x_min) * scale, (y_max - y0) * scale]
        for x, y, drop in zip(xs[inside], ys[inside], drops[inside]):
            if x0 < x < x1 and y0 < y < y1:
                px, py = (x - x_min) * scale, (y_max - y) * scale
                pen.rectangle([px - 2, py - 2, px + 2, py + 2], fill=shade(drop))
        pen.rectangle(box, outline=black, width=1)
        label = name if master.startswith("oba_") else master
        if pen.textlength(label, font=font) < box[2] - box[0] - 4:
            pen.text((box[0] + 3, box[1] + 2), label, fill=black, font=font)
    pen.rectangle([0, 0, width - 1, height - 1], outline=black, width=2)

    # Worst point
    cx, cy = (worst["x"] - x_min) * scale, (y_max - worst["y"]) * scale
    pen.ellipse([cx - 7, cy - 7, cx + 7, cy + 7], outline=marker, width=3)
    pen.line([cx - 11, cy, cx + 11, cy], fill=marker, width=1)
    pen.line([cx, cy - 11, cx, cy + 11], fill=marker, width=1)

    # Colour bar and worst value
    bar = min(200, width - 20)
    for index in range(bar):
        pen.line([10 + index, height + 6, 10 + index, height + 16], fill=index * (steps - 1) // (bar - 1))
    pen.text((10, height + 18), "0", fill=black, font=font)
    pen.text((10 + bar - 40, height + 18), f"{worst['drop'] * 1000:.2f} mV", fill=black, font=font)
    pen.text((10, height + 30), f"{level} {rail}, worst {worst['drop'] * 1000:.2f} mV "
             f"({worst['drop'] / volts * 100:.3f} %)", fill=black, font=font)

    picture.save(path, optimize=True)


# ======================================================================
# Levels
# ======================================================================


def map_level(level, run, def_path, sizes, pictures, max_pixels, bin_um):
    die_box, macros, uses = read_layout(def_path, sizes)
    items, figure = report_items(Path(run) / "report.json")
    results = []
    for rail in RAILS:
        if rail not in items:
            raise MapError(f"no ir item for {rail} in {run}/report.json")
        if rail not in uses:
            raise MapError(f"{rail} is not a supply net of {def_path}")
        volts = supply_volts(Path(run) / "ir" / f"{rail}.tcl")
        xs, ys, drops, worst = read_voltages(Path(run) / "ir" / f"{rail}.voltage.csv", volts,
                                             uses[rail] == "GROUND")

        # The map must show the signed-off worst point and value.
        item = items[rail]
        pct = worst["drop"] / volts * 100
        faults = []
        if abs(pct - item["pct"]) > PCT_TOLERANCE:
            faults.append(f"{pct:.5f} % against {item['pct']} %")
        if abs(worst["drop"] * 1000 - item["mv"]) > MV_TOLERANCE:
            faults.append(f"{worst['drop'] * 1000:.3f} mV against {item['mv']} mV")
        if worst["instance"].replace("\\", "") != item["place"] or \
           abs(worst["x"] - item["x"]) > LOCATION_TOLERANCE or abs(worst["y"] - item["y"]) > LOCATION_TOLERANCE:
            faults.append(f"worst at {worst['instance']} ({worst['x']}, {worst['y']}) against "
                          f"{item['place']} ({item['x']}, {item['y']})")
        if faults:
            raise MapError(f"{level} {rail}: map differs from the sign-off figure: " + "; ".join(faults))

        picture = Path(pictures) / f"{level}_ir_{rail}.png"
        draw_map(picture, level, rail, die_box, macros, xs, ys, drops, worst, volts, max_pixels, bin_um)
        near = nearest_macro(macros, worst["x"], worst["y"])
        if near is None:
            region = "no block or memory"
        elif near[0] == 0.0:
            region = f"inside {near[1]}"
        else:
            region = f"{near[0]:.1f} um from {near[1]}"
        results.append({"level": level, "rail": rail, "volts": volts, "mv": worst["drop"] * 1000,
                        "pct": pct, "limit": item["limit"], "x": worst["x"], "y": worst["y"],
                        "layer": worst["layer"], "instance": worst["instance"].replace("\\", ""),
                        "region": region, "picture": picture, "pins": len(drops)})

    # The level's figure is its worse rail.
    worse = max(result["mv"] for result in results)
    if figure is None or abs(worse - figure) > MV_TOLERANCE:
        raise MapError(f"{level}: worst rail {worse:.3f} mV against ir_drop_mv {figure}")
    return results


# ======================================================================
# Table
# ======================================================================


def write_table(path, results):
    lines = [
        f"{'level':<10} {'rail':<4} {'mV':>7} {'%':>7} {'limit %':>8} {'1.25x mV':>9} {'1.25x %':>8} "
        f"{'x um':>9} {'y um':>9} {'layer':<5} {'instance':<26} region",
    ]
    for result in results:
        lines.append(
            f"{result['level']:<10} {result['rail']:<4} {result['mv']:7.3f} {result['pct']:7.4f} "
            f"{result['limit']:8.2f} {result['mv'] * VIRUS_MARGIN:9.3f} {result['pct'] * VIRUS_MARGIN:8.4f} "
            f"{result['x']:9.3f} {result['y']:9.3f} {result['layer']:<5} {result['instance']:<26} {result['region']}")

    # Both levels' drops add, and the sum is held to the specification's 3 %
    # at 1.25 times the virus power.
    lines += ["", f"{'rail':<4} {'sum mV':>8} {'sum %':>7} {'1.25x mV':>9} {'1.25x %':>8} {'limit %':>8} verdict"]
    over = []
    for rail in RAILS:
        rows = [result for result in results if result["rail"] == rail]
        total_mv = sum(result["mv"] for result in rows)
        total_pct = sum(result["pct"] for result in rows)
        verdict = "pass" if total_pct * VIRUS_MARGIN <= SUM_LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            over.append(rail)
        lines.append(f"{rail:<4} {total_mv:8.3f} {total_pct:7.4f} {total_mv * VIRUS_MARGIN:9.3f} "
                     f"{total_pct * VIRUS_MARGIN:8.4f} {SUM_LIMIT_PCT:8.2f} {verdict}")
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "DEF"),
                        help="level name, its sign-off run folder and its final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks and memories")
    parser.add_argument("--pictures", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pixels", type=int, default=640, help="pixels along the longer side, at most")
    parser.add_argument("--bin", type=float, default=1.0, help="side of a map square in um")
    parser.add_argument("--expect-levels", type=int, default=2)
    args = parser.parse_args()

    if len(args.level) != args.expect_levels:
        sys.exit(f"ir_maps: {len(args.level)} levels given, {args.expect_levels} expected")
    Path(args.pictures).mkdir(parents=True, exist_ok=True)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    sizes = lef_sizes(args.lef)
    results = []
    try:
        for name, run, def_path in args.level:
            results += map_level(name, run, def_path, sizes, args.pictures, args.pixels, args.bin)
    except (MapError, OSError) as error:
        sys.exit(f"ir_maps: FAIL: {error}")
    over = write_table(args.table, results)
    for result in results:
        size = result["picture"].stat().st_size
        print(f"ir_maps: {result['picture']} {size // 1024} kB, {result['pins']} pins")
    if over:
        sys.exit(f"ir_maps: FAIL: summed drop over {SUM_LIMIT_PCT} % at {VIRUS_MARGIN} times on {', '.join(over)}")
    print("ir_maps: PASS")


if __name__ == "__main__":
    main()
