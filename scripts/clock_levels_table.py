#!/usr/bin/env python3
# Clock tree levels side by side

import argparse
import re
import sys

HEADER_LINES = (
    "Clock trees of ", "Parasitics from ", "Arrivals are late", "A cell's delay runs",
    "its input (wire_ns)", "in_slew the slew", "cell that the constraints",
)
PATH_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+(-|[\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)$")
LEVEL_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)/([\d.]+)/(\d+)\s+([\d.]+)/([\d.]+)\s+(-?[\d.]+)/(-?[\d.]+)\s+"
                       r"(-?[\d.]+)/(-?[\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(.+)$")
SINK_ROW = re.compile(r"^sinks\s+(\d+)\s+-\s+-\s+(-?[\d.]+)/(-?[\d.]+)\s+\S+\s+([\d.]+)$")
SRAM_ROW = re.compile(r"^(\S+/[AB]_CLK)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s+([-+][\d.]+)$")
INSERTION = re.compile(r"^Insertion at (\d+) flop and SRAM clock pins: mean ([\d.]+) ns, min ([\d.]+) ns, "
                       r"max ([\d.]+) ns, spread ([\d.]+) ns$")
LEAVES = re.compile(r"^Leaves: (\d+), (.+)$")
PER_LEAF = re.compile(r"^Sinks per leaf: min (\d+), mean ([\d.]+), max (\d+) \((.+)\)$")
SPAN = re.compile(r"^Leaf net half-perimeter: mean ([\d.]+) um, max ([\d.]+) um\. "
                  r"Sink diameter: mean ([\d.]+) um, max ([\d.]+) um$")


def pairs(text):
    result = []
    for item in text.split(", "):
        name, count = item.rsplit(" ", 1)
        result.append((name, int(count)))
    return result


def parse(path):
    groups, srams = {}, []
    group, section, passed = None, None, False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = None
            if line == "" or line.startswith(HEADER_LINES) or line.startswith("Early: "):
                continue
            if line.startswith("FAIL"):
                raise ValueError(f"{path}:{number}: the report failed: {line}")
            if line.startswith("PASS: "):
                passed = True
                continue
            if match := re.match(r"^Tree of (\w+): port (\S+), root (\S+), tree root net (\S+)$", line):
                group = groups.setdefault(match[1], {"port": match[2], "root_net": match[4], "path": [], "levels": []})
                continue
            if line in ("Path from the port", "Levels", "SRAM clock pins"):
                section = line
                continue
            if re.match(r"^(pin|level)\s", line) or re.match(r"^\s+min/mean/max", line):
                continue
            if section == "Path from the port" and (match := PATH_ROW.match(line)):
                group["path"].append({"pin": match[1], "cell": match[2], "fanout": int(match[3]), "wire_um": float(match[4]),
                                      "delay": float(match[8]), "arrival": float(match[9])})
                continue
            if section == "Levels" and (match := LEVEL_ROW.match(line)):
                group["levels"].append({"level": int(match[1]), "cells": int(match[2]), "fanout_mean": float(match[4]),
                                        "fanout_max": int(match[5]), "wire_mean": float(match[6]), "wire_max": float(match[7]),
                                        "delay_mean": float(match[10]), "delay_max": float(match[11]),
                                        "masters": pairs(match[14])})
                continue
            if section == "Levels" and (match := SINK_ROW.match(line)):
                group["last_wire"] = (float(match[2]), float(match[3]))
                continue
            if section == "SRAM clock pins" and (match := SRAM_ROW.match(line)):
                srams.append({"pin": match[1], "group": match[2], "depth": int(match[3]), "leaf_cell": match[5],
                              "fanout": int(match[6]), "arrival": float(match[7]), "early": float(match[10])})
                continue
            if match := re.match(r"^Sinks: (.+)$", line):
                group["sinks"] = pairs(match[1])
            elif match := re.match(r"^Sink depth in cells below the tree root: (.+)$", line):
                group["depths"] = [int(item.split(":")[0]) for item in match[1].split(", ")]
            elif match := INSERTION.match(line):
                group["insertion"] = {"mean": float(match[2]), "min": float(match[3]), "max": float(match[4])}
            elif match := LEAVES.match(line):
                group["leaves"] = int(match[1])
                group["leaf_masters"] = pairs(match[2])
            elif match := re.match(r"^Leaf level: (.+)$", line):
                group["leaf_levels"] = match[1]
            elif match := PER_LEAF.match(line):
                group["per_leaf"] = float(match[2])
            elif match := SPAN.match(line):
                group["span"] = tuple(float(match[i]) for i in range(1, 5))
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line}")
    if not passed:
        raise ValueError(f"{path}: no PASS line, the report is incomplete")
    return groups, srams


def short(master):
    return master.removeprefix("sg13g2_")


def main_masters(masters, count=2):
    ranked = sorted(masters, key=lambda item: -item[1])[:count]
    return ", ".join(f"{short(name)} {number}" for name, number in ranked)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def summary(runs, groups):
    figures = [
        ("Balance buffers", lambda g: sum(row["pin"].startswith("clock_balance_") for row in g["path"])),
        ("Tree root arrival, ns", lambda g: f"{g['path'][-1]['arrival']:.3f}"),
        ("Levels below the root", lambda g: " to ".join(sorted({str(min(g["depths"])), str(max(g["depths"]))}))),
        ("Tree cells", lambda g: sum(level["cells"] for level in g["levels"])),
        ("Root to mean sink, ns", lambda g: f"{g['insertion']['mean'] - g['path'][-1]['arrival']:.3f}"),
        ("Leaves", lambda g: g["leaves"]),
        ("Main leaf cell", lambda g: main_masters(g["leaf_masters"], 1)),
        ("Deepest level delay, mean, ns", lambda g: f"{g['levels'][-1]['delay_mean']:.3f}"),
        ("Sinks per leaf, mean", lambda g: f"{g['per_leaf']:.2f}"),
        ("Leaf half-perimeter, mean/max, um", lambda g: f"{g['span'][0]:.0f}/{g['span'][1]:.0f}"),
        ("Sink diameter, mean/max, um", lambda g: f"{g['span'][2]:.0f}/{g['span'][3]:.0f}"),
        ("Insertion, mean, ns", lambda g: f"{g['insertion']['mean']:.3f}"),
        ("Insertion, max, ns", lambda g: f"{g['insertion']['max']:.3f}"),
    ]
    header = ["Figure"] + [f"{group} {label}" for group in groups for label, _ in runs]
    rows = [[name] + [value(trees[group]) for group in groups for _, (trees, _) in runs] for name, value in figures]
    return table(header, rows)


def levels(runs, group):
    depth = max(len(groups[group]["levels"]) for _, (groups, _) in runs)
    header = ["Level"]
    for label, _ in runs:
        header += [f"{label} cells", f"{label} kinds", f"{label} wire um", f"{label} delay ns"]
    rows = []
    for index in range(depth):
        row = [str(index + 1)]
        for _, (groups, _) in runs:
            tree = groups[group]["levels"]
            if index < len(tree):
                level = tree[index]
                row += [level["cells"], main_masters(level["masters"]), f"{level['wire_mean']:.0f}",
                        f"{level['delay_mean']:.3f}/{level['delay_max']:.3f}"]
            else:
                row += ["", "", "", ""]
        rows.append(row)
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Set the clock tree level reports of several runs side by side.")
    parser.add_argument("reports", nargs="+", metavar="LABEL=REPORT", help="functional mode report of clock_tree_levels.tcl")
    parser.add_argument("--groups", nargs="+", default=["g0", "g1", "g2", "fabric"])
    args = parser.parse_args()
    runs = []
    try:
        for item in args.reports:
            label, _, path = item.partition("=")
            if not path:
                raise ValueError(f"give LABEL=REPORT, not {item}")
            print(f"Reading {path} as {label}", file=sys.stderr)
            runs.append((label, parse(path)))
        for label, (groups, _) in runs:
            missing = [group for group in args.groups if group not in groups]
            if missing:
                raise ValueError(f"{label} has no tree of {', '.join(missing)}")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    print(summary(runs, args.groups) + "\n")
    for group in args.groups:
        print(f"Levels of {group}\n")
        print(levels(runs, group) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
