#!/usr/bin/env python3
"""Move a pin of an abstract LEF to the north edge, or remove it, in place"""

import re
import sys

path, pin, action = sys.argv[1], sys.argv[2], sys.argv[3]
with open(path) as lef:
    text = lef.read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not block or not size:
    sys.exit(f"move_pin: no pin {pin} or no SIZE in {path}")
if action == "remove":
    text = text[: block.start()] + text[block.end() :]
elif action == "north":
    width, height = float(size.group(1)), float(size.group(2))

    def north(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        across, deep = sorted((x1 - x0, y1 - y0))
        return f"RECT  {width / 2:g} {height - deep:g} {width / 2 + across:g} {height:g} ;"

    moved = re.sub(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", north, block.group(0))
    text = text[: block.start()] + moved + text[block.end() :]
else:
    sys.exit(f"move_pin: action is remove or north, not {action}")
with open(path, "w") as lef:
    lef.write(text)
print(f"move_pin: {pin} of {path} {'removed' if action == 'remove' else 'moved to the north edge'}")
