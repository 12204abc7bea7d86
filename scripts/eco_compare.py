#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_compare.py    Netlist comparison for a functional ECO
# ----------------------------------------------------------------------

"""Compare two synthesized netlists of one design and write the edits that
turn a routed database of the old one into the new one.

Every register, macro pin and output port is an endpoint. An endpoint
whose function differs, or that is new, is changed: its cone is copied from
the new netlist down to nets that the old netlist also has with the same
function, and to the outputs of registers, macros and ports. Functions are
compared by simulation over random settings of the sources, together with
the set of sources in each cone. The edits name existing objects by the
routed netlist's names.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIES = {"TIEHIx1_ASAP7_75t_R": ("H", 1), "TIELOx1_ASAP7_75t_R": ("L", 0)}


# ======================================================================
# Readers
# ======================================================================

def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    """A flat gate-level module: ports, instances and their connections."""

    def __init__(self, path, directions):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, _, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = unescape(name)
                    if msb is None:
                        self.ports[name] = kind
                    else:
                        high, low = int(msb), int(lsb)
                        widths[name] = (high, low)
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            else:
                self._instance(statement, widths)

    def _instance(self, statement, widths):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        name = unescape(name)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [unescape(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = unescape(value)
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            direction = self.direction(cell, pin)
            if direction is None:
                raise SystemExit(f"no direction for {cell}/{pin}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def direction(self, cell, pin):
        directions = self.directions.get(cell, {})
        return directions.get(pin, directions.get(pin.split("[")[0]))

    def is_sequential(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.match(cell)) or cell not in TIES and not cell.endswith("_ASAP7_75t_R") \
            and not cell.endswith("_ASAP7_75t_L") and not cell.endswith("_ASAP7_75t_SL")


def register_stem(name):
    """Name of a register without the cell-type suffix that synthesis adds."""
    return name.split("$", 1)[0]


# ======================================================================
# Cone signatures
# ======================================================================

def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Signatures:
    """Values of every net over random settings of the cones' sources.

    Register outputs, macro outputs and input ports are the sources, each
    named by the register or port, so both netlists see the same settings.
    Two nets with equal values compute the same function, with a chance of
    a miss that falls with the number of settings. The equivalence proof
    of the result settles it.
    """

    leaves = {}

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}
        self.supports = {}

    def source(self, key):
        seed = int(hashlib.sha1(key.encode()).hexdigest()[:16], 16)
        return random.Random(seed).getrandbits(self.width)

    def leaf(self, key):
        index = Signatures.leaves.setdefault(key, len(Signatures.leaves))
        return 1 << index

    def same(self, net, other, other_net):
        """Equal values over the settings and the same sources in the cone.

        A condition that the settings seldom meet, such as a decoded
        address, can hide a difference in the values; a source that only
        one cone reads shows it.
        """
        return self.net(net) == other.net(other_net) and self.supports[net] == other.supports[other_net]

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        support = 0
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = self.mask
        elif net in netlist.ports and netlist.ports[net] == "input":
            value = self.source(f"port {net}")
            support = self.leaf(f"port {net}")
        elif net not in netlist.driver:
            value = 0
        else:
            name, pin = netlist.driver[net]
            cell, pins = netlist.instances[name]
            if cell in TIES:
                value = self.mask if TIES[cell][1] else 0
            elif netlist.is_sequential(name):
                key = f"out {register_stem(name)} {pin}"
                value = self.source(key)
                support = self.leaf(key)
            else:
                function = self.functions[cell][pin]
                inputs = {}
                for input_pin, input_net in pins.items():
                    if netlist.direction(cell, input_pin) == "OUTPUT":
                        continue
                    inputs[input_pin] = self.net(input_net)
                    support |= self.supports[input_net]
                value = eval(function, {}, inputs) & self.mask
        self.memo[net] = value
        self.supports[net] = support
        return value


def endpoints(netlist):
    """Each register input, macro input and output port with its net."""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if not netlist.is_sequential(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(cell, pin) == "OUTPUT":
                continue
            if pin in ("CLK", "SE", "SI") and SEQUENTIAL.match(cell):
                continue
            points[(register_stem(name), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output" and port in netlist.loads or kind == "output":
            points[("port", port)] = port
    return points


# ======================================================================
# Edits
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--routed", required=True, help="netlist of the routed release database")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--settings", type=int, default=1 << 18, help="random settings of the sources")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="edits, as commands for the layout tool")
    parser.add_argument("--summary", required=True, help="JSON summary of the edits")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    functions = read_liberty_functions(args.liberty)
    old_signatures = Signatures(old, functions, args.settings)
    new_signatures = Signatures(new, functions, args.settings)
    old_points = endpoints(old)
    new_points = endpoints(new)

    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
        elif not new_signatures.same(net, old_signatures, old_points[key]):
            changed.append(key)
    removed = sorted(set(old_points) - set(new_points))

    # Nets of the old netlist by cone, where the routed database still has
    # the net with the same driver.
    reusable = defaultdict(list)
    for net, (name, pin) in old.driver.items():
        if routed.driver.get(net) == (name, pin):
            reusable[old_signatures.net(net)].append(net)

    def reusable_net(net):
        for candidate in reusable.get(new_signatures.net(net), []):
            if new_signatures.same(net, old_signatures, candidate):
                return candidate
        return None

    routed_registers = {}
    for name in routed.instances:
        if routed.is_sequential(name):
            routed_registers[register_stem(name)] = name

    # Input ports go through their input buffer in the routed database.
    def routed_port_net(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            cell, pins = routed.instances[name]
            if cell.startswith("BUF"):
                return pins["Y"]
        return port

    new_cells = {}
    new_nets = {}
    counter = [0]
    commands = []

    def map_net(net):
        """Routed-database net that carries the new netlist's net."""
        if net in new_nets:
            return new_nets[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit("constant nets must come from tie cells")
        if net in new.ports and new.ports[net] == "input":
            result = routed_port_net(net)
        elif net in new.driver and not new.is_sequential(new.driver[net][0]) and reusable_net(net):
            result = reusable_net(net)
        elif net in new.driver and new.is_sequential(new.driver[net][0]):
            name, pin = new.driver[net]
            stem = register_stem(name)
            if stem in routed_registers:
                result = routed.instances[routed_registers[stem]][1][pin]
            else:
                result = f"{args.prefix}net_{len(new_nets)}"
                commands.append(("net", result))
                new_nets[net] = result
                copy_register(name)
                return result
        else:
            name, pin = new.driver[net]
            counter[0] += 1
            result = f"{args.prefix}net_{len(new_nets)}"
            new_nets[net] = result
            commands.append(("net", result))
            copy_gate(name)
            return result
        new_nets[net] = result
        return result

    def copy_gate(name):
        if name in new_cells:
            return
        cell, pins = new.instances[name]
        instance = f"{args.prefix}cell_{len(new_cells)}"
        new_cells[name] = instance
        commands.append(("inst", instance, cell))
        for pin, net in sorted(pins.items()):
            commands.append(("connect", instance, pin, map_net(net)))

    registers_added = []

    def copy_register(name):
        if name in new_cells:
            return
        cell, pins = new.instances[name]
        new_cells[name] = name
        registers_added.append({"name": name, "cell": args.scan_cell, "synthesized_cell": cell,
                                "clock": pins["CLK"]})
        commands.append(("inst", name, args.scan_cell))
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            commands.append(("connect", name, pin, map_net(net)))

    # Changed endpoints take their new cones.
    rewired = []
    for key in changed:
        stem, pin = key
        if stem == "port":
            raise SystemExit(f"output port {pin} changed; not handled")
        net = new_points[key]
        if stem in routed_registers:
            instance = routed_registers[stem]
            commands.append(("reconnect", instance, pin, map_net(net)))
            rewired.append(f"{instance}/{pin}")
        else:
            owner = [name for name in new.instances if register_stem(name) == stem][0]
            copy_register(owner)

    # Edits, as commands of the layout tool's database
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_compare.py from the synthesized netlists; do not edit.\n\n")
        handle.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n\n")
        for command in commands:
            if command[0] == "net":
                handle.write(f"odb::dbNet_create $eco_block {{{command[1]}}}\n")
        for command in commands:
            if command[0] == "inst":
                handle.write(f"odb::dbInst_create $eco_block [$eco_db findMaster {command[2]}] "
                             f"{{{escape(command[1])}}}\n")
        for register in registers_added:
            handle.write(f"lappend eco_registers [list {{{escape(register['name'])}}} {register['clock']}]\n")
        for command in commands:
            if command[0] in ("connect", "reconnect"):
                _, instance, pin, net = command
                handle.write(f"eco_connect {{{escape(instance)}}} {pin} {{{escape(net)}}}\n")

    summary = {
        "endpoints_changed": [f"{stem}/{pin}" for stem, pin in changed],
        "endpoints_removed": [f"{stem}/{pin}" for stem, pin in removed],
        "registers_added": registers_added,
        "gates_added": len([c for c in commands if c[0] == "inst"]) - len(registers_added),
        "register_pins_rewired": rewired,
        "nets_added": len([c for c in commands if c[0] == "net"]),
        "new_cells": {value: key for key, value in new_cells.items()},
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"endpoints changed {len(changed)}, removed {len(removed)}; registers added "
          f"{len(registers_added)}, gates added {summary['gates_added']}, nets added "
          f"{summary['nets_added']}, register pins rewired {len(rewired)}")
    if removed:
        print("removed endpoints:", ", ".join(summary["endpoints_removed"][:20]))


def escape(name):
    """Database name: brackets inside a name are escaped."""
    if re.search(r"\[\d+\]$", name) and "$" not in name and name.count("[") == 1:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


if __name__ == "__main__":
    main()
