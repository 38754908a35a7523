#!/usr/bin/env python3
"""Netlist simulation checks of peq"""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = ROOT / "tests" / "netlist"
PLANS = ROOT / "tests" / "cases"
CHAINS = 24

CHECKS = {
    "reset-x": ("reset_x_tb", "RESET-X"),
    "bist": ("bist_tb", "BIST"),
    "shift": ("shift_tb", "SHIFT"),
    "bench": ("peq_tb", "BENCH"),
}

SRAM_CORES = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CheckError(Exception):
    pass


def say(check, message):
    print(f"{check}: {message}", flush=True)


def kit_models(macros):
    """Kit cell and SRAM models, with the defines they need."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    refs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = refs / "sg13g2_stdcell" / "verilog"
    srams = refs / "sg13g2_sram" / "verilog"
    files = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for macro in sorted(macros):
        files.append(srams / f"{macro}.v")
    for kind in sorted({macro.split("_")[2] for macro in macros}):
        files.append(srams / SRAM_CORES[kind])
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing model {path}")
    return ["+define+FUNCTIONAL"] + [str(path) for path in files]


def bare(name):
    """An instance name without escapes, as layout databases and netlists both know it."""
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path, work):
    """Copy the netlist beside the run and list its instances by bare name."""
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"no netlist at {path}")
    copy = work / "netlist.v"
    shutil.copyfile(path, copy)
    text = copy.read_text()
    digest = hashlib.sha256(text.encode()).hexdigest()
    if not re.search(r"^\s*module\s+peq\b", text, re.M):
        raise CheckError(f"{path} has no module peq")
    instances = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[bare(name)] = (cell, name)
    return copy, digest, instances


def rtl_sources():
    files = sorted((ROOT / "rtl").glob("*.sv"))
    if not files:
        raise CheckError("no RTL in rtl/")
    return [str(path) for path in files]


LANES_DEFAULT = re.compile(r"(parameter\s+int\s+LANES\s*=\s*)(\d+)")


def rtl_lanes():
    found = LANES_DEFAULT.search((ROOT / "rtl" / "peq.sv").read_text())
    if not found:
        raise CheckError("no LANES default in rtl/peq.sv")
    return int(found.group(2))


def rtl_at_lanes(lanes, work):
    """Copy the RTL beside the run with another LANES default, since the testbench
    takes the design's own parameters."""
    folder = work / "rtl"
    folder.mkdir()
    sources = []
    for path in rtl_sources():
        text = Path(path).read_text()
        if Path(path).name == "peq.sv":
            text, count = LANES_DEFAULT.subn(rf"\g<1>{lanes}", text, count=1)
            if count != 1:
                raise CheckError("no LANES default in rtl/peq.sv")
        copy = folder / Path(path).name
        copy.write_text(text)
        sources.append(str(copy))
    return sources


def pin(reference, port):
    """Hierarchical name of a pin, with the space that ends an escaped name."""
    space = " " if reference.startswith("\\") else ""
    return f"dut.{reference}{space}.{port}"


def rtl_macros(lanes):
    """Macro instances of the RTL, by the names the netlist gives them."""
    macros = {}
    for lane in range(lanes):
        macros[f"gen_lane[{lane}].u_lane.u_sram.u_macro"] = "RM_IHPSG13_2P_256x32_c2_bm_bist"
    for buffer in range(2):
        macros[f"u_capture.gen_buffer[{buffer}].u_sram.u_macro"] = "RM_IHPSG13_2P_512x32_c2_bm_bist"
    for macro in range(8):
        macros[f"u_store.gen_macro[{macro}].u_sram.u_macro"] = "RM_IHPSG13_1P_512x64_c2_bm_bist"
    return {name: (cell, name) for name, cell in macros.items()}


# Memory BIST faults

def macro_class(name):
    for kind, pattern in ((0, r"gen_lane\[(\d+)\]\.u_lane\.u_sram\.u_macro$"),
                          (1, r"u_capture\.gen_buffer\[(\d+)\]\.u_sram\.u_macro$"),
                          (2, r"u_store\.gen_macro\[(\d+)\]\.u_sram\.u_macro$")):
        found = re.search(pattern, name)
        if found:
            return kind, int(found.group(1))
    return None


def write_faults(work, macros):
    """Plant two faults in each macro class: a stuck read data bit on the last macro
    and a stuck cell at one address of the first."""
    by_class = {}
    for name, (cell, reference) in macros.items():
        place = macro_class(name)
        if place is None:
            raise CheckError(f"macro {name} ({cell}) belongs to no BIST class")
        kind, index = place
        by_class.setdefault(kind, []).append((index, cell, reference))
    if sorted(by_class) != [0, 1, 2]:
        raise CheckError("the design lacks a macro class")

    # class: read data bit and its stuck value, then cell address, bit and stuck value
    plan = {0: (0, 1, 77, 9, 0), 1: (17, 0, 300, 30, 1), 2: (63, 1, 449, 5, 0)}
    faults = []
    for kind in sorted(by_class):
        entries = sorted(by_class[kind])
        data_bit, data_value, address, cell_bit, cell_value = plan[kind]
        index, cell, reference = entries[-1]
        port = "A_DOUT" if "_1P_" in cell else "B_DOUT"
        target = f"{pin(reference, port)}[{data_bit}]"
        faults.append((f"{bare(reference)} {port}[{data_bit}] stuck at {data_value}", kind, index,
                       f"force {target} = 1'b{data_value};", f"release {target};", None))
        index, cell, reference = entries[0]
        array = "i_SRAM_1P_behavioral_bm_bist.memory" if "_1P_" in cell else "i_SRAM_2P_behavioral_bm_bist.mem_arr"
        target = f"{pin(reference, array)}[{address}][{cell_bit}]"
        faults.append((f"{bare(reference)} cell {address} bit {cell_bit} stuck at {cell_value}", kind, index,
                       None, None, f"{target} = 1'b{cell_value};"))

    def listed(values):
        return ", ".join(str(value) for value in values)

    quoted = ['"' + fault[0] + '"' for fault in faults]

    text = [
        "// Planted faults, written by scripts/netsim.py",
        "",
        f"localparam int FAULTS = {len(faults)};",
        f"localparam string FAULT_NAME [FAULTS] = '{{{listed(quoted)}}};",
        f"localparam int FAULT_CLASS [FAULTS] = '{{{listed(fault[1] for fault in faults)}}};",
        f"localparam int FAULT_INDEX [FAULTS] = '{{{listed(fault[2] for fault in faults)}}};",
        "",
        "bit fault_on [FAULTS];",
        "",
        "// Hold stuck cells between clk edges, after any write of the edge before",
        "always @(negedge clk) begin",
    ]
    for number, fault in enumerate(faults):
        if fault[5]:
            text.append(f"  if (fault_on[{number}]) {fault[5]}")
    text += ["end", "", "task automatic plant_fault(input int fault);", "  fault_on[fault] = 1'b1;", "  case (fault)"]
    for number, fault in enumerate(faults):
        if fault[3]:
            text.append(f"    {number}: {fault[3]}")
    text += ["    default: ;", "  endcase", "endtask", "",
             "task automatic clear_fault(input int fault);", "  fault_on[fault] = 1'b0;", "  case (fault)"]
    for number, fault in enumerate(faults):
        if fault[4]:
            text.append(f"    {number}: {fault[4]}")
    text += ["    default: ;", "  endcase", "endtask", ""]
    (work / "bist_faults.svh").write_text("\n".join(text))
    return [fault[0] for fault in faults]


# Scan chains

def read_chains(path, instances):
    """Read the chain description and hold it against the netlist."""
    if not path.is_file():
        raise CheckError(f"no chain description at {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} is not a chain description: {error}")
    if not isinstance(chains, list) or len(chains) != CHAINS:
        raise CheckError(f"{path} describes {len(chains) if isinstance(chains, list) else 'no'} chains, not {CHAINS}")

    seen_index, seen_in, seen_out, seen_cells = set(), set(), set(), set()
    problems = []
    for chain in chains:
        try:
            index = chain["index"]
            bit_in = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
            bit_out = int(re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"]).group(1))
            length = chain["length"]
            cells = chain["cells"]
            lockups = chain["lockup"]
            chain["group"]
        except (KeyError, AttributeError, TypeError) as error:
            raise CheckError(f"chain entry {chain!r:.80} is malformed: {error}")
        chain["bit_in"], chain["bit_out"] = bit_in, bit_out
        if index in seen_index or bit_in in seen_in or bit_out in seen_out:
            problems.append(f"chain {index} repeats an index or a port")
        seen_index.add(index)
        seen_in.add(bit_in)
        seen_out.add(bit_out)
        if max(bit_in, bit_out) >= CHAINS:
            problems.append(f"chain {index} names a port outside the {CHAINS} chains")
        if length != len(cells) or length < 1:
            problems.append(f"chain {index} has length {length} and {len(cells)} cells")
        for name in cells:
            key = bare(name)
            if key in seen_cells:
                problems.append(f"cell {name} is listed twice")
            seen_cells.add(key)
            if key not in instances:
                problems.append(f"chain {index} cell {name} is not in the netlist")
            elif not instances[key][0].startswith("sg13g2_sdf"):
                problems.append(f"chain {index} cell {name} is a {instances[key][0]}, not a scan flop")
        for name in lockups:
            key = bare(name)
            if key not in instances:
                problems.append(f"chain {index} lockup {name} is not in the netlist")
            elif not instances[key][0].startswith("sg13g2_dl"):
                problems.append(f"chain {index} lockup {name} is a {instances[key][0]}, not a latch")

    scan_flops = {key for key, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf")}
    missing = scan_flops - seen_cells
    if missing:
        problems.append(f"{len(missing)} scan flops of the netlist are in no chain, such as {sorted(missing)[0]}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        raise CheckError(f"{len(problems)} problems in {path}")
    return sorted(chains, key=lambda chain: chain["index"])


def write_chains(work, chains, instances):
    def array(name, values):
        return f"localparam int {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};"

    lines = [
        "// Scan chains, written by scripts/netsim.py",
        "",
        f"localparam int CHAINS = {len(chains)};",
        array("CHAIN_INDEX", [chain["index"] for chain in chains]),
        array("CHAIN_GROUP", [chain["group"] for chain in chains]),
        array("CHAIN_IN", [chain["bit_in"] for chain in chains]),
        array("CHAIN_OUT", [chain["bit_out"] for chain in chains]),
        array("CHAIN_LENGTH", [chain["length"] for chain in chains]),
        array("CHAIN_LOCKUPS", [len(chain["lockup"]) for chain in chains]),
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        "",
        "task automatic check_cells();",
    ]
    for slot, chain in enumerate(chains):
        for position, name in enumerate(chain["cells"]):
            lines.append(f"  check_cell({slot}, {position}, {pin(instances[bare(name)][1], 'Q')});")
    lines += ["endtask", ""]
    (work / "shift_chains.svh").write_text("\n".join(lines))


# Simulation

def simulate(label, check, top, sources, work, plusargs, timeout):
    template = os.environ.get("SIMULATOR")
    if not template:
        raise CheckError("SIMULATOR is not set")
    bench = ROOT / "tb" / f"{top}.sv" if check == "bench" else BENCHES / f"{top}.sv"
    file_list = work / "files.f"
    file_list.write_text("\n".join([f"+incdir+{BENCHES}", f"+incdir+{work}", str(bench)]
                                   + sources) + "\n")
    command = shlex.split(template.format(files=file_list, top=top)) + plusargs
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    say(label, f"simulating in {work}")

    tag = CHECKS[check][1]
    verdict = []
    started = time.monotonic()
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True)

    def pump():
        with open(work / "sim.log", "w") as log:
            for line in process.stdout:
                log.write(line)
                print("  " + line.rstrip(), flush=True)
                found = re.match(rf"^{tag} (PASS|FAIL)\b", line)
                if found:
                    verdict.append(found.group(1))

    def stop(signum, frame):
        raise CheckError(f"stopped by signal {signum}")

    reader = threading.Thread(target=pump, daemon=True)
    reader.start()
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took more than {timeout:.0f} s")
    finally:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        reader.join(timeout=10)
    seconds = time.monotonic() - started
    if process.returncode != 0:
        raise CheckError(f"the simulator exited with {process.returncode} after {seconds:.0f} s")
    if verdict != ["PASS"]:
        raise CheckError(f"the testbench gave {' and '.join(verdict) or 'no verdict'} after {seconds:.0f} s")
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Plusargs (+name=value) go to the testbench.")
    parser.add_argument("check", choices=sorted(CHECKS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate-level netlist of peq")
    source.add_argument("--rtl", action="store_true", help="the RTL in rtl/")
    parser.add_argument("--chains", type=Path, help="chain description, for the shift check")
    parser.add_argument("--lanes", type=int, help="LANES of the RTL, in place of its default")
    parser.add_argument("--work", type=Path, required=True, help="folder of this run")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds the simulation may take")
    args, plusargs = parser.parse_known_args()

    top = CHECKS[args.check][0]
    subject = "the RTL" if args.rtl else str(args.netlist)
    if args.lanes is not None:
        subject += f" at {args.lanes} lanes"
    label = " ".join([f"{args.check} on {subject}"] + [arg for arg in plusargs if arg.startswith("+test=")])
    try:
        if any(not arg.startswith("+") for arg in plusargs):
            raise CheckError(f"unknown arguments {' '.join(plusargs)}")
        if args.lanes is not None and not args.rtl:
            raise CheckError("--lanes applies to the RTL only")
        if args.check == "bench" and not args.rtl:
            raise CheckError("the testbench runs on the RTL only")
        # clear the folder of an earlier run, and no other
        work = args.work.resolve()
        if work.exists() and any(work.iterdir()):
            if not (work / ".netsim").is_file():
                raise CheckError(f"{work} holds files of no earlier run")
            shutil.rmtree(work)
        work.mkdir(parents=True, exist_ok=True)
        (work / ".netsim").write_text("")

        # gather the design and its models
        if args.rtl:
            if args.check == "shift":
                raise CheckError("the RTL has no scan chains")
            lanes = rtl_lanes() if args.lanes is None else args.lanes
            macros = rtl_macros(lanes)
            sources = rtl_sources() if args.lanes is None else rtl_at_lanes(lanes, work)
            say(label, f"{len(sources)} RTL files, {lanes} lanes, {len(macros)} macros")
            sources += kit_models({cell for cell, _ in macros.values()})
        else:
            copy, digest, instances = read_netlist(args.netlist, work)
            macros = {name: entry for name, entry in instances.items() if entry[0].startswith("RM_IHPSG13_")}
            sources = [str(copy)] + kit_models({cell for cell, _ in macros.values()})
            say(label, f"{len(instances)} instances, {len(macros)} macros, sha256 {digest[:16]}")

        # write what the testbench includes
        if args.check == "bench":
            plans = sorted(PLANS.glob("plan_*.hex"))
            if not plans:
                raise CheckError(f"no plans in {PLANS}")
            (work / "tests" / "cases").mkdir(parents=True)
            for plan in plans:
                shutil.copyfile(plan, work / "tests" / "cases" / plan.name)
        if args.check == "bist":
            for name in write_faults(work, macros):
                say(label, f"fault: {name}")
        if args.check == "shift":
            chains = read_chains(args.chains or args.netlist.parent / "scan_chains.json", instances)
            write_chains(work, chains, instances)
            lengths = [chain["length"] for chain in chains]
            say(label, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} cells, "
                       f"{sum(len(chain['lockup']) for chain in chains)} lockup latches")

        seconds = simulate(label, args.check, top, sources, work, plusargs, args.timeout)
    except CheckError as error:
        print(f"{label}: FAIL: {error}", flush=True)
        return 1
    print(f"{label}: PASS in {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
