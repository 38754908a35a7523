#!/usr/bin/env python3
# Timing views against the routed block at its ports

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import sdc_text
import verilog_ports
from check_handoff import corner_libraries

CORNERS = ("slow", "fast")

# Largest difference between a view's figure and the routed block's. The views are
# written by the router's timer and compared in sta, whose clock tree delays differ by
# up to 0.027 ns at the slow corner (p21), so the bound is set just above that. The view
# of the other corner, or a view timed without the block's derates, differs by 0.079 ns
# or more.
TOLERANCE_NS = 0.030

# Ports shown in the summary, one or two of each interface
SHOWN = ("dm_data[0]", "dm_valid", "rs_ready", "ahb_addr[0]", "hresetn", "dm_ready", "rs_data[0]", "mbist_done", "ahb_rdata[0]", "ahb_readyout")

# Constraints that hold at the ports only outside the block, or that the view carries
DROPPED_EVERYWHERE = ("set_input_delay", "set_output_delay", "set_clock_uncertainty", "set_units")
DROPPED_FOR_VIEW = ("set_max_fanout",)


def port_clocks(commands):
    """The clock each budgeted port is timed against, and the ports under case analysis."""
    clocks, periods, held = {}, {}, set()
    for command in commands:
        parts = sdc_text.words(command)
        if parts[0] == "create_clock":
            periods[parts[parts.index("-name") + 1]] = float(parts[parts.index("-period") + 1])
        elif parts[0] in ("set_input_delay", "set_output_delay"):
            clock = sdc_text.objects(parts[parts.index("-clock") + 1])[0][1]
            for _, port in sdc_text.objects(parts[-1]):
                clocks.setdefault(port, set()).add(clock)
        elif parts[0] == "set_case_analysis":
            held.update(name for _, name in sdc_text.objects(parts[-1]))
    return clocks, periods, held


def side_sdc(commands, ports, view):
    dropped = DROPPED_EVERYWHERE + (DROPPED_FOR_VIEW if view else ())
    kept = [command for command in commands if sdc_text.words(command)[0] not in dropped]
    for port, direction, clock in ports:
        kind = "set_input_delay" if direction == "input" else "set_output_delay"
        kept.append(f"{kind} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    return "\n".join(kept) + "\n"


def wrapper(declared):
    lines = ["module peq_view_top (" + ", ".join(name for name, *_ in declared) + ");"]
    for name, direction, msb, lsb in declared:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb is not None else ''}{name};")
    lines.append("  peq u_peq (" + ", ".join(f".{name}({name})" for name, *_ in declared) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def session(root, args, side, corner, libraries, netlist, top, spef, sdc_path, ports):
    log_path = os.path.join(args.out, f"{side}_{corner}.log")
    env = dict(os.environ)
    env.update({
        "VIEW_SIDE": side,
        "VIEW_CORNER": corner,
        "VIEW_LIBS": libraries,
        "VIEW_NETLIST": os.path.abspath(netlist),
        "VIEW_TOP": top,
        "VIEW_SPEF": os.path.abspath(spef) if spef else "",
        "VIEW_SDC": os.path.abspath(sdc_path),
        "VIEW_PORTS": " ".join(f"{{{port}}} {direction}" for port, direction, _ in ports),
    })
    command = ["taskset", "-c", args.cpus, "sta", "-no_splash", "-threads", "1", "-exit", "scripts/check_views.tcl"]
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, cwd=root, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {args.timeout} s"
    with open(log_path) as log:
        lines = log.read().splitlines()
    problems = [] if code == 0 else [f"sta ended with {code}"]
    if f"Timed the {side} side at the {corner} corner" not in lines:
        problems.append("the session did not reach its end")
    slacks = {}
    inside = False
    for line in lines:
        if line.startswith("SDC begin"):
            inside = True
        elif line.startswith("SDC end"):
            inside = False
        elif inside and line.strip():
            problems.append(f"while reading: {line.strip()[:160]}")
        elif line.startswith("port "):
            fields = line.split()
            if len(fields) != 7:
                problems.append(f"line not understood: {line}")
                continue
            slacks[fields[1]] = (fields[4], fields[6])
    return problems, slacks


def figures(direction, period, slacks):
    """Setup and hold of an input, or latest and earliest clock to output, from the slacks with no outside delay."""
    late, early = (None if value == "none" else float(value) for value in slacks)
    if direction == "input":
        return (None if late is None else period - late, None if early is None else -early)
    return (None if late is None else period - late, early)


def main():
    parser = argparse.ArgumentParser(description="Compare each timing view with the routed block's own timing at its ports.")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--views-sdc", required=True, help="the constraints that the views were written from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="take this Liberty file as the corner's view in place of peq_CORNER.lib")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cpus", default="12-14")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    views = {corner: os.path.join(args.handoff, f"peq_{corner}.lib") for corner in CORNERS}
    views.update(dict(item.split("=", 1) for item in args.view))

    problems = []
    if shutil.which("sta") is None:
        problems.append("sta is not on PATH")
    netlist = os.path.join(args.handoff, "final.v")
    needed = [netlist, args.views_sdc] + [views[c] for c in args.corners]
    needed += [os.path.join(args.handoff, f"peq_{c}.spef") for c in args.corners]
    problems += [f"no file {path}" for path in needed if not os.path.exists(path)]
    if problems:
        print("FAIL: " + "; ".join(problems))
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Time every port that has a budget and is not held constant
    with open(args.views_sdc) as handle:
        commands = sdc_text.commands(handle.read())
    clocks, periods, held = port_clocks(commands)
    direction_of = dict(verilog_ports.bits(verilog_ports.ports(netlist, "peq")))
    ports, skipped = [], []
    for port in sorted(clocks):
        if port in held:
            skipped.append(f"{port} (held by case analysis)")
        elif len(clocks[port]) != 1:
            skipped.append(f"{port} (timed against {len(clocks[port])} clocks)")
        else:
            ports.append((port, direction_of[port], next(iter(clocks[port]))))
    unbudgeted = sorted(set(direction_of) - set(clocks) - set(periods))
    print(f"Views {', '.join(views[c] for c in args.corners)} against final.v with peq_CORNER.spef, in sta", flush=True)
    print(f"{len(ports)} ports compared; not compared: {', '.join(skipped) or 'none'}; "
          f"without a budget: {len(unbudgeted)} ({', '.join(unbudgeted[:4])}{' and more' if len(unbudgeted) > 4 else ''})", flush=True)

    routed_sdc = os.path.join(args.out, "routed.sdc")
    view_sdc = os.path.join(args.out, "view.sdc")
    top_v = os.path.join(args.out, "view_top.v")
    with open(routed_sdc, "w") as handle:
        handle.write(side_sdc(commands, ports, False))
    with open(view_sdc, "w") as handle:
        handle.write(side_sdc(commands, ports, True))
    with open(top_v, "w") as handle:
        handle.write(wrapper(verilog_ports.ports(netlist, "peq")))

    libraries = corner_libraries(root)
    jobs = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            spef = os.path.join(args.handoff, f"peq_{corner}.spef")
            cell_lib = libraries[corner].split()[0]
            print(f"Starting the routed block and the view at the {corner} corner, logs {args.out}/routed_{corner}.log, view_{corner}.log", flush=True)
            jobs.append((corner, "routed", pool.submit(session, root, args, "routed", corner, libraries[corner], netlist, "peq", spef, routed_sdc, ports)))
            jobs.append((corner, "view", pool.submit(session, root, args, "view", corner, f"{cell_lib} {views[corner]}", top_v, "peq_view_top", None, view_sdc, ports)))
        results = {(corner, side): future.result() for corner, side, future in jobs}

    failures = []
    table = [f"{'corner':6} {'port':14} {'kind':5} {'figure':12} {'view_ns':>8} {'routed_ns':>9} {'diff_ns':>8}"]
    for corner in args.corners:
        for side in ("routed", "view"):
            failures += [f"{corner} {side}: {problem}" for problem in results[(corner, side)][0]]
        worst = 0.0
        for port, direction, clock in ports:
            names = ("setup", "hold") if direction == "input" else ("max_clk_to_q", "min_clk_to_q")
            routed = figures(direction, periods[clock], results[(corner, "routed")][1].get(port, ("none", "none")))
            view = figures(direction, periods[clock], results[(corner, "view")][1].get(port, ("none", "none")))
            for name, mine, theirs in zip(names, view, routed):
                if mine is None and theirs is None:
                    continue
                if mine is None or theirs is None:
                    failures.append(f"{corner} {port} {name}: {'the view' if mine is None else 'the routed block'} has no path")
                    continue
                difference = mine - theirs
                worst = max(worst, abs(difference))
                if abs(difference) > args.tolerance:
                    failures.append(f"{corner} {port} {name}: view {mine:.4f} ns, routed {theirs:.4f} ns")
                if port in SHOWN:
                    table.append(f"{corner:6} {port:14} {direction[:5]:5} {name:12} {mine:8.4f} {theirs:9.4f} {difference:+8.4f}")
        print(f"{corner}: largest difference {worst:.4f} ns over {len(ports)} ports, tolerance {args.tolerance:.4f} ns")
    print()
    print("\n".join(table))
    print()
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAILED: {len(failures)} figures or sessions")
        return 1
    print(f"PASSED: both views within {args.tolerance:.4f} ns of the routed block at every compared port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
