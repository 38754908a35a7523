#!/usr/bin/env python3
"""Write an unreadable total capacitance into the first net header of a SPEF file"""

import os
import sys

path = sys.argv[1]
spoiled = path + ".spoiled"
done = False
with open(path) as source, open(spoiled, "w") as target:
    for line in source:
        if not done and line.startswith("*D_NET "):
            fields = line.split()
            line = f"{fields[0]} {fields[1]} 0.12.3\n"
            done = True
        target.write(line)
if not done:
    os.remove(spoiled)
    sys.exit(f"spoil_spef: no net header in {path}")
os.replace(spoiled, path)
print(f"spoil_spef: the first net header of {path} spoiled")
