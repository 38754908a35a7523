#!/usr/bin/env python3
# Crossing synchronizer check

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

SYNC_MODULE = "peq_sync"
CONE_CELLS = 20000

# The fabric must see the core reset only through its own synchronizer, because
# rst_n clears the core's registers at any point of an hclk period.
CORE_RESET = "rst_n"
FABRIC_CLOCK = "hclk"
CLEAR_PINS = ("RESET_B", "SET_B")


class CheckError(Exception):
    pass


def read_settings(root):
    script = (
        "source flow/settings/design.tcl\n"
        "puts [join [concat $tech_lef $cell_lef $macro_lefs] \\n]\n"
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=root)
    except FileNotFoundError:
        raise CheckError("tclsh is not installed")
    if result.returncode != 0:
        raise CheckError(f"flow/settings/design.tcl could not be read: {result.stderr.strip()}")
    return result.stdout.split()


def read_lef(paths, blocks):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF at {path}")
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = pins
            if re.search(r"CLASS\s+BLOCK", match.group(2)):
                blocks.add(match.group(1))
    if not masters:
        raise CheckError("the LEF files hold no cell")
    return masters


def register_name(instance):
    # The RTL name of a register bit, without its bit and the mapping suffix
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", instance)


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, masters):
        self.masters = masters
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.pins_of = defaultdict(list)
        self.net_of = {}
        self.blocks = set()
        self.drivers = {}

    def connect(self, instance, pin, net):
        self.net_of[(instance, pin)] = net
        self.pins_of[net].append((instance, pin))

    def direction(self, instance, pin):
        if instance is None:
            return "OUTPUT" if pin in self.inputs else "INPUT"
        return self.masters[self.instances[instance]].get(pin, "INOUT")

    def driver(self, net):
        if net not in self.drivers:
            found = None
            for instance, pin in self.pins_of.get(net, []):
                if self.direction(instance, pin) == "OUTPUT":
                    found = (instance, pin)
                    break
            self.drivers[net] = found
        return self.drivers[net]

    def loads(self, net):
        return [(i, p) for i, p in self.pins_of.get(net, []) if self.direction(i, p) != "OUTPUT"]

    def pins(self, instance):
        return self.masters[self.instances[instance]]

    def is_flop(self, instance):
        pins = self.pins(instance)
        return "CLK" in pins and "D" in pins and ("Q" in pins or "Q_N" in pins)

    def is_tie(self, instance):
        return self.instances[instance].startswith("sg13g2_tie")

    def is_register(self, instance):
        return self.is_flop(instance) or "GATE_N" in self.pins(instance)


def read_def(path, masters):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END\s+DESIGN\b", text, re.M):
        raise CheckError(f"{path} ends before END DESIGN")
    netlist = Netlist(masters)
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise CheckError(f"no {name} section in {path}")
    for statement in sections["COMPONENTS"].split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            netlist.instances[plain(tokens[1])] = tokens[2]
    for statement in sections["PINS"].split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-" and "DIRECTION" in tokens:
            direction = tokens[tokens.index("DIRECTION") + 1]
            (netlist.inputs if direction == "INPUT" else netlist.outputs).add(plain(tokens[1]))
    for statement in sections["NETS"].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        net = plain(head.split()[1])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                netlist.connect(None, plain(pin), net)
            else:
                netlist.connect(plain(instance), plain(pin), net)
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]|\S")
PUNCTUATION = set("()[]{},;.=:#")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    for token in tokens:
        if len(token) == 1 and not token.isalnum() and token not in PUNCTUATION and token != "_":
            raise CheckError(f"unparsed netlist text at {token!r}")
    return tokens


def read_verilog(path, masters):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    try:
        return parse_verilog(tokens, masters)
    except IndexError:
        raise CheckError(f"{path} ends inside a statement")


def parse_verilog(tokens, masters):
    netlist = Netlist(masters)
    aliases = {}
    constants = 0

    def find(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    def expression(k):
        # one net, a bit of a bus, a constant or a concatenation, as a list of bits
        nonlocal constants
        token = tokens[k]
        if token == "{":
            bits, k = [], k + 1
            while tokens[k] != "}":
                part, k = expression(k)
                bits.extend(part)
                if tokens[k] == ",":
                    k += 1
            return bits, k + 1
        if "'" in token:
            constants += 1
            return [f"constant {token} #{constants}"], k + 1
        name = plain(token)
        if tokens[k + 1] == "[" and tokens[k + 3] == "]":
            return [f"{name}[{tokens[k + 2]}]"], k + 4
        if tokens[k + 1] == "[":
            raise CheckError(f"part select on {name} is not read")
        return [name], k + 1

    def skip_statement(k):
        while tokens[k] != ";":
            k += 1
        return k + 1

    connections = []
    modules = 0
    k = 0
    while k < len(tokens):
        token = tokens[k]
        if token == "module":
            modules += 1
            if modules > 1:
                raise CheckError("the netlist holds more than one module; write it flat")
            k = skip_statement(k)
        elif token == "endmodule":
            k += 1
        elif token in ("input", "output", "inout"):
            k += 1
            width = None
            if tokens[k] == "[":
                high, low = int(tokens[k + 1]), int(tokens[k + 3])
                width = (high, low)
                k += 5
            while tokens[k] != ";":
                if tokens[k] != ",":
                    name = plain(tokens[k])
                    names = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
                    (netlist.inputs if token == "input" else netlist.outputs).update(names)
                k += 1
            k += 1
        elif token in ("wire", "supply0", "supply1", "tri"):
            k = skip_statement(k)
        elif token == "assign":
            left, k = expression(k + 1)
            if tokens[k] != "=":
                raise CheckError("assign without =")
            right, k = expression(k + 1)
            if len(left) != len(right) or tokens[k] != ";":
                raise CheckError(f"assign of {left[0]} is not read")
            for a, b in zip(left, right):
                aliases[find(a)] = find(b)
            k += 1
        else:
            master, k = token, k + 1
            if master not in masters:
                raise CheckError(f"cell {master} is not in the LEF files")
            if tokens[k] == "#":
                raise CheckError(f"parameters on {master} are not read")
            instance = plain(tokens[k])
            netlist.instances[instance] = master
            k += 1
            if tokens[k] != "(":
                raise CheckError(f"instance {instance} has no pin list")
            k += 1
            while tokens[k] != ")":
                if tokens[k] == ",":
                    k += 1
                    continue
                if tokens[k] != ".":
                    raise CheckError(f"instance {instance} has a connection by order")
                pin = plain(tokens[k + 1])
                if tokens[k + 2] != "(":
                    raise CheckError(f"pin {pin} of {instance} is not read")
                k += 3
                if tokens[k] == ")":
                    k += 1
                    continue
                bits, k = expression(k)
                if tokens[k] != ")":
                    raise CheckError(f"pin {pin} of {instance} is not read")
                k += 1
                if len(bits) == 1 and pin in masters[master]:
                    connections.append((instance, pin, bits[0]))
                    continue
                width = len(bits)
                if width == 1:
                    bus = [p for p in masters[master] if p.startswith(pin + "[")]
                    bits = [f"{bits[0]}[{b}]" for b in range(len(bus) - 1, -1, -1)]
                    width = len(bits)
                for i, bit in enumerate(bits):
                    name = f"{pin}[{width - 1 - i}]"
                    if name not in masters[master]:
                        raise CheckError(f"{master} has no pin {name}")
                    connections.append((instance, name, bit))
            if tokens[k + 1] != ";":
                raise CheckError(f"instance {instance} is not closed")
            k += 2
    if modules != 1 or tokens[-1] != "endmodule":
        raise CheckError("the netlist holds no whole module")
    for instance, pin, net in connections:
        netlist.connect(instance, pin, find(net))
    for port in netlist.inputs | netlist.outputs:
        netlist.connect(None, port, find(port))
    return netlist


def clock_domain(netlist, register, clock_pin):
    # Follow the clock back to a port, through the functional side of each mux
    net = netlist.net_of.get((register, clock_pin))
    for _ in range(256):
        if net is None:
            return None
        driver = netlist.driver(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            return pin
        pins = netlist.pins(instance)
        follow = next((p for p in ("A0", "A", "CLK") if p in pins), None)
        if follow is None:
            return None
        net = netlist.net_of.get((instance, follow))
    return None


def cone_sources(netlist, flop, domains):
    # Registers and ports behind the D pin, stopping at the first one of the flop's own domain
    own = domains[flop]
    found, seen = [], set()
    queue = deque([netlist.net_of.get((flop, "D"))])
    cells = 0
    while queue:
        net = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            continue
        instance, pin = driver
        if instance is None:
            found.append(("port", pin, None))
            continue
        if netlist.is_flop(instance) or "GATE_N" in netlist.pins(instance):
            found.append(("register", instance, domains.get(instance)))
            if domains.get(instance) == own:
                return found, True
            continue
        if netlist.is_tie(instance):
            found.append(("constant", instance, None))
            continue
        if netlist.instances[instance] in netlist.blocks:
            found.append(("macro", instance, None))
            continue
        cells += 1
        if cells > CONE_CELLS:
            return found, False
        for input_pin, direction in netlist.pins(instance).items():
            if direction == "INPUT":
                queue.append(netlist.net_of.get((instance, input_pin)))
    return found, True


def cone_registers(netlist, nets):
    # Registers and ports behind the given nets, through any number of cells
    found, seen = set(), set()
    queue = deque(nets)
    cells = 0
    while queue:
        net = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            continue
        instance, pin = driver
        if instance is None:
            found.add(("port", pin))
            continue
        if netlist.is_register(instance):
            found.add(("register", instance))
            continue
        if netlist.is_tie(instance) or netlist.instances[instance] in netlist.blocks:
            continue
        cells += 1
        if cells > CONE_CELLS:
            return found, False
        for input_pin, direction in netlist.pins(instance).items():
            if direction == "INPUT":
                queue.append(netlist.net_of.get((instance, input_pin)))
    return found, True


def cleared_by(netlist, port):
    # Registers whose set or clear the port reaches through cells or through other
    # registers that it clears, as with a reset released by a synchronizer
    behind = {}
    for name in netlist.instances:
        if not netlist.is_register(name):
            continue
        nets = [netlist.net_of.get((name, pin)) for pin in CLEAR_PINS if pin in netlist.pins(name)]
        if not any(nets):
            continue
        sources, complete = cone_registers(netlist, nets)
        if not complete:
            raise CheckError(f"the clear of {name} is too large to follow")
        behind[name] = sources
    cleared = {name for name, sources in behind.items() if ("port", port) in sources}
    changed = True
    while changed:
        changed = False
        for name, sources in behind.items():
            if name not in cleared and any(("register", source) in sources for source in cleared):
                cleared.add(name)
                changed = True
    return cleared


def cells_to_flops(netlist, first):
    # Flop D pins that the first stage's Q reaches through other cells, with the cells passed
    found, seen = [], set()
    queue = deque([(netlist.net_of.get((first, "Q")), [])])
    while queue:
        net, cells = queue.popleft()
        if net is None or net in seen or len(cells) > 8:
            continue
        seen.add(net)
        for instance, pin in netlist.loads(net):
            if instance is None or netlist.instances[instance] in netlist.blocks:
                continue
            if netlist.is_flop(instance):
                if pin == "D" and cells:
                    found.append((instance, cells))
                continue
            for output_pin, direction in netlist.pins(instance).items():
                if direction == "OUTPUT":
                    queue.append((netlist.net_of.get((instance, output_pin)), cells + [instance]))
    return found


def declared_synchronizers(root):
    # Read each synchronizer instance and its width from the RTL
    declared = {}
    paths = sorted(glob.glob(os.path.join(root, "rtl", "*.sv")))
    if not paths:
        raise CheckError(f"no RTL in {os.path.join(root, 'rtl')}")
    pattern = re.compile(rf"^\s*{SYNC_MODULE}\s*(#\s*\((?P<parameters>[^;]*?)\)\s*)?(?P<name>\w+)\s*\(", re.M)
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        starts = re.findall(rf"^\s*{SYNC_MODULE}\b", text, re.M)
        matches = list(pattern.finditer(text))
        if len(matches) != len(starts):
            raise CheckError(f"an instance of {SYNC_MODULE} in {path} is not read")
        for match in matches:
            parameters = match.group("parameters") or ""
            width = re.search(r"\.WIDTH\s*\(\s*(\d+)\s*\)", parameters)
            if parameters.strip() and not width:
                raise CheckError(f"parameters of {match.group('name')} in {path} are not read")
            declared[match.group("name")] = int(width.group(1)) if width else 1
    if not declared:
        raise CheckError(f"the RTL holds no instance of {SYNC_MODULE}")
    return declared


def stage_pairs(netlist, declared):
    # Pair each first stage with the second stage of the same instance and bit
    stages = defaultdict(dict)
    names = "|".join(sorted(declared))
    pattern = re.compile(rf"^(?P<path>(.*\.)?(?P<sync>{names}))\.(?P<stage>meta|stable)(?P<bit>\[\d+\])?(\$.*)?$")
    for instance in netlist.instances:
        match = pattern.match(instance)
        # A tie cell can take its load's name
        if match and netlist.is_flop(instance):
            key = (match.group("path"), match.group("bit") or "", match.group("sync"))
            if match.group("stage") in stages[key]:
                raise CheckError(f"two {match.group('stage')} flops for {match.group('path')}{match.group('bit') or ''}")
            stages[key][match.group("stage")] = instance
    return stages


def judge_pair(netlist, domains, cleared, meta, stable):
    problems, notes = [], []
    if meta is None or stable is None:
        problems.append(f"no {'first' if meta is None else 'second'} stage in the netlist")
        return problems, notes, "?"
    for stage in (meta, stable):
        if not netlist.is_flop(stage):
            problems.append(f"{stage} is not a flop ({netlist.instances[stage]})")
    if problems:
        return problems, notes, "?"

    # Check that both stages share one clock
    if domains.get(meta) is None or domains.get(meta) != domains.get(stable):
        problems.append(f"stages clocked from {domains.get(meta)} and {domains.get(stable)}")

    # Name the crossing from the first stage's input cone. A register of the same clock
    # that the core reset clears, read by a first stage that it does not clear, carries
    # the reset's assertion across.
    sources, complete = cone_sources(netlist, meta, domains)
    registers = [s for s in sources if s[0] == "register"]
    assertion = [s for s in registers if s[2] == domains.get(meta) and s[1] in cleared and meta not in cleared]
    if assertion:
        found, complete = cone_registers(netlist, [netlist.net_of.get((meta, "D"))])
        sources = [(kind, name, domains.get(name)) for kind, name in found]
        registers = [s for s in sources if s[0] == "register"]
        assertion = [s for s in registers if s[2] == domains.get(meta) and s[1] in cleared and meta not in cleared]
    if not complete:
        problems.append("input cone too large to follow")
        kind = "?"
    elif any(s[2] == domains.get(meta) and s not in assertion for s in registers):
        problems.append("first stage fed from its own clock")
        kind = "?"
    elif assertion and len(registers) == len(assertion):
        kind = f"{CORE_RESET} assertion"
    elif registers:
        kind = "data from " + ",".join(sorted({str(s[2]) for s in registers}))
    elif sources and all(s[0] == "constant" for s in sources):
        kind = "reset release"
    else:
        kind = "from " + ",".join(sorted({f"{s[0]} {s[1]}" for s in sources})) if sources else "undriven"
        problems.append(f"first stage input is {kind}")

    # Hold the first stage's output to the second stage's D alone, scan inputs aside
    q_net = netlist.net_of.get((meta, "Q"))
    d_net = netlist.net_of.get((stable, "D"))
    if q_net is None:
        problems.append("first stage Q is unconnected")
        return problems, notes, kind
    if d_net != q_net:
        paths = [cells for flop, cells in cells_to_flops(netlist, meta) if flop == stable]
        if paths:
            listed = ", ".join(f"{c} ({netlist.instances[c]})" for c in paths[0])
            problems.append(f"cells between the stages: {listed}")
        else:
            problems.append(f"second stage D is on {d_net}, not on the first stage Q net {q_net}")
    loads = netlist.loads(q_net)
    scan = [(i, p) for i, p in loads if i is not None and p == "SCD" and netlist.is_flop(i)]
    other = [(i, p) for i, p in loads if (i, p) not in scan and (i, p) != (stable, "D")]
    if other:
        listed = ", ".join(f"{i or 'port'}/{p}" for i, p in other[:4])
        problems.append(f"Q net {q_net} also drives {len(other)} functional load{'' if len(other) == 1 else 's'}: {listed}")
    if scan:
        notes.append("scan path to " + ", ".join(f"{i}/{p}" for i, p in scan))
    return problems, notes, kind


def main():
    parser = argparse.ArgumentParser(description="Check that the two flops of each clock domain crossing connect directly, and that the fabric clock sees the core reset only through them.")
    parser.add_argument("netlist", help="routed DEF (.def) or Verilog netlist (.v) of the layout")
    parser.add_argument("--expect", type=int, help="synchronizer bits in the design (default: counted in rtl/)")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        # Read the cells, the netlist and the declared synchronizers
        print("Reading flow/settings/design.tcl", flush=True)
        blocks = set()
        masters = read_lef(read_settings(root), blocks)
        declared = declared_synchronizers(root)
        expected = args.expect if args.expect is not None else sum(declared.values())
        print(f"     {SYNC_MODULE} in rtl/: " + ", ".join(f"{n} ({w} bit{'' if w == 1 else 's'})" for n, w in sorted(declared.items())), flush=True)
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist at {args.netlist}")
        print(f"Reading {args.netlist}", flush=True)
        if args.netlist.endswith(".def"):
            netlist = read_def(args.netlist, masters)
        elif args.netlist.endswith(".v"):
            netlist = read_verilog(args.netlist, masters)
        else:
            raise CheckError(f"{args.netlist} is neither .def nor .v")
        netlist.blocks = blocks
        unknown = {m for m in netlist.instances.values() if m not in masters}
        if unknown:
            raise CheckError(f"cells not in the LEF files: {', '.join(sorted(unknown)[:5])}")
        print(f"     {len(netlist.instances)} instances, {len(netlist.pins_of)} nets", flush=True)

        # Sort the flops into clock domains
        flops = [name for name in netlist.instances if netlist.is_flop(name)]
        domains = {name: clock_domain(netlist, name, "CLK") for name in flops}
        for name in netlist.instances:
            if "GATE_N" in netlist.pins(name):
                domains[name] = clock_domain(netlist, name, "GATE_N")
        counts = defaultdict(int)
        for name in flops:
            counts[domains[name]] += 1
        print("     flops by clock: " + ", ".join(f"{d} {n}" for d, n in sorted(counts.items(), key=lambda x: str(x[0]))), flush=True)
        if len([d for d in counts if d is not None]) < 2:
            raise CheckError("fewer than two clock domains found; the clocks could not be traced")
        if None in counts:
            raise CheckError(f"{counts[None]} flops have a clock that could not be traced to a port")

        # Find first stages by structure, fed only from registers of another domain
        print("Following the input cone of every flop", flush=True)
        structural, incomplete = [], []
        for name in flops:
            sources, complete = cone_sources(netlist, name, domains)
            registers = [s for s in sources if s[0] == "register"]
            if any(s[2] == domains[name] for s in registers):
                continue
            if not complete:
                incomplete.append(name)
            elif any(s[2] != domains[name] for s in registers):
                structural.append(name)
        if incomplete:
            raise CheckError(f"{len(incomplete)} flops have input cones too large to follow, such as {incomplete[0]}")
        pairs = stage_pairs(netlist, declared)

        # Find the registers that the core reset clears, and the fabric's flops
        print(f"Following the set and clear of every register back to {CORE_RESET}", flush=True)
        if CORE_RESET not in netlist.inputs:
            raise CheckError(f"the netlist has no input {CORE_RESET}")
        cleared = cleared_by(netlist, CORE_RESET)
        fabric = [name for name in flops if domains[name] == FABRIC_CLOCK]
        if not cleared:
            raise CheckError(f"{CORE_RESET} clears no register; the reset could not be traced")
        if not fabric:
            raise CheckError(f"no flop is clocked from {FABRIC_CLOCK}")
        print(f"     {len(cleared)} registers cleared by {CORE_RESET}; {len(fabric)} flops on {FABRIC_CLOCK}, "
              f"{len([n for n in fabric if n in cleared])} of them cleared by it", flush=True)

        # Collect the cleared registers that the other fabric flops read. The port itself
        # reaches the fabric flops only through the test-mode bypass, which this rule leaves out.
        firsts = {stages.get("meta") for stages in pairs.values()}
        readers = defaultdict(list)
        for name in fabric:
            if name in cleared or name in firsts:
                continue
            found, complete = cone_registers(netlist, [netlist.net_of.get((name, "D"))])
            if not complete:
                raise CheckError(f"the input cone of {name} is too large to follow")
            for kind, source in sorted(found):
                if kind == "register" and source in cleared:
                    readers[source].append(name)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # Judge each declared synchronizer bit
    failures = []
    print(f"{len(pairs)} synchronizer bits in the netlist, {expected} expected; "
          f"{len(structural)} first stages found by structure", flush=True)
    print(f"{'':4} {'first stage':<44} {'clock':<6} crossing")
    for (path, bit, _), stages in sorted(pairs.items()):
        meta, stable = stages.get("meta"), stages.get("stable")
        problems, notes, kind = judge_pair(netlist, domains, cleared, meta, stable)
        state = "FAIL" if problems else "PASS"
        print(f"{state} {meta or path + bit + '.meta':<44} {str(domains.get(meta or stable)):<6} {kind}", flush=True)
        for line in problems:
            print(f"       {line}")
        for line in notes:
            print(f"       note: {line}")
        if problems:
            failures.append(path + bit)

    # Fail a crossing that no declared synchronizer takes
    for name in sorted(set(structural) - firsts):
        print(f"FAIL {name}: fed only from another clock, but not the first stage of a {SYNC_MODULE}")
        for flop, cells in cells_to_flops(netlist, name)[:1]:
            print(f"       reaches {flop} through {len(cells)} cells")
        failures.append(name)
    if len(pairs) != expected:
        print(f"FAIL count: {len(pairs)} synchronizer bits found, {expected} expected")
        failures.append("count")

    # Fail a fabric flop that reads a register of the core reset outside a first stage
    print(f"Flops on {FABRIC_CLOCK} that {CORE_RESET} does not clear, reading registers that it clears")
    readers_all = sorted({name for names in readers.values() for name in names})
    grouped = defaultdict(lambda: (set(), set()))
    for source, names in readers.items():
        sources, targets = grouped[(register_name(source), domains.get(source))]
        sources.add(source)
        targets.update(names)
    for (source, clock), (sources, targets) in sorted(grouped.items()):
        counts = defaultdict(int)
        for name in targets:
            counts[register_name(name)] += 1
        shown = ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(counts.items()))
        print(f"FAIL {source} ({len(sources)} bit{'' if len(sources) == 1 else 's'} on {clock}) is read by {len(targets)} flop{'' if len(targets) == 1 else 's'}: {shown}")
    if not readers:
        print(f"PASS none; the fabric sees {CORE_RESET} through first stages only")

    if failures:
        print(f"FAIL: {len(failures)} synchronizer bits or counts miss the rule")
    if readers_all:
        print(f"FAIL: {len(readers_all)} flops on {FABRIC_CLOCK} read registers that {CORE_RESET} clears, "
              f"not through the first stage of a {SYNC_MODULE}")
    if failures or readers_all:
        return 1
    print(f"PASS: {len(pairs)} synchronizer bits connect their stages directly, "
          f"and {len(fabric)} flops on {FABRIC_CLOCK} see {CORE_RESET} through them only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
