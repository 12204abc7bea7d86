#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py    Scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7")
CLOCK_GATE = re.compile(r"^ICGx")


class ChainError(Exception):
    pass


# ====================================================================
# Netlist reading
# ====================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(\{[^}]*\}|" + NET + r")?\s*\)", re.S)
ELEMENT = re.compile(NET)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, module=None, block_outputs=None):
        self.block_outputs = block_outputs or {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not modules:
            raise ChainError(f"{path}: no module found")
        chosen = [item for item in modules if module is None or plain(item[0]) == module]
        if not chosen:
            raise ChainError(f"{path}: no module {module}")
        self.name = plain(chosen[-1][0])
        body = chosen[-1][2]

        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for statement in body.split(";"):
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                names = [plain(name)]
                if high is not None:
                    step = 1 if int(high) >= int(low) else -1
                    names = [f"{plain(name)}[{bit}]" for bit in range(int(low), int(high) + step, step)]
                (self.outputs if direction == "output" else self.inputs).update(names)
                continue
            if re.match(r"^\s*assign\b", statement):
                raise ChainError(f"{path}: assign statements are not read: {statement.strip()}")
            if re.match(r"^\s*wire\b", statement) or not statement.strip():
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                continue
            cell, name, connections = instance.groups()
            name = plain(name)
            self.cells[name] = plain(cell)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                pin = plain(pin)
                bits = [(pin, net)]
                if net.startswith("{"):
                    elements = ELEMENT.findall(net)
                    bits = [(f"{pin}[{len(elements) - 1 - place}]", element)
                            for place, element in enumerate(elements)]
                for bit, element in bits:
                    if not element or "'" in element:
                        continue
                    element = plain(element)
                    pins[bit] = element
                    if self.is_output(name, pin):
                        self.drivers[element] = (name, bit)
                    else:
                        self.loads.setdefault(element, []).append((name, bit))
            self.pins[name] = pins

    def is_output(self, instance, pin):
        cell = self.cells[instance]
        if cell in self.block_outputs:
            return pin in self.block_outputs[cell]
        if cell.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS


# ====================================================================
# Chain tracing
# ====================================================================

def scan_sinks(netlist, net, port_chains):
    # Sinks of the scan path reached through buffers and inverters
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs and current.startswith("scan_out["):
            sinks.append(("port", current, None, inversions))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append(("flop", instance, None, inversions))
            elif cell in port_chains and pin.startswith("scan_in["):
                sinks.append(("block", instance, pin, inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((netlist.pins[instance]["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((netlist.pins[instance]["Y"], inversions + 1))
    return sinks


def root_port(netlist, net, through_gates):
    # Port behind a buffer, inverter or clock-gate tree, and its inversions
    inversions = 0
    for _ in range(200):
        if net in netlist.inputs:
            return net, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        instance, _pin = driver
        cell = netlist.cells[instance]
        if BUFFER.match(cell):
            net = netlist.pins[instance]["A"]
        elif INVERTER.match(cell):
            net = netlist.pins[instance]["A"]
            inversions += 1
        elif through_gates and CLOCK_GATE.match(cell):
            net = netlist.pins[instance]["CLK"]
        else:
            return None, inversions
    return None, inversions


def trace(netlist, port_chains):
    chains = []
    visited = set()
    enable_cache = {}
    ports = sorted((name for name in netlist.inputs if re.match(r"^scan_in\[\d+\]$", name)),
                   key=lambda name: int(name[8:-1]))
    for port in ports:
        index = int(port[8:-1])
        net = port
        length = 0
        inversions = 0
        blocks = []
        clocks = set()
        first = None
        last = None
        while True:
            sinks = scan_sinks(netlist, net, port_chains)
            where = last or port
            if not sinks:
                raise ChainError(f"chain {index}: the scan path ends after {where}, on net {net}")
            if len(sinks) > 1:
                names = ", ".join(sink[1] + (f".{sink[2]}" if sink[2] else "") for sink in sinks)
                raise ChainError(f"chain {index}: the scan path forks after {where}, to {names}")
            kind, name, pin, path_inversions = sinks[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ChainError(f"chain {index}: {port} reaches {name}")
                break
            if kind == "block":
                block_chain = port_chains[netlist.cells[name]][int(pin[8:-1])]
                length += block_chain["length"]
                inversions += block_chain["parity"]
                clocks.add(block_chain["clock"])
                blocks.append(f"{name}.{pin}")
                out_pin = "scan_out" + pin[7:]
                if out_pin not in netlist.pins[name]:
                    raise ChainError(f"chain {index}: {name}.{out_pin} is not connected")
                net = netlist.pins[name][out_pin]
                last = f"{name}.{out_pin}"
                continue
            if name in visited:
                raise ChainError(f"chain {index}: {name} is reached a second time")
            visited.add(name)
            pins = netlist.pins[name]
            enable = pins.get("SE")
            if enable not in enable_cache:
                enable_cache[enable] = root_port(netlist, enable, False)
            if enable_cache[enable][0] != "scan_en" or enable_cache[enable][1] % 2:
                raise ChainError(f"chain {index}: SE of {name} is not driven by scan_en")
            clock, _ = root_port(netlist, pins.get("CLK"), True)
            clocks.add(clock or "unknown")
            length += 1
            inversions += 1
            first = first or name
            last = name
            net = pins.get("QN")
            if net is None:
                raise ChainError(f"chain {index}: QN of {name} is not connected")
        if length == 0:
            raise ChainError(f"chain {index}: no flop between {port} and scan_out[{index}]")
        if len(clocks) != 1:
            raise ChainError(f"chain {index}: flops on more than one clock ({', '.join(sorted(clocks))})")
        chains.append({"index": index, "length": length, "parity": inversions % 2,
                       "clock": clocks.pop(), "first": first, "last": last, "blocks": blocks})

    flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    outside = sorted(flops - visited)
    if outside:
        raise ChainError(f"{len(outside)} scan flops are on no chain, {outside[0]} first")
    return chains


# ====================================================================
# Broken copy
# ====================================================================

# The SI pin of the middle flop of one chain is moved to the net that the
# flop two places before it drives, so that one flop drops out of the
# chain and the scan path forks.
def spell(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", name) else "\\" + name + " "


def break_chain(path, netlist, chains, index, output):
    chain = next((item for item in chains if item["index"] == index), None)
    if chain is None or chain["blocks"]:
        raise ChainError(f"chain {index} is not a chain of flops of this level")
    order = []
    net = f"scan_in[{index}]"
    while len(order) < chain["length"]:
        name = scan_sinks(netlist, net, {})[0][1]
        order.append(name)
        net = netlist.pins[name]["QN"]
    middle = len(order) // 2
    target = order[middle]
    new_net = netlist.pins[order[middle - 2]]["QN"]
    old_net = netlist.pins[target]["SI"]

    with open(path) as handle:
        text = handle.read()
    escaped = "\\" + target + " " if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", target) else target
    start = text.find(" " + escaped)
    end = text.find(";", start)
    if start < 0 or end < 0:
        raise ChainError(f"{target} not found in {path}")
    statement = text[start:end]

    changed, count = re.subn(r"\.SI\(\s*" + re.escape(spell(old_net)) + r"\s*\)",
                             ".SI(" + spell(new_net) + ")", statement)
    if count != 1:
        raise ChainError(f"SI of {target} not found in {path}")
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    return target, old_net, new_net


def live_macro_enable(path, netlist, instance, output):
    if instance not in netlist.pins or "ce_in" not in netlist.pins[instance]:
        raise ChainError(f"no macro {instance} with a ce_in pin in {path}")
    first = scan_sinks(netlist, "scan_in[0]", {})[0][1]
    new_net = netlist.pins[first]["QN"]
    old_net = netlist.pins[instance]["ce_in"]

    with open(path) as handle:
        text = handle.read()
    start = text.find(" " + spell(instance))
    end = text.find(";", start)
    if start < 0 or end < 0:
        raise ChainError(f"{instance} not found in {path}")
    statement = text[start:end]
    changed, count = re.subn(r"\.ce_in\(\s*" + re.escape(spell(old_net)) + r"\s*\)",
                             ".ce_in(" + spell(new_net) + ")", statement)
    if count != 1:
        raise ChainError(f"ce_in of {instance} not found in {path}")
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    return old_net, new_net


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--module", help="module to read (default: the last one)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=JSON",
                        help="chains of a hardened block, as written by this script")
    parser.add_argument("--chains", type=int, help="number of chains required")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--plusargs", help="write the chains as simulator plusargs here")
    parser.add_argument("--break-chain", type=int, metavar="INDEX",
                        help="write a copy with one SI pin of this chain moved, to --output")
    parser.add_argument("--live-macro-enable", metavar="INSTANCE",
                        help="write a copy whose macro INSTANCE takes ce_in from the first flop of chain 0, "
                             "to --output")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    port_chains = {}
    block_outputs = {}
    for item in arguments.block:
        cell, path = item.split("=", 1)
        with open(path) as handle:
            block = json.load(handle)
        port_chains[cell] = {chain["index"]: chain for chain in block["chains"]}
        block_outputs[cell] = set(block["outputs"])

    try:
        netlist = Netlist(arguments.netlist, arguments.module, block_outputs)
        chains = trace(netlist, port_chains)
        if arguments.break_chain is not None:
            target, old_net, new_net = break_chain(arguments.netlist, netlist, chains,
                                                   arguments.break_chain, arguments.output)
            print(f"{arguments.output}: SI of {target} moved from {old_net} to {new_net}")
            return 0
        if arguments.live_macro_enable is not None:
            old_net, new_net = live_macro_enable(arguments.netlist, netlist, arguments.live_macro_enable,
                                                 arguments.output)
            print(f"{arguments.output}: ce_in of {arguments.live_macro_enable} moved from {old_net} to {new_net}")
            return 0
    except ChainError as error:
        print(f"SCAN FAIL {arguments.netlist}: {error}")
        return 1

    for chain in chains:
        through = f", through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"chain {chain['index']:2d}  length {chain['length']:5d}  parity {chain['parity']}  "
              f"clock {chain['clock']}{through}")
    if arguments.chains is not None and len(chains) != arguments.chains:
        print(f"SCAN FAIL {arguments.netlist}: {len(chains)} chains, {arguments.chains} required")
        return 1

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"module": netlist.name, "outputs": sorted(netlist.outputs), "chains": chains}, handle, indent=1)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                handle.write(f"+length{chain['index']}={chain['length']} +parity{chain['index']}={chain['parity']}\n")
    print(f"SCAN TRACE {netlist.name}: {len(chains)} chains, {sum(c['length'] for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
