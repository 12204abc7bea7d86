#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py    Hand-off views held to layout, netlist and timing
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))
METALS = {f"M{index}": number for index, number in
          ((1, 19), (2, 20), (3, 30), (4, 40), (5, 50), (6, 60), (7, 70), (8, 80), (9, 90))}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)
TOLERANCE_UM = 0.001
GROUPS = ("into", "out", "own", "in_ports", "out_ports")


# ======================================================================
# Readers
# ======================================================================


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\S+)", pin)
        use = re.search(r"USE\s+(\S+)", pin)
        rects = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
    obstructions = []
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "obstructions": obstructions}


def read_liberty(path):
    text = Path(path).read_text()
    pins = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        pins[name] = direction
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    delays = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        values = re.search(r'values\s*\((.*?)\)\s*;', table, re.S)
        if values:
            delays += [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values.group(1))]
    return {"cell": cell.group(1) if cell else None, "pins": pins, "delays": delays}


def read_ports(path, module):
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 header.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# ======================================================================
# LEF against GDS
# ======================================================================


def region_of(rects, scale):
    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    return region


def check_lef_gds(level, lef, gds_path, faults):
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(level)
    if cell is None:
        faults.append(f"{level}: no cell {level} in {gds_path}")
        return
    scale = 1 / layout.dbu

    # Size from the die layer, or else from everything drawn
    die_index = layout.find_layer(*DIE_LAYER)
    box = cell.dbbox_per_layer(die_index) if die_index is not None else cell.dbbox()
    if box.empty():
        box = cell.dbbox()
    width, height = lef["size"]
    ox, oy = lef["origin"]
    expected = (0.0 - ox, 0.0 - oy, width - ox, height - oy)
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(expected, found)):
        faults.append(f"{level}: LEF outline {' '.join(f'{value:.3f}' for value in expected)} against GDS "
                      f"{' '.join(f'{value:.3f}' for value in found)}")

    # Signal pins: a pin shape and a label of the pin's name inside the
    # LEF rectangle, on its layer, in the cell itself
    labels = {}
    shapes = {}
    for layer_name, number in METALS.items():
        for datatype, store in ((LABEL_DATATYPE, labels), (PIN_DATATYPE, shapes)):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    store.setdefault(shape.text_string, []).append((layer_name, shape.text_dpos.x, shape.text_dpos.y))
                elif datatype == PIN_DATATYPE:
                    store.setdefault(layer_name, db.Region()).insert(shape.polygon)
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal.items():
        if not pin["rects"]:
            faults.append(f"{level}: LEF pin {name} has no shape")
            continue
        matched = False
        for layer_name, x, y in labels.get(name, []):
            for rect_layer, (x0, y0, x1, y1) in pin["rects"]:
                if rect_layer == layer_name and x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and \
                   y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                    matched = True
        if not matched:
            faults.append(f"{level}: pin {name} has no GDS label inside its LEF shape")
            continue
        for rect_layer, rect in pin["rects"]:
            missing = region_of([rect], scale) - shapes.get(rect_layer, db.Region())
            if not missing.is_empty():
                faults.append(f"{level}: pin {name} on {rect_layer} has no GDS pin shape under its LEF shape")
                break
    extra = sorted(name for name in labels if name not in lef["pins"])
    if extra:
        faults.append(f"{level}: GDS labels with no LEF pin: {', '.join(extra[:5])}")

    # Everything drawn in metal lies under an obstruction or a pin
    for layer_name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        drawn_box = cell.bbox_per_layer(index)
        if drawn_box.empty():
            continue
        cover = region_of([rect for layer, rect in lef["obstructions"] if layer == layer_name], scale)
        for pin in lef["pins"].values():
            cover += region_of([rect for layer, rect in pin["rects"] if layer == layer_name], scale)
        if (db.Region(drawn_box) - cover).is_empty():
            continue
        drawn = db.Region(cell.begin_shapes_rec(index))
        outside = drawn - cover
        if not outside.is_empty():
            box = outside.bbox()
            faults.append(f"{level}: {layer_name} drawn outside every LEF obstruction and pin, "
                          f"{outside.count()} shapes within ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})"
                          f" to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})")


# ======================================================================
# Liberty against LEF, netlist and corners
# ======================================================================


def check_liberty(level, lef, views, modes, faults):
    ports = read_ports(views / f"{level}.v", level)
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signal) != set(ports):
        only = sorted(set(signal) ^ set(ports))
        faults.append(f"{level}: LEF and netlist pins differ: {', '.join(only[:5])}")
    for name, direction in signal.items():
        if name in ports and ports[name] != direction:
            faults.append(f"{level}: pin {name} is {direction} in the LEF and {ports[name]} in the netlist")

    # The functional mode's views carry the plain corner names
    for mode in modes:
        stem = level if mode == "func" else f"{level}_{mode}"
        means = {}
        for library, corner in CORNERS:
            path = views / f"{stem}_{library}.lib"
            if not path.exists():
                faults.append(f"{level}: no {path.name}")
                continue
            liberty = read_liberty(path)
            if liberty["cell"] != level:
                faults.append(f"{level}: {path.name} describes cell {liberty['cell']}")
            if set(liberty["pins"]) != set(signal):
                only = sorted(set(liberty["pins"]) ^ set(signal))
                faults.append(f"{level}: {path.name} and LEF pins differ: {', '.join(only[:5])}")
            for name, direction in liberty["pins"].items():
                if name in signal and signal[name] != direction:
                    faults.append(f"{level}: pin {name} is {direction} in {path.name} and {signal[name]} in the LEF")
            if not liberty["delays"]:
                faults.append(f"{level}: {path.name} has no delay tables")
                continue
            means[library] = sum(liberty["delays"]) / len(liberty["delays"])

        # A view written with several corners loaded takes the slow delays,
        # so each corner must be faster than the one before.
        if len(means) == 3:
            print(f"check_views: {level} {mode} mean arc delay slow {means['slow']:.1f}, typ {means['typ']:.1f}, "
                  f"fast {means['fast']:.1f} ps")
            if not means["slow"] > means["typ"] > means["fast"]:
                faults.append(f"{level}: {mode} arc delays not ordered slow > typ > fast: "
                              f"{means['slow']:.1f}, {means['typ']:.1f}, {means['fast']:.1f} ps")


# ======================================================================
# Top on the views against flat timing
# ======================================================================


def boundary_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in GROUPS:
            figures[words[0]] = (float(words[1]), float(words[2]))
        elif len(words) == 4 and words[0] in ("setup", "hold"):
            figures[words[0]] = float(words[1])
    return figures


def check_timing(timing, modes, tolerance, faults):
    rows = []
    for mode in modes:
        for _library, corner in CORNERS:
            figures = {}
            for kind in ("flat", "views"):
                summary = timing / kind / mode / corner / "summary.txt"
                if not summary.exists():
                    faults.append(f"timing: no {summary}")
                    break
                figures[kind] = boundary_figures(summary)
            if len(figures) < 2:
                continue
            for group in GROUPS:
                if group not in figures["flat"] or group not in figures["views"]:
                    faults.append(f"timing: {mode} {corner}: no {group} figures")
                    continue
                flat, view = figures["flat"][group], figures["views"][group]
                setup_gap, hold_gap = view[0] - flat[0], view[1] - flat[1]
                rows.append((mode, corner, group, flat[0], view[0], setup_gap, flat[1], view[1], hold_gap))
                for check, gap in (("setup", setup_gap), ("hold", hold_gap)):
                    if gap > tolerance:
                        faults.append(f"timing: {mode} {corner} {group} {check}: views {gap:+.1f} ps "
                                      f"more optimistic than flat (at most {tolerance:g})")
    print(f"{'mode':<6} {'corner':<6} {'paths':<9} {'setup flat':>10} {'views':>8} {'diff':>7} "
          f"{'hold flat':>10} {'views':>8} {'diff':>7}")
    for row in rows:
        print(f"{row[0]:<6} {row[1]:<6} {row[2]:<9} {row[3]:10.1f} {row[4]:8.1f} {row[5]:+7.1f} "
              f"{row[6]:10.1f} {row[7]:8.1f} {row[8]:+7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with one subfolder per level")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--timing", help="flat and view timing results of the top")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--tolerance-ps", type=float, default=5.0,
                        help="how much more optimistic than flat the views may read")
    args = parser.parse_args()

    faults = []
    for level in args.level:
        views = Path(args.views) / level
        try:
            lef = read_lef(views / f"{level}.lef")
            check_lef_gds(level, lef, str(views / f"{level}.gds"), faults)
            check_liberty(level, lef, views, args.modes, faults)
        except (OSError, ValueError) as error:
            faults.append(f"{level}: {error}")
        print(f"check_views: {level} checked against its GDS, netlist and corners, {len(faults)} faults so far")
    if args.timing:
        check_timing(Path(args.timing), args.modes, args.tolerance_ps, faults)

    for fault in faults:
        print(f"check_views: FAULT {fault}")
    if faults:
        sys.exit(f"check_views: FAIL, {len(faults)} faults")
    print("check_views: PASS")


if __name__ == "__main__":
    main()
