#!/usr/bin/env python3
"""Replace the global route's congestion report by one that lists gcell edges over capacity"""

import sys

path, count = sys.argv[1], int(sys.argv[2])
with open(path) as report:
    text = report.read()
if "gcell_edges_over_capacity" not in text and "violation type:" not in text:
    sys.exit(f"congestion_edges: {path} neither lists nor counts gcell edges")
entries = []
for index in range(count):
    x = 100.0 + 7.2 * index
    entries.append(
        "violation type: Vertical congestion\n"
        "\tsrcs: net:fault_net\n"
        "\tcomment: capacity:14 usage:15 congestion:1\n"
        f"\tbbox = ({x:.4f}, 360.0000) - ({x + 7.2:.4f}, 367.2000) on Layer -\n"
    )
with open(path, "w") as report:
    report.write("".join(entries))
print(f"congestion_edges: {path} now lists {count} gcell edges over capacity")
