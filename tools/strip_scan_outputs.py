#!/usr/bin/env python3
# ----------------------------------------------------------------------
# strip_scan_outputs.py    Netlist copy without scan_out ports
# ----------------------------------------------------------------------

# The equivalence proof compares functional mode only. The RTL ties
# scan_out low while the netlist drives it from the chains, so the port
# leaves both sides; its wires stay in the netlist as plain nets.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
kept = ", ".join(p for p in ports if p != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"{source}: expected one scan_out declaration, found {count}")
open(target, "w").write(text)
