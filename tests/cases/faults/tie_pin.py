#!/usr/bin/env python3
"""Tie one pin of the named instances of a netlist to a constant"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("pin")
parser.add_argument("value", choices=["0", "1"])
parser.add_argument("instance", help="regular expression for the instance names")
parser.add_argument("--count", type=int, default=1, help="instances expected")
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

# Match an instance statement up to its semicolon, and the pin inside it
statement = re.compile(r"^\s*\w+\s+(\\?\S+)\s+\(([^;]*);", re.M)
tied = []


def tie(match):
    name = match.group(1).lstrip("\\")
    if not re.fullmatch(args.instance, name):
        return match.group(0)
    body, count = re.subn(r"\.%s\([^)]*\)" % re.escape(args.pin), ".%s(1'b%s)" % (args.pin, args.value), match.group(2))
    if count != 1:
        return match.group(0)
    tied.append(name)
    return match.group(0).replace(match.group(2), body)


text = statement.sub(tie, text)
if len(tied) != args.count:
    sys.exit(f"tie_pin: {len(tied)} instances with pin {args.pin} match {args.instance}, {args.count} expected")
with open(args.netlist, "w") as netlist:
    netlist.write(text)
for name in tied:
    print(f"tie_pin: {name} {args.pin} tied to {args.value}")
