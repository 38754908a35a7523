#!/usr/bin/env python3
"""Scale SPEF capacitance"""

import argparse
import sys


def scale(value, factor):
    try:
        return "%.6g" % (float(value) * factor)
    except ValueError:
        sys.exit(f"FAIL: capacitance {value} is not a number")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF file with every net's "
                                     "capacitance scaled by one factor, resistance unchanged")
    parser.add_argument("spef", help="SPEF file written by the extraction")
    parser.add_argument("factor", type=float, help="capacitance factor, such as 1.12 for the slow corner")
    parser.add_argument("out", help="SPEF file to write")
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        sys.exit(f"FAIL: capacitance factor {args.factor} outside 0.5 to 2.0")

    print(f"scaling the capacitance of {args.spef} by {args.factor}")
    nets = 0
    caps = 0
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()

            # Net headers carry the total capacitance
            if fields and fields[0] == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"FAIL: {args.spef}:{number}: net header not understood: {line.strip()}")
                line = f"*D_NET {fields[1]} {scale(fields[2], args.factor)}\n"
                nets += 1
                section = "net"
            elif fields and fields[0] in ("*CONN", "*RES", "*INDUC"):
                section = fields[0]
            elif fields and fields[0] == "*CAP":
                section = "*CAP"
            elif fields and fields[0] == "*END":
                section = None

            # Ground and coupling capacitances alike
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4) or not fields[0].isdigit():
                    sys.exit(f"FAIL: {args.spef}:{number}: capacitance not understood: {line.strip()}")
                fields[-1] = scale(fields[-1], args.factor)
                line = " ".join(fields) + "\n"
                caps += 1
            target.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"FAIL: {args.spef}: no net capacitance found ({nets} nets, {caps} capacitances)")
    print(f"wrote {args.out}: {nets} nets, {caps} capacitances scaled")


if __name__ == "__main__":
    main()
