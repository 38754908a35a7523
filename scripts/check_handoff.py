#!/usr/bin/env python3
# Stand-alone timing of the hand-off constraints

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed

import sdc_text

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "fast")
WORST = re.compile(r"^worst (setup|hold) (\S+)(?: (\S+) -> (\S+))?$")


def corner_libraries(root):
    """The kit's cell and SRAM Liberty files of each corner, as the flow's settings name them."""
    script = (
        f"cd {{{root}}}\n"
        "source flow/settings/design.tcl\n"
        "puts [concat $slow_lib $macro_slow_libs]\n"
        "puts [concat $fast_lib $macro_fast_libs]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL settings: {result.stderr.strip()}")
    slow, fast = result.stdout.splitlines()[:2]
    return {"slow": slow, "fast": fast}


def run(root, args, libraries, mode, corner):
    name = f"{mode}_{corner}"
    log_path = os.path.join(args.out, f"{name}.log")
    rewritten = os.path.join(args.out, f"{name}.sdc")
    sdc = os.path.join(args.handoff, f"peq_{mode}.sdc")
    env = dict(os.environ)
    env.update({
        "CHECK_HANDOFF": os.path.abspath(args.handoff),
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_SDC": os.path.abspath(sdc),
        "CHECK_LIBS": libraries[corner],
        "CHECK_REWRITTEN": os.path.abspath(rewritten),
    })
    if os.path.exists(rewritten):
        os.remove(rewritten)
    command = ["taskset", "-c", args.cpus, "sta", "-no_splash", "-threads", "1", "-exit", "scripts/check_handoff.tcl"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=root, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {args.timeout} s"
    with open(log_path) as log:
        lines = log.read().splitlines()
    return judge(mode, corner, code, lines, sdc, rewritten)


def judge(mode, corner, code, lines, sdc, rewritten):
    problems = []
    worst = {}
    if code != 0:
        problems.append(f"sta ended with {code}")
    if f"Timed {mode} mode at the {corner} corner" not in lines:
        problems.append("the session did not reach its end")

    # Every message while the constraints are read is a line not applied
    inside = False
    for line in lines:
        if line.startswith("SDC begin"):
            inside = True
        elif line.startswith("SDC end"):
            inside = False
        elif inside and line.strip():
            problems.append(f"while reading: {line.strip()[:160]}")
        match = WORST.match(line)
        if match:
            worst[match.group(1)] = (match.group(2), match.group(3), match.group(4))

    # The constraints that the timer holds must be those of the file, line for line
    if os.path.exists(rewritten):
        with open(sdc) as handle:
            expected = sdc_text.constraints(handle.read())
        with open(rewritten) as handle:
            found = sdc_text.constraints(handle.read())
        differences = sdc_text.difference(expected, found)
        problems += [f"not applied as written: {text}" for text in differences[:10]]
        if len(differences) > 10:
            problems.append(f"and {len(differences) - 10} more constraints not applied as written")
    else:
        problems.append("the session wrote back no constraints")

    for kind in ("setup", "hold"):
        if kind not in worst:
            problems.append(f"no worst {kind} slack in the log")
        elif worst[kind][0] == "none":
            problems.append(f"no {kind} check was timed")
        elif float(worst[kind][0]) < 0:
            problems.append(f"{kind} slack {float(worst[kind][0]):+.4f} ns at {worst[kind][2]}")
    return mode, corner, problems, worst


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off netlist with each hand-off SDC at both corners, in sta alone.")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    parser.add_argument("--cpus", default="12-14", help="CPUs that the sessions are pinned to")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    # Refuse to start without the tool or the inputs
    problems = []
    if shutil.which("sta") is None:
        problems.append("sta is not on PATH")
    needed = [os.path.join(args.handoff, "final.v")]
    needed += [os.path.join(args.handoff, f"peq_{corner}.spef") for corner in args.corners]
    needed += [os.path.join(args.handoff, f"peq_{mode}.sdc") for mode in args.modes]
    problems += [f"no file {path}" for path in needed if not os.path.exists(path)]
    libraries = corner_libraries(root)
    for corner in args.corners:
        problems += [f"no file {path}" for path in libraries[corner].split() if not os.path.exists(path)]
    if problems:
        print("FAIL: " + "; ".join(problems))
        return 1
    os.makedirs(args.out, exist_ok=True)
    print(f"Hand-off {args.handoff}: final.v, peq_CORNER.spef and the kit's Liberty files, in sta", flush=True)

    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for mode in args.modes:
            for corner in args.corners:
                print(f"Starting {mode} mode at the {corner} corner, log {args.out}/{mode}_{corner}.log", flush=True)
                futures.append(pool.submit(run, root, args, libraries, mode, corner))
        for future in as_completed(futures):
            mode, corner, found, worst = future.result()
            results[(mode, corner)] = (found, worst)
            print(f"Finished {mode} mode at the {corner} corner: {'ok' if not found else 'FAIL'}", flush=True)

    print()
    print(f"{'mode':8} {'corner':6} {'setup_ns':>9} {'hold_ns':>9}  worst setup endpoint / worst hold endpoint")
    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            found, worst = results[(mode, corner)]
            setup = worst.get("setup", ("n/a", None, None))
            hold = worst.get("hold", ("n/a", None, None))
            print(f"{mode:8} {corner:6} {setup[0]:>9} {hold[0]:>9}  {setup[2]} / {hold[2]}")
    print()
    for mode in args.modes:
        for corner in args.corners:
            found, _ = results[(mode, corner)]
            for problem in found:
                print(f"FAIL {mode} {corner}: {problem}")
            failed += bool(found)
    if failed:
        print(f"FAILED: {failed} of {len(results)} sessions")
        return 1
    print(f"PASSED: {len(results)} sessions, every constraint applied, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
