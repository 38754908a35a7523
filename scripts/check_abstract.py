#!/usr/bin/env python3
# Abstract view check

import argparse
import re
import subprocess
import sys

import verilog_ports
from check_floorplan import pin_edge as planned_edge

TOLERANCE = 1e-3
FREE_LAYERS = ("TopMetal2", "TopVia2")
SUPPLIES = ("VDD", "VSS")

failures = []


def report(name, ok, detail):
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_settings(path, names):
    script = f"foreach file [lsort [glob -directory {{{path}}} *.tcl]] {{ source $file }}\n"
    script += "".join(f"puts [set {name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL settings: tclsh could not read {path}: {result.stderr.strip()}")
    return dict(zip(names, result.stdout.splitlines()))


# Statements of the abstract that carry no geometry, and how many words each takes
ATTRIBUTES = re.compile(
    r"^(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|DATABASE MICRONS \d+|FOREIGN \S+ \S+ \S+|CLASS \w+|"
    r"SYMMETRY [XY R90 ]+|DIRECTION \w+|USE \w+|SHAPE \w+|ANTENNAMODEL \w+|"
    r"ANTENNA\w+ \S+( LAYER \S+)?) ;$"
)


def read_lef(path):
    """Macro size, pins with direction and shapes, and obstructions; every line must be understood."""
    macro = {"size": None, "pins": {}, "obstructions": [], "unparsed": []}
    pin = None
    port = None
    layer = None
    in_obstruction = False
    in_units = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if line == "UNITS":
                in_units = True
                continue
            if line == "END UNITS":
                in_units = False
                continue
            match = re.match(r"^MACRO (\S+)$", line)
            if match:
                macro["name"] = match.group(1)
                continue
            match = re.match(r"^SIZE ([\d.]+) BY ([\d.]+) ;$", line)
            if match:
                macro["size"] = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.match(r"^PIN (\S+)$", line)
            if match:
                pin = {"name": match.group(1), "direction": None, "use": None, "shapes": []}
                macro["pins"][pin["name"]] = pin
                continue
            if line == "PORT":
                port = True
                continue
            if line == "OBS":
                in_obstruction = True
                continue
            match = re.match(r"^LAYER (\S+) ;$", line)
            if match and (port or in_obstruction):
                layer = match.group(1)
                continue
            match = re.match(r"^RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$", line)
            if match and layer:
                box = tuple(float(value) for value in match.groups())
                if in_obstruction:
                    macro["obstructions"].append((layer, box))
                else:
                    pin["shapes"].append((layer, box))
                continue
            match = re.match(r"^(DIRECTION|USE) (\w+) ;$", line)
            if match and pin:
                pin[match.group(1).lower()] = match.group(2)
                continue
            if line == "END" and port:
                port, layer = None, None
                continue
            if line == "END" and in_obstruction:
                in_obstruction, layer = False, None
                continue
            match = re.match(r"^END (\S+)$", line)
            if match and pin and match.group(1) == pin["name"]:
                pin = None
                continue
            if match and match.group(1) in (macro.get("name"), "LIBRARY"):
                continue
            if ATTRIBUTES.match(line):
                continue
            macro["unparsed"].append((number, line))
    return macro


def edge_of(box, size):
    width, height = size
    if abs(box[0]) < TOLERANCE:
        return "west"
    if abs(box[2] - width) < TOLERANCE:
        return "east"
    if abs(box[1]) < TOLERANCE:
        return "south"
    if abs(box[3] - height) < TOLERANCE:
        return "north"
    return "inside"


def read_taps(path):
    taps, unparsed = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                net, edge, layer, x, y = fields
                taps.append((net, edge, layer, float(x), float(y)))
            except ValueError:
                unparsed.append((number, line.strip()))
    return taps, unparsed


def def_layers(path):
    """Mentions of the free layers in each section of a DEF, and its die in microns."""
    mentions = {}
    die = None
    scale = None
    section = "HEADER"
    pattern = re.compile(r"\b(" + "|".join(FREE_LAYERS) + r")\b")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|REGIONS|GROUPS|FILLS)\s+\d+\s*;", line)
            if match:
                section = match.group(1)
            elif line.startswith("END ") and line.split()[1] == section:
                section = "HEADER"
            if scale is None:
                units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
            if die is None:
                area = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if area:
                    die = [int(value) for value in area.groups()]
            if pattern.search(line):
                mentions[section] = mentions.get(section, 0) + 1
    if die is None or scale is None:
        raise SystemExit(f"FAIL def: no DIEAREA or UNITS in {path}")
    return mentions, ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale)


def gds_shapes(path, map_path):
    """Shape counts of the free layers, and the supply pin boxes on TopMetal1, in a GDS."""
    import klayout.db as db

    numbers = {}
    with open(map_path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) == 4 and fields[0] in FREE_LAYERS + ("TopMetal1",) and "PIN" in fields[1].split(","):
                numbers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    free = {name: 0 for name in FREE_LAYERS}
    pins = []
    pin_numbers = {number for number, _ in numbers.get("TopMetal1", set())}
    pin_types = {datatype for _, datatype in numbers.get("TopMetal1", set()) if datatype != 0}
    for info in layout.layer_infos():
        index = layout.layer(info)
        for name in FREE_LAYERS:
            if info.layer in {number for number, _ in numbers.get(name, set())}:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    free[name] += 1
                    shapes.next()
        if info.layer in pin_numbers and info.datatype in pin_types:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                pins.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
                shapes.next()
    return free, pins


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract view to the netlist's ports, the pin plan, the free TopMetal2 and the supply taps.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taps", required=True, help="tap list of the power grid")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", default="flow/settings")
    args = parser.parse_args()
    settings = read_settings(args.settings, ["design", "pin_layer_horizontal", "pin_layer_vertical", "strap_top_width", "tap_length", "taps_per_edge", "gds_layer_map"])
    layer_of_edge = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"], "south": settings["pin_layer_vertical"]}

    # Read the abstract, every line
    print(f"Reading {args.lef}", flush=True)
    macro = read_lef(args.lef)
    report("abstract read", not macro["unparsed"] and macro.get("name") == settings["design"] and macro["size"] is not None,
           f"macro {macro.get('name')}, {len(macro['pins'])} pins, {len(macro['obstructions'])} obstructions"
           + "".join(f"; line {number} not understood: {line[:60]}" for number, line in macro["unparsed"][:5]))
    if macro["size"] is None:
        return 1

    # Match the netlist's ports with the abstract's pins
    print(f"Reading {args.netlist}", flush=True)
    bits = dict(verilog_ports.bits(verilog_ports.ports(args.netlist, settings["design"])))
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(bits) - set(signals))
    extra = sorted(set(signals) - set(bits))
    wrong_direction = sorted(name for name in set(bits) & set(signals) if (signals[name]["direction"] or "").lower() != bits[name])
    report("ports", not missing and not extra and not wrong_direction,
           f"{len(bits)} netlist ports, {len(signals)} signal pins"
           + (f"; no pin for {', '.join(missing[:5])}" if missing else "")
           + (f"; no port for {', '.join(extra[:5])}" if extra else "")
           + (f"; direction differs at {', '.join(wrong_direction[:5])}" if wrong_direction else ""))

    # Hold each pin to its planned edge and layer
    wrong_edge, wrong_layer, shapeless = [], [], []
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            shapeless.append(name)
        for layer, box in pin["shapes"]:
            edge = edge_of(box, macro["size"])
            if edge != planned_edge(name):
                wrong_edge.append(f"{name} on {edge}")
            elif layer != layer_of_edge[edge]:
                wrong_layer.append(f"{name} on {layer}")
    report("pin shapes", not shapeless, f"{len(shapeless)} pins without a shape" + (f": {', '.join(shapeless[:5])}" if shapeless else ""))
    report("pin edges", not wrong_edge, "dm_* west; rs_*, ahb_*, hclk, hresetn east; clocks, resets, test and BIST south"
           + (f"; wrong: {', '.join(wrong_edge[:5])}" if wrong_edge else ""))
    report("pin layers", not wrong_layer, f"{layer_of_edge['west']} on the west and east edges, {layer_of_edge['south']} on the south edge"
           + (f"; wrong: {', '.join(wrong_layer[:5])}" if wrong_layer else ""))

    # Keep TopMetal2 free in the abstract, the routed DEF and the GDS
    print(f"Reading {args.def_path}", flush=True)
    mentions, die = def_layers(args.def_path)
    shapes = [(layer, owner) for owner, pin in macro["pins"].items() for layer, _ in pin["shapes"]]
    shapes += [(layer, "OBS") for layer, _ in macro["obstructions"]]
    in_lef = sorted({owner for layer, owner in shapes if layer in FREE_LAYERS})
    wired = {section: count for section, count in mentions.items() if section != "NONDEFAULTRULES"}
    print(f"Reading {args.gds}", flush=True)
    free, gds_pins = gds_shapes(args.gds, settings["gds_layer_map"])
    report("outline", all(abs(a - b) < TOLERANCE for a, b in zip(macro["size"], die)),
           f"abstract {macro['size'][0]:.2f} x {macro['size'][1]:.2f} um, routed DEF {die[0]:.2f} x {die[1]:.2f} um")
    report("TopMetal2 free", not in_lef and not wired and not any(free.values()),
           f"abstract: {len(in_lef)} pins or obstructions on {' or '.join(FREE_LAYERS)}"
           + f"; routed DEF: {sum(wired.values())} mentions in its vias, pins and wiring"
           + (f" ({', '.join(f'{s} {c}' for s, c in sorted(wired.items()))})" if wired else "")
           + (f", {mentions['NONDEFAULTRULES']} in a non-default rule, which draws nothing" if "NONDEFAULTRULES" in mentions else "")
           + f"; GDS: {', '.join(f'{count} shapes on {name}' for name, count in free.items())}")

    # Hold the supply pins to the tap list
    taps, unparsed = read_taps(args.taps)
    report("tap list read", not unparsed and bool(taps), f"{len(taps)} taps in {args.taps}"
           + "".join(f"; line {number} not understood: {line[:60]}" for number, line in unparsed[:5]))
    width, length = float(settings["strap_top_width"]), float(settings["tap_length"])
    per_net = 2 * int(settings["taps_per_edge"])
    problems = []
    matched = set()
    for net in SUPPLIES:
        pin = macro["pins"].get(net)
        if pin is None:
            problems.append(f"no pin {net}")
            continue
        if (pin["use"] or "").upper() not in ("POWER", "GROUND"):
            problems.append(f"{net} is not a supply pin")
        if len(pin["shapes"]) != per_net:
            problems.append(f"{net} has {len(pin['shapes'])} shapes, {per_net} planned")
        for layer, box in pin["shapes"]:
            x, y = centre(box)
            edge = edge_of(box, macro["size"])
            found = [index for index, tap in enumerate(taps)
                     if tap[0] == net and tap[1] == edge and tap[2] == layer and abs(tap[3] - x) < TOLERANCE and abs(tap[4] - y) < TOLERANCE]
            if not found:
                problems.append(f"{net} shape at ({x:.2f}, {y:.2f}) on {layer} is not in the tap list")
            matched.update(found)
            if abs((box[2] - box[0]) - width) > TOLERANCE or abs((box[3] - box[1]) - length) > TOLERANCE:
                problems.append(f"{net} shape at ({x:.2f}, {y:.2f}) is {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
    unmatched = [taps[index] for index in range(len(taps)) if index not in matched]
    problems += [f"tap {net} {edge} at {x:.2f} has no pin shape" for net, edge, _, x, _ in unmatched]
    report("supply taps", not problems, f"{sum(len(macro['pins'].get(net, {'shapes': []})['shapes']) for net in SUPPLIES)} pin shapes on the tap list's "
           f"{len(taps)} taps, {width:g} x {length:g} um" + (": " + "; ".join(problems[:5]) if problems else ""))
    in_gds = [box for box in gds_pins if not any(abs(tap[3] - centre(box)[0]) < TOLERANCE and abs(tap[4] - centre(box)[1]) < TOLERANCE for tap in taps)]
    report("GDS supply pins", len(gds_pins) == len(taps) and not in_gds,
           f"{len(gds_pins)} TopMetal1 pin shapes in the GDS for {len(taps)} taps" + (f"; {len(in_gds)} away from every tap" if in_gds else ""))

    if failures:
        print(f"FAILED: {len(failures)} checks ({', '.join(failures)})")
        return 1
    print("PASSED: abstract view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
