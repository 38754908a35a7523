#!/usr/bin/env python3
"""Write a count of router violations into the detailed route's count file"""

import sys

path, count = sys.argv[1], int(sys.argv[2])
with open(path) as report:
    lines = report.read().splitlines()
if not any(line.split()[:1] == ["router_violations"] for line in lines):
    sys.exit(f"router_count: no router_violations line in {path}")
lines = [f"router_violations {count}" if line.split()[:1] == ["router_violations"] else line for line in lines]
with open(path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"router_count: {path} now counts {count} router violations")
