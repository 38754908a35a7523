#!/usr/bin/env python3
"""Flow gate of the continuous integration"""

import argparse
import re
import sys

SLACK = re.compile(r"^(\w+)\s+setup worst slack (\S+) ns, hold worst slack (\S+) ns")


def read_pending(path):
    """Each row's key and the figure that its reason starts with, if any"""
    rows = {}
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                fields = line.split(None, 1)
                figure = re.match(r"(\d+)\b", fields[1]) if len(fields) > 1 else None
                rows[fields[0]] = int(figure.group(1)) if figure else None
    return rows


def read_slack(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = SLACK.match(line.strip())
            if match:
                corner, setup, hold = match.groups()
                figures[corner] = (float(setup), float(hold))
    if "slow" not in figures or "fast" not in figures:
        raise ValueError("%s has no slack line for the slow and the fast corner" % path)
    return figures


def read_overflow(path):
    """Gcell edges over capacity: the router's entries, or the stage's statement of none"""
    with open(path) as report:
        text = report.read()
    entries = len(re.findall(r"violation type:", text))
    stated = re.search(r"^# gcell_edges_over_capacity (\d+)\b", text, re.MULTILINE)
    if stated and entries:
        raise ValueError("%s states %s gcell edges and lists %d" % (path, stated.group(1), entries))
    if stated:
        return int(stated.group(1))
    if entries:
        return entries
    raise ValueError("%s lists no gcell edge and states no count" % path)


def read_router(path):
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "router_violations":
                return int(fields[1])
    raise ValueError("%s has no router_violations line" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slack", required=True, help="stage report with the slack lines")
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--router", help="detailed route report with router_violations")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    misses = []

    # check slack of the last stage
    figures = read_slack(args.slack)
    for corner, (setup, hold) in sorted(figures.items()):
        print("flow gate: %s corner setup %.3f ns, hold %.3f ns" % (corner, setup, hold))
        if setup < 0:
            misses.append(("flow_setup_slack", "%s setup %.3f ns" % (corner, setup), 0))
        if hold < 0:
            misses.append(("flow_hold_slack", "%s hold %.3f ns" % (corner, hold), 0))

    # check global route overflow
    if args.congestion:
        overflow = read_overflow(args.congestion)
        print("flow gate: %d gcell edges over capacity after global route" % overflow)
        if overflow:
            misses.append(("flow_overflow", "%d gcell edges over capacity" % overflow, overflow))

    # check the router's markers
    if args.router:
        violations = read_router(args.router)
        print("flow gate: %d router violations" % violations)
        if violations:
            misses.append(("flow_router_violations", "%d violations" % violations, violations))

    failed = False
    for key, text, count in misses:
        if key in pending and pending[key] is not None and count > pending[key]:
            print("flow gate: FAIL, more than the %d listed as %s in %s: %s" % (pending[key], key, args.pending, text))
            failed = True
        elif key in pending:
            print("flow gate: open, listed as %s: %s" % (key, text))
        else:
            print("flow gate: FAIL, not listed in %s: %s (%s)" % (args.pending, text, key))
            failed = True
    print("flow gate: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("flow gate: FAIL, %s" % error)
        sys.exit(1)
