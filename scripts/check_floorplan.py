#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Floorplan, scan and Vt checks of a level
# ----------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from pathlib import Path

# ======================================================================
# Targets
# ======================================================================

# Utilization counts placed cells with taps, plus macros (a hardened slice
# by its outline), over the core; the aspect ratio is height over width.
TARGETS = {
    "oba_slice": {"utilization": 52.0, "aspect": 2.0, "chains": 4, "skew_ps": 80.0},
    "oba_top": {"utilization": 54.0, "aspect": 0.5, "chains": 4, "skew_ps": 100.0},
}
UTILIZATION_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 32.0

# The routed layout is held to the targets as stated: utilization to the
# whole percent, and the core height to the aspect ratio within the one
# row that the outline rounds it up by.
FINAL_UTILIZATION_TOLERANCE = 0.5

# Die and core are fixed in the settings and must match to the DEF's unit.
OUTLINE_TOLERANCE_UM = 0.0005

PIN_TABLES = {
    "oba_slice": {"4.3": "north"},
    "oba_top": {"4.1": "north", "4.2": "south"},
}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
NOT_COUNTED_FOR_VT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# ======================================================================
# Readers
# ======================================================================

def read_config(path):
    """Variables of a flow settings file, continuation lines joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_sizes(paths):
    """Size and signal pin edges of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins_x": []}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif name and pin and words[0] == "RECT":
                masters[name]["pins_x"].append((float(words[1]) + float(words[3])) / 2)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Die, rows, components, pins, nets and special-net layers of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x), int(count_y),
                     int(step_x) / units, int(step_y) / units))

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orientation = place.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation, status)
        else:
            components[name] = (master, None, None, None, "UNPLACED")

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section.group(1) if section else "", re.S):
        name, rest = match.groups()
        if "+ SPECIAL" in rest or re.search(r"USE\s+(POWER|GROUND)", rest):
            layer = re.search(r"LAYER\s+(\S+)", rest)
            pins[name] = ("supply", layer.group(1) if layer else None, None, None, "INOUT")
            continue
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"DIRECTION\s+(\S+)", rest)
        pins[name] = ("signal", layer.group(1) if layer else None,
                      int(place.group(1)) / units if place else None,
                      int(place.group(2)) / units if place else None,
                      direction.group(1) if direction else "INPUT")

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

    supply_layers = set()
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "supply_layers": supply_layers}


def read_pin_tables(path):
    """Pin order tables of the interface specification, by section number."""
    tables = {}
    section = None
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        heading = re.match(r"^(\d+\.\d+)\s", line)
        if heading:
            section = heading.group(1)
        if section and re.match(r"^=+\s+=+\s+=+\s*$", line):
            columns = [m.span() for m in re.finditer(r"=+", line)]
            body = []
            index += 3
            while index < len(lines) and not re.match(r"^=+\s+=+\s+=+\s*$", lines[index]):
                row = lines[index]
                pins = row[columns[1][0]:columns[2][0]].strip()
                if row[:columns[0][1]].strip().isdigit():
                    body.append(pins)
                elif body and pins and not row.startswith("Total"):
                    body[-1] += " " + pins
                index += 1
            tables[section] = expand_pins(", ".join(body))
        index += 1
    return tables


def expand_pins(text):
    names = []
    for item in [part.strip() for part in text.split(",") if part.strip()]:
        match = re.match(r"^(\w+)\[(\d+)\] to \1\[(\d+)\]$", item)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            names += [f"{base}[{i}]" for i in range(first, last + 1)]
        else:
            names.append(item)
    return names


# ======================================================================
# Checks
# ======================================================================

class Report:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"FAULT: {text}")

    def note(self, text):
        print(f"       {text}")


def row_starts(rows):
    return sorted({round(r[1] + k * r[5], 4) for r in rows for k in range(r[3])})


def row_height(rows):
    """The smallest step between rows."""
    starts = row_starts(rows)
    steps = [b - a for a, b in zip(starts, starts[1:]) if b > a]
    return min(steps) if steps else 0.27


def core_box(rows):
    """Bounding box of the rows."""
    starts = row_starts(rows)
    west = min(r[0] for r in rows)
    east = max(r[0] + r[2] * r[4] for r in rows)
    return west, starts[0], east, starts[-1] + row_height(rows)


def placed_box(component, masters):
    master, x, y, orientation, status = component
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(design, level, settings, masters, report, stage="placed"):
    target = TARGETS[level]
    west, south, east, north = core_box(design["rows"])
    core_area = (east - west) * (north - south)
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if master not in masters:
            report.fault(f"component {name} has master {master}, which no LEF defines")
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macro_area += width * height
        elif not PHYSICAL_ONLY.match(master):
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    aspect = (north - south) / (east - west)
    report.note(f"core {east - west:.2f} x {north - south:.2f} um, cells {cell_area:.1f} um2, "
                f"macros {macro_area:.1f} um2, utilization {utilization:.1f}%, aspect {aspect:.3f}")

    if stage == "final":
        if abs(utilization - target["utilization"]) >= FINAL_UTILIZATION_TOLERANCE:
            report.fault(f"final utilization {utilization:.1f}% is not the target {target['utilization']}%")
        if abs((north - south) - target["aspect"] * (east - west)) >= row_height(design["rows"]):
            report.fault(f"final aspect ratio {aspect:.4f} is not the target {target['aspect']}")
    else:
        if abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
            report.fault(f"utilization {utilization:.1f}% misses {target['utilization']}% "
                         f"by more than {UTILIZATION_TOLERANCE} points")
        if abs(aspect - target["aspect"]) > ASPECT_TOLERANCE * target["aspect"]:
            report.fault(f"aspect ratio {aspect:.3f} misses {target['aspect']}")
    check_frozen_outline(design, settings, (west, south, east, north), report)
    return west, south, east, north


def frozen_box(settings, name, report):
    """Four coordinates in um from a setting, or None with a fault."""
    words = settings.get(name, "").split()
    try:
        values = [float(word) for word in words]
    except ValueError:
        values = []
    if len(values) != 4:
        report.fault(f"{name} is not four numbers in the settings ({settings.get(name, 'missing')!r})")
        return None
    return values


def check_frozen_outline(design, settings, core, report):
    """The layout's die and core must be the settings' numbers, to the database unit."""
    if "CORE_UTILIZATION" in settings:
        report.fault("CORE_UTILIZATION is set, so the flow would size the outline from the netlist")
    for name, actual in (("DIE_AREA", design["die"]), ("CORE_AREA", core)):
        expected = frozen_box(settings, name, report)
        if expected is None:
            continue
        if any(abs(a - e) > OUTLINE_TOLERANCE_UM for a, e in zip(actual, expected)):
            report.fault(f"{name.lower().replace('_', ' ')} of the layout "
                         f"{' '.join(f'{v:.3f}' for v in actual)} is not {name} "
                         f"{' '.join(f'{v:.3f}' for v in expected)}")


def check_macros(design, level, settings, masters, core, report):
    west, south, east, north = core
    middle = (west + east) / 2
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    macros = {n: c for n, c in design["components"].items()
              if c[0] in masters and masters[c[0]]["class"] == "BLOCK"}
    boxes = {}
    for name, component in macros.items():
        master, x, y, orientation, status = component
        if status not in ("FIXED", "COVER"):
            report.fault(f"macro {name} is {status}, not fixed")
            continue
        if orientation not in ("N", "FN", "S", "FS"):
            report.fault(f"macro {name} is turned ({orientation})")
        box = placed_box(component, masters)
        boxes[name] = box
        if box[0] < west - 1e-6 or box[1] < south - 1e-6 or box[2] > east + 1e-6 or box[3] > north + 1e-6:
            report.fault(f"macro {name} lies outside the core")

        # Pins of a bank face the central channel; others keep their drawn side.
        pins_x = masters[master]["pins_x"]
        if level == "oba_slice" and pins_x:
            width = masters[master]["size"][0]
            drawn_west = sum(pins_x) / len(pins_x) < width / 2
            faces_west = drawn_west != (orientation in ("FN", "FS"))
            centre = (box[0] + box[2]) / 2
            if faces_west != (centre > middle):
                report.fault(f"bank {name} ({orientation}) turns its pins away from the central channel")
        if level == "oba_top" and master == "oba_slice" and orientation != "N":
            report.fault(f"slice {name} is {orientation}; its pins must face the spine to the north")

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.fault(f"macros {first} and {second} overlap")

    # Keep-outs: no cell within the row halo of a macro
    intruders = 0
    for name, component in design["components"].items():
        master = component[0]
        if name in macros or master not in masters or component[1] is None:
            continue
        cell = placed_box(component, masters)
        for box in boxes.values():
            if (cell[0] < box[2] + halo_x - 1e-6 and box[0] - halo_x + 1e-6 < cell[2] and
                    cell[1] < box[3] + halo_y - 1e-6 and box[1] - halo_y + 1e-6 < cell[3]):
                intruders += 1
                break
    if intruders:
        report.fault(f"{intruders} cells stand within the keep-out of a macro")

    # Slices stand in one row on the south core edge, channels at most 12 um
    if level == "oba_top":
        slices = sorted((boxes[n] for n in boxes if macros[n][0] == "oba_slice"), key=lambda b: b[0])
        if len(slices) != 4:
            report.fault(f"{len(slices)} slices are placed, 4 are needed")
        for box in slices:
            if abs(box[1] - south) > 1e-3:
                report.fault(f"a slice at x = {box[0]:.2f} um does not stand on the south core edge")
        for left, right in zip(slices, slices[1:]):
            if right[0] - left[2] > CHANNEL_MAX_UM + 1e-6:
                report.fault(f"channel of {right[0] - left[2]:.2f} um between slices is wider than {CHANNEL_MAX_UM} um")
        return slices[0][0] if slices else east
    return east


def check_pins(design, level, tables, column_east, report):
    die_west, die_south, die_east, die_north = design["die"]
    expected = set()
    for section, edge in PIN_TABLES[level].items():
        order = tables.get(section)
        if not order:
            report.fault(f"the interface specification has no pin table {section}")
            continue
        expected.update(order)
        places = []
        for name in order:
            pin = design["pins"].get(name)
            if pin is None or pin[2] is None:
                report.fault(f"pin {name} is missing or unplaced")
                continue
            kind, layer, x, y, direction = pin
            if abs(y - (die_north if edge == "north" else die_south)) > 1.0:
                report.fault(f"pin {name} is not on the {edge} edge")
            if level == "oba_top" and edge == "south" and x > column_east:
                report.fault(f"pin {name} lies east of the west column")
            places.append((x, name))
        placed = [name for x, name in sorted(places)]
        listed = [name for name in order if name in placed]
        if placed != listed:
            first = next(i for i, (a, b) in enumerate(zip(placed, listed)) if a != b)
            report.fault(f"{edge} pins leave the specified order at {placed[first]} (expected {listed[first]})")
    for name, pin in design["pins"].items():
        if pin[0] == "signal" and name not in expected:
            report.fault(f"pin {name} is in no pin order table")


def check_layers(design, level, settings, limits, report):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    number = lambda layer: int(layer[1:]) if layer and layer[1:].isdigit() else 0
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        report.fault(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit {top_layer}")
    for name, (kind, layer, x, y, direction) in design["pins"].items():
        if kind == "signal" and number(layer) > number(top_layer):
            report.fault(f"pin {name} is on {layer}, above {top_layer}")
    above = [layer for layer in design["supply_layers"] if number(layer) > number(supply_layer)]
    if above:
        report.fault(f"supply wires on {', '.join(sorted(above))}, above {supply_layer}")


def check_chains(design, level, report):
    components = design["components"]
    sinks = {}
    drivers = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port[4] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Q", "Y", "GCLK", "L", "H", "CON", "SN"):
                drivers[net] = (inst, pin)
            else:
                sinks.setdefault(net, []).append((inst, pin))

    def feeds_d(first, second):
        """Whether the QN of one flop reaches the D of another, through one gate at most."""
        driver = drivers.get(net_of.get((second, "D")))
        if driver == (first, "QN"):
            return True
        if not driver or driver[0] == "PIN":
            return False
        return any(net_of.get((driver[0], pin)) == net_of.get((first, "QN"))
                   for inst, pin in net_of if inst == driver[0])

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(16):
            if net is None:
                return None
            ports = [pin for i, pin in design["nets"][net] if i == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if not driver:
                return None
            master = components[driver[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"^(BUF|INV|HB)", master):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def reached(net):
        """Sinks of a net, looking through the buffers that repair adds."""
        found = []
        pending = [net]
        for _ in range(64):
            if not pending:
                break
            current = pending.pop()
            for inst, pin in sinks.get(current, []):
                master = components.get(inst, ("",))[0]
                if inst != "PIN" and re.match(r"^(BUF|HB)", master):
                    pending.append(net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDF")}
    seen = set()
    chains = 0
    for net, terms in design["nets"].items():
        ports = [pin for inst, pin in terms if inst == "PIN" and re.match(r"^scan_in\[\d+\]$", pin)]
        if not ports:
            continue
        flops_here = [inst for inst, pin in reached(net) if inst in scan_flops and pin == "SI"]
        if not flops_here:
            continue
        chains += 1
        order = []
        current = flops_here[0]
        while current and current not in seen:
            seen.add(current)
            order.append(current)
            following = [inst for inst, pin in reached(net_of.get((current, "QN")))
                         if inst in scan_flops and pin == "SI"]
            current = following[0] if following else None
        domains = {clock_port(inst) for inst in order}
        ends = [pin for inst, pin in reached(net_of.get((order[-1], "QN"))) if inst == "PIN"]
        report.note(f"chain {ports[0]}: {len(order)} flops, clocks {sorted(d or '?' for d in domains)}, "
                    f"ends at {ends[0] if ends else 'nothing'}")
        if len(domains) != 1 or None in domains:
            report.fault(f"chain from {ports[0]} crosses clock domains {sorted(d or '?' for d in domains)}")
        if not ends or not ends[0].startswith("scan_out"):
            report.fault(f"chain from {ports[0]} does not end at a scan_out port")
        for position, inst in enumerate(order):
            if "first_stage" not in inst:
                continue
            if position == len(order) - 1:
                report.fault(f"chain from {ports[0]} ends on synchronizer stage {inst}")
            elif not feeds_d(inst, order[position + 1]):
                report.fault(f"synchronizer stage {inst} is not followed by its second stage")
    if chains != TARGETS[level]["chains"]:
        report.fault(f"{chains} chains are stitched, {TARGETS[level]['chains']} are needed")
    missed = scan_flops - seen
    if missed:
        report.fault(f"{len(missed)} scan flops are in no chain, such as {sorted(missed)[0]}")


def vt_counts(design, masters):
    """Standard cells and SLVT cells by instance, with fill, taps and decaps left out."""
    cells = slvt = 0
    for name, component in design["components"].items():
        master = component[0]
        if master in masters and masters[master]["class"] == "BLOCK":
            continue
        if NOT_COUNTED_FOR_VT.match(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    return cells, slvt


def check_vt(design, masters, report, block=None):
    cells, slvt = vt_counts(design, masters)
    if not cells:
        report.fault("no standard cells to count for the SLVT share")
        return
    share = 100.0 * slvt / cells
    report.note(f"SLVT {slvt} of {cells} standard-cell instances ({share:.1f}%)")
    if share > SLVT_MAX_PCT:
        report.fault(f"SLVT share {share:.1f}% is above {SLVT_MAX_PCT}%")

    # Across the block each hardened slice counts once per instance
    if block:
        master, block_design = block
        instances = sum(1 for c in design["components"].values() if c[0] == master)
        block_cells, block_slvt = vt_counts(block_design, masters)
        cells += instances * block_cells
        slvt += instances * block_slvt
        share = 100.0 * slvt / cells
        report.note(f"SLVT {slvt} of {cells} standard-cell instances across the block with {instances} {master} ({share:.1f}%)")
        if share > SLVT_MAX_PCT:
            report.fault(f"SLVT share across the block {share:.1f}% is above {SLVT_MAX_PCT}%")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks a placed or routed level against its floorplan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="final: routed layout, targets as stated, SLVT share, no scan chains")
    parser.add_argument("--slice-def", help="routed slice, for the SLVT share across the block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow settings of the level")
    parser.add_argument("--limits", required=True, help="sign-off limits of the level")
    parser.add_argument("--interface", required=True, help="interface specification with the pin tables")
    parser.add_argument("--lef", action="append", default=[], required=True)
    args = parser.parse_args()

    report = Report()
    design = read_def(args.def_file)
    masters = read_lef_sizes(args.lef)
    settings = read_config(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    tables = read_pin_tables(args.interface)

    if args.stage == "placed":
        print(f"Floorplan check of {args.level}: {args.def_file}")
    else:
        print(f"Floorplan check of {args.level}, {args.stage} stage: {args.def_file}")
    core = check_outline(design, args.level, settings, masters, report, args.stage)
    column_east = check_macros(design, args.level, settings, masters, core, report)
    check_pins(design, args.level, tables, column_east, report)
    check_layers(design, args.level, settings, limits, report)

    # The routed netlist's chains are proved by the scan shift simulation.
    if args.stage == "placed":
        check_chains(design, args.level, report)
    else:
        block = ("oba_slice", read_def(args.slice_def)) if args.slice_def else None
        check_vt(design, masters, report, block)

    if report.faults:
        print(f"Floorplan check failed: {len(report.faults)} faults")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
