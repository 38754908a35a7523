#!/usr/bin/env python3
"""Turn the first coefficient bank of a placed DEF to R90, which the floorplan forbids"""

import re
import sys

path = sys.argv[1]
with open(path) as layout:
    text = layout.read()
pattern = re.compile(r"(RM_IHPSG13_1P_512x64_c2_bm_bist \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \)) N ")
text, count = pattern.subn(r"\1 E ", text, count=1)
if count != 1:
    sys.exit(f"turn_macro: no coefficient bank facing north in {path}")
with open(path, "w") as layout:
    layout.write(text)
print(f"turn_macro: one coefficient bank of {path} turned to R90")
