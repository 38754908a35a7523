#!/usr/bin/env python3
# Hand-off listing

import argparse
import os
import sys

VIEWS = [
    ("final.gds", "Layout with the standard cells and SRAM macros merged in"),
    ("peq.lef", "Abstract view: outline, pins, and obstructions on Metal1 to TopMetal1"),
    ("peq_slow.lib", "Timing view at 1.08 V, 125 C, 1.12 times the extracted capacitance"),
    ("peq_fast.lib", "Timing view at 1.32 V, -40 C, 0.88 times the extracted capacitance"),
    ("final.v", "Routed netlist with scan flops, lockup latch and clock trees"),
    ("final.spef", "Parasitics with the kit's nominal extraction rules"),
    ("peq_slow.spef", "Parasitics scaled for the slow corner"),
    ("peq_fast.spef", "Parasitics scaled for the fast corner"),
    ("peq_func.sdc", "Functional mode constraints, resolved for the routed block"),
    ("peq_shift.sdc", "Scan shift mode constraints, resolved for the routed block"),
    ("peq_capture.sdc", "Scan capture mode constraints, resolved for the routed block"),
    ("peq_bist.sdc", "Memory BIST mode constraints, resolved for the routed block"),
    ("scan_chains.json", "Every chain in shift order, with its group, ports, length and lockup latches"),
    ("scan_chains.txt", "The chains as a table: first and last flop, lockup latch, group totals"),
    ("integration.rst", "Integration notes for the chip's top level"),
    ("interface.rst", "Ports, registers, resets, BIST and test mode"),
]


def size(count):
    for unit in ("B", "kB", "MB", "GB"):
        if count < 1000 or unit == "GB":
            return f"{count:.0f} {unit}" if unit == "B" else f"{count:.1f} {unit}"
        count /= 1000


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes.")
    parser.add_argument("folder")
    args = parser.parse_args()
    missing = [name for name, _ in VIEWS if not os.path.isfile(os.path.join(args.folder, name))]
    others = sorted(set(os.listdir(args.folder)) - {name for name, _ in VIEWS})
    print(f"Hand-off in {args.folder}:")
    print(f"{'File':18} {'Size':>9}  Contents")
    for name, what in VIEWS:
        if name not in missing:
            print(f"{name:18} {size(os.path.getsize(os.path.join(args.folder, name))):>9}  {what}")
    for name in others:
        print(f"{name:18} {'':>9}  not a hand-off view")
    if missing:
        print(f"FAIL: missing {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
