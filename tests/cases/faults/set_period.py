#!/usr/bin/env python3
"""Give a clock of an SDC another period, in place"""

import re
import sys

path, clock, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(path) as sdc:
    text = sdc.read()
text, count = re.subn(rf"^(create_clock -name {re.escape(clock)} -period )\S+", rf"\g<1>{period:.4f}", text, flags=re.M)
if count != 1:
    sys.exit(f"set_period: no create_clock of {clock} in {path}")
with open(path, "w") as sdc:
    sdc.write(text)
print(f"set_period: clock {clock} of {path} now has a period of {period:g} ns")
