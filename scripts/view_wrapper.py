#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_wrapper.py    Netlist that places one abstract as its user would
# ----------------------------------------------------------------------

import argparse
import re
from collections import defaultdict
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    body = re.search(rf"^MACRO\s+{args.cell}\b(.*?)^END\s+{args.cell}", text, re.S | re.M).group(1)
    buses = defaultdict(list)
    directions = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\S+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", pin).group(1).lower()
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        buses[base].append(int(bit.group(2)) if bit else None)
        directions[base] = direction

    # Each pin of the abstract becomes a port of the same name.
    ports, declarations, connections = [], [], []
    for base, bits in sorted(buses.items()):
        ports.append(base)
        if bits == [None]:
            declarations.append(f"  {directions[base]} {base};")
        else:
            declarations.append(f"  {directions[base]} [{max(bits)}:{min(bits)}] {base};")
        connections.append(f"    .{base}({base})")
    lines = [f"module {args.cell}_user ({', '.join(ports)});", *declarations,
             f"  {args.cell} u_{args.cell} (", ",\n".join(connections), "  );", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"view_wrapper: {args.out}, {len(ports)} ports, {sum(len(bits) for bits in buses.values())} bits")


if __name__ == "__main__":
    main()
