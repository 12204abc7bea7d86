#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_frozen.py    Frozen-layout table of the functional ECO
# ----------------------------------------------------------------------

"""Write the [frozen] table of the release 1.1 configuration from the
functional ECO's report: the start database, what is kept, and the cells
and flops that the ECO removed or added, which are the only exceptions."""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_report(path):
    removed = []
    registers = []
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("removed cells:"):
                section = "removed"
                continue
            if text.startswith("clock leaves of the new registers:"):
                section = "registers"
                continue
            if not text.startswith("  "):
                section = None
                continue
            if section == "removed":
                removed.append(unescape(text.strip()))
            elif section == "registers":
                match = re.match(r"\s+(\S+) <- (\S+)$", text)
                if not match:
                    sys.exit(f"{path}: unread line: {text}")
                registers.append(unescape(match.group(1)))
    if not removed or not registers:
        sys.exit(f"{path}: no removed cells or no new registers")
    return sorted(removed), sorted(registers)


def toml_list(names, indent):
    lines = []
    for name in names:
        lines.append(f'{indent}"{name}",')
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report of the functional ECO stage")
    parser.add_argument("--start", required=True, help="start layout, as the configuration names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed, registers = read_report(args.report)
    text = f'''# ----------------------------------------------------------------------
# oba_top_eco_frozen.toml    Frozen layout of release 1.1, generated
# ----------------------------------------------------------------------

# Written by scripts/eco_frozen.py from the report of the functional ECO;
# make eco-frozen writes it again, and make signoff compares.
# Removed cells: {len(removed)}. New registers: {len(registers)}.

[frozen]
start  = "{args.start}"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells listed are the release 1.0 gates that only the old cones of the changed registers used, removed as dead, and the new registers of release 1.1, clocked from existing leaves of their domain's tree"
except = [
  # Gates of the old cones, dead after the new cones were connected
{toml_list(removed, "  ")}
  # New registers of release 1.1
{toml_list(registers, "  ")}
]
'''
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {len(removed)} removed cells, {len(registers)} new registers")


if __name__ == "__main__":
    main()
