#!/usr/bin/env python3
# Scan chain table for the tester

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def lockup_places(netlist_path, latches):
    """For each lockup latch, the instance that drives its D pin, through buffers."""
    with open(netlist_path) as netlist:
        text = netlist.read()
    drivers, inputs = {}, {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pins)
        if name in latches:
            inputs[name] = pins.get("D")
    places = {}
    for latch in latches:
        net = inputs.get(latch)
        for _ in range(32):
            if net not in drivers:
                break
            name, cell, pins = drivers[net]
            if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                net = pins.get("A")
                continue
            places[latch] = name
            break
    return places


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains as a table: group, ports, length, first and last flop, lockup latches.")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the stitching")
    parser.add_argument("--netlist", required=True, help="routed netlist, to place the lockup latches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    latches = {latch for chain in chains for latch in chain["lockup"]}
    places = lockup_places(args.netlist, latches)
    problems = []
    rows = []
    for chain in sorted(chains, key=lambda item: item["index"]):
        cells = chain["cells"]
        if len(cells) != chain["length"]:
            problems.append(f"chain {chain['index']} lists {len(cells)} flops for a length of {chain['length']}")
        notes = []
        for latch in chain["lockup"]:
            after = places.get(latch)
            if after not in cells:
                problems.append(f"{latch} of chain {chain['index']} follows no flop of its chain")
                continue
            notes.append(f"{latch} after flop {cells.index(after) + 1} ({after})")
        rows.append((chain, cells[0] if cells else "", cells[-1] if cells else "", "; ".join(notes) or "none"))
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    longest = max(chain["length"] for chain in chains)
    width = max(len(name) for _, first, last, _ in rows for name in (first, last, "First flop (next to scan_in)"))
    groups = sorted({chain["group"] for chain in chains})
    lines = [
        "peq scan chains",
        "",
        f"Written by make handoff (scripts/scan_chain_table.py) from {args.chains} and {args.netlist}.",
        "Flop 1 of a chain takes scan_in; the last flop drives scan_out through the test_mode gate.",
        f"A load or unload takes {longest} shift cycles, the length of the longest chain.",
        "",
        f"{'Chain':>5}  {'Group':>5}  {'Flops':>5}  {'First flop (next to scan_in)':{width}}  {'Last flop (next to scan_out)':{width}}  Lockup latch",
    ]
    for chain, first, last, notes in rows:
        lines.append(f"{chain['index']:>5}  {chain['group']:>5}  {chain['length']:>5}  {first:{width}}  {last:{width}}  {notes}")
    lines.append("")
    for group in groups:
        members = [chain for chain in chains if chain["group"] == group]
        indices = sorted(chain["index"] for chain in members)
        lines.append(f"Group {group}: chains {indices[0]} to {indices[-1]}, {sum(chain['length'] for chain in members):,} flops")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"ok   {len(chains)} chains of {min(c['length'] for c in chains)} to {longest} flops, "
          f"{len(latches)} lockup latches, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
