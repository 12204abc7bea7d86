#!/usr/bin/env python3
# ----------------------------------------------------------------------
# damage_lef.py    Slice abstract with a wrong size, pin and obstruction
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()

# Outline 1 um narrower
text = re.sub(r"SIZE 107\.244 BY", "SIZE 106.244 BY", text, count=1)

# key_valid moved 2 um to the west along the north edge
text = re.sub(r"(PIN key_valid\b.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)",
              lambda match: f"{match.group(1)}{float(match.group(2)) - 2:.3f}{match.group(3)}{float(match.group(4)) - 2:.3f}",
              text, count=1, flags=re.S)

# No obstruction on M3
head, obstructions = text.split("  OBS", 1)
obstructions = re.sub(r"\n\s*LAYER M3 ;\n\s*RECT[^\n]*", "", obstructions, count=1)
text = head + "  OBS" + obstructions

Path(sys.argv[2]).write_text(text)
