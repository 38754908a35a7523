#!/usr/bin/env python3
"""Remove the definition of a clock from an SDC, in place"""

import re
import sys

path, clock = sys.argv[1], sys.argv[2]
with open(path) as sdc:
    text = sdc.read()
text, count = re.subn(rf"^create_clock -name {re.escape(clock)} [^\n]*\n", "", text, flags=re.M)
if count != 1:
    sys.exit(f"drop_clock: no create_clock of {clock} in {path}")
with open(path, "w") as sdc:
    sdc.write(text)
print(f"drop_clock: clock {clock} removed from {path}")
