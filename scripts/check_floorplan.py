#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

# Placed utilization may sit this far under or over the planned one, since scan and repair add area
UTILIZATION_BELOW = 0.05
UTILIZATION_ABOVE = 0.12
ASPECT_TOLERANCE = 0.005
SNAP_TOLERANCE = 0.5
CHAIN_BALANCE = 10
MANUFACTURING_GRID = 0.005

# Buffers, inverters and the delay cells that hold repair puts on shift paths
REPEATER = r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$"

failures = []


def report(name, ok, detail):
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read_settings(path):
    script = (
        "package require json::write\n"
        f"foreach file [lsort [glob -directory {{{path}}} *.tcl]] {{ source $file }}\n"
        "set fields {}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [string match tcl* $name] || $name in {env argv argv0 argc auto_path}} continue\n"
        "  lappend fields $name [json::write string [set ::$name]]\n"
        "}\n"
        "puts [json::write object {*}$fields]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL settings: tclsh could not read {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def words(value):
    return value.split()


def read_lef(paths, masters):
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": kind is not None and kind.group(1) == "BLOCK",
                "pins": pins,
            }


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"text": text}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    row_tops = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design["rows"] = rows
    design["row_spans"] = [
        (int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale) for x, y, count, _, step, _ in row_tops
    ]
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise SystemExit(f"FAIL def: no {name} section in {path}")

    components = {}
    for tokens in statements(sections["COMPONENTS"]):
        name, master = tokens[0], tokens[1]
        component = {"master": master, "placed": False, "halo": None}
        for i, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["x"] = int(tokens[i + 2]) / scale
                component["y"] = int(tokens[i + 3]) / scale
                component["orient"] = tokens[i + 5]
                component["placed"] = True
            if token == "HALO":
                component["halo"] = [int(value) / scale for value in tokens[i + 1 : i + 5]]
        components[name] = component
    design["components"] = components

    pins = defaultdict(list)
    for tokens in statements(sections["PINS"]):
        name = tokens[0]
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
        shape = None
        i = 0
        while i < len(tokens):
            if tokens[i] == "LAYER":
                layer = tokens[i + 1]
                box = [int(tokens[i + 3]), int(tokens[i + 4]), int(tokens[i + 7]), int(tokens[i + 8])]
                shape = [layer, box]
            if tokens[i] in ("PLACED", "FIXED", "FIRM") and shape is not None:
                x, y = int(tokens[i + 2]), int(tokens[i + 3])
                layer, box = shape
                pins[name].append(
                    {
                        "net": net,
                        "layer": layer,
                        "box": [(x + box[0]) / scale, (y + box[1]) / scale, (x + box[2]) / scale, (y + box[3]) / scale],
                    }
                )
                shape = None
            i += 1
        if name not in pins:
            pins[name] = []
    design["pins"] = pins

    blockages = []
    for tokens in statements(sections.get("BLOCKAGES", "")):
        if tokens[0] == "PLACEMENT" and "RECT" in tokens:
            i = tokens.index("RECT")
            values = [int(tokens[i + k]) / scale for k in (2, 3, 6, 7)]
            blockages.append(values)
    design["blockages"] = blockages

    nets = {}
    for tokens in statements(sections["NETS"]):
        name = tokens[0]
        connections = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(tokens[1:]).split("+")[0]):
            connections.append((match.group(1), match.group(2)))
        nets[name] = connections
    design["nets"] = nets
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, cutter):
    if not overlap(box, cutter):
        return [box]
    x0, y0, x1, y1 = box
    pieces = []
    if cutter[1] > y0:
        pieces.append([x0, y0, x1, cutter[1]])
    if cutter[3] < y1:
        pieces.append([x0, cutter[3], x1, y1])
    middle_y0, middle_y1 = max(y0, cutter[1]), min(y1, cutter[3])
    if cutter[0] > x0:
        pieces.append([x0, middle_y0, cutter[0], middle_y1])
    if cutter[2] < x1:
        pieces.append([cutter[2], middle_y0, x1, middle_y1])
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def uncovered(box, covers):
    pieces = [box]
    for cover in covers:
        pieces = [piece for original in pieces for piece in subtract(original, cover)]
    return sum((piece[2] - piece[0]) * (piece[3] - piece[1]) for piece in pieces)


def footprint(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def on_grid(value, pitch, offset=0.0):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def lane_index(name):
    match = re.search(r"gen_lane\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def check_floorplan(design, settings, masters, taps_path):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["die_aspect"])
    report(
        "die",
        abs(die_width / die_height - aspect) <= ASPECT_TOLERANCE * aspect,
        f"{die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.4f}:1 against {aspect}:1",
    )

    # Take the core from the rows
    spans = design["row_spans"]
    row_height = float(settings["row_height"])
    core = [
        min(span[0] for span in spans),
        min(span[1] for span in spans),
        max(span[2] for span in spans),
        max(span[1] for span in spans) + row_height,
    ]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"     core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um")

    # Hold the die and core to the outline fixed at freeze
    fixed_die = [float(value) for value in words(settings["die_size"])]
    origin = [float(value) for value in words(settings["core_origin"])]
    size = [float(value) for value in words(settings["core_size"])]
    fixed_core = [origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]]
    placed = [die[0], die[1], die_width, die_height] + core
    frozen = [0.0, 0.0] + fixed_die + fixed_core
    report(
        "outline",
        all(abs(a - b) <= MANUFACTURING_GRID for a, b in zip(placed, frozen)),
        f"die {die_width:.2f} x {die_height:.2f} um, core from ({core[0]:.2f}, {core[1]:.2f}) um, "
        f"fixed at {fixed_die[0]:.2f} x {fixed_die[1]:.2f} um from ({origin[0]:.2f}, {origin[1]:.2f}) um",
    )

    components = design["components"]
    unplaced = [name for name, component in components.items() if not component["placed"]]
    report("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        report("masters", False, f"no LEF for {', '.join(unknown[:5])}")
        return

    macros = {name: component for name, component in components.items() if masters[component["master"]]["block"]}
    cells = {name: component for name, component in components.items() if not masters[component["master"]]["block"]}
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    plan = float(settings["core_utilization"])
    bound, least = macro_bound_core(core, macros, masters, settings)
    detail = f"{100 * utilization:.1f}% of the core ({cell_area / 1e6:.3f} mm2 cells, {macro_area / 1e6:.3f} mm2 macros), planned {100 * plan:.0f}%"
    if bound:
        detail += f"; the macro plan sets the core width ({least:.1f} um least)"
        ok = utilization <= plan + UTILIZATION_ABOVE
    else:
        ok = plan - UTILIZATION_BELOW <= utilization <= plan + UTILIZATION_ABOVE
    report("utilization", ok, detail)

    # Hold every macro to orientation, grid, core and its neighbours
    boxes = {name: footprint(component, masters) for name, component in macros.items()}
    bad_orient = [name for name, c in macros.items() if c["orient"] not in ("N", "FS")]
    report("macro orientation", not bad_orient, f"{len(macros)} macros, {len(bad_orient)} not R0 or MX" + (f", such as {bad_orient[0]}" if bad_orient else ""))
    off_grid = [name for name, c in macros.items() if not (on_grid(c["x"], MANUFACTURING_GRID) and on_grid(c["y"], MANUFACTURING_GRID))]
    report("macro grid", not off_grid, f"{len(off_grid)} macros off the manufacturing grid")
    outside = [name for name, box in boxes.items() if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report("macros in core", not outside, f"{len(outside)} macros leave the core" + (f", such as {outside[0]}" if outside else ""))
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1 :] if overlap(boxes[a], boxes[b])]
    report("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs" + (f", such as {overlaps[0]}" if overlaps else ""))

    # Hold halos: declared, blocked to placement, and free of cells
    halo = float(settings["macro_halo"])
    short_halo = [name for name, c in macros.items() if c["halo"] is None or min(c["halo"]) < halo - 1e-6]
    report("halo declared", not short_halo, f"{len(short_halo)} macros with a halo under {halo} um")
    open_halo = []
    for name, box in boxes.items():
        ring = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        if uncovered(ring, design["blockages"] + [box]) > 1.0:
            open_halo.append(name)
    report("halo blocked", not open_halo, f"{len(open_halo)} halos not covered by placement blockages" + (f", such as {open_halo[0]}" if open_halo else ""))
    halo_boxes = [[b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3] for b in boxes.values()]
    intruders = []
    for name, cell in cells.items():
        box = footprint(cell, masters)
        if any(overlap(box, halo_box) for halo_box in halo_boxes):
            intruders.append(name)
    report("halo clear", not intruders, f"{len(intruders)} cells inside macro halos" + (f", such as {intruders[0]}" if intruders else ""))

    check_macro_plan(macros, boxes, core, settings)
    check_pins(design, settings, core)
    check_power(design, settings, taps_path)


def macro_bound_core(core, macros, masters, settings):
    sizes = {}
    counts = defaultdict(int)
    for component in macros.values():
        sizes[component["master"]] = masters[component["master"]]["width"]
        counts[component["master"]] += 1
    halo = float(settings["macro_halo"])
    lane_width = sizes.get(settings["macro_lane"], 0.0)
    columns = int(settings["lane_columns"])
    array = columns * lane_width + (columns - 1) * float(settings["lane_channel"]) + float(settings["array_gap_west"]) + float(settings["array_gap_east"])
    west = sizes.get(settings["macro_capture"], 0.0) + halo
    east = sizes.get(settings["macro_store"], 0.0) + halo + float(settings["store_edge_channel"])
    least = west + array + east
    width = core[2] - core[0]
    snap = float(settings["die_aspect"]) * float(settings["row_height"]) + 2 * float(settings["site_width"])
    return width <= least + snap, least


def check_macro_plan(macros, boxes, core, settings):
    by_master = defaultdict(list)
    for name, component in macros.items():
        by_master[component["master"]].append(name)
    middle_y = (core[1] + core[3]) / 2

    # Hold the capture pair at mid-height of the west edge, facing each other
    capture = sorted(by_master[settings["macro_capture"]], key=lambda name: -boxes[name][1])
    ok = len(capture) == 2
    detail = f"{len(capture)} capture macros"
    if ok:
        upper, lower = capture
        gap = boxes[upper][1] - boxes[lower][3]
        ok = (
            macros[upper]["orient"] == "N"
            and macros[lower]["orient"] == "FS"
            and boxes[lower][3] < middle_y < boxes[upper][1]
            and all(boxes[name][0] - core[0] < float(settings["macro_halo"]) for name in capture)
            and gap >= float(settings["capture_channel"]) - 2 * float(settings["row_height"])
        )
        detail += f", west edge, facing across a {gap:.1f} um channel at mid-height" if ok else ", not a facing pair at the west edge's mid-height"
    report("capture macros", ok, detail)

    # Hold the lanes to columns and rows, strips facing south
    lanes = by_master[settings["macro_lane"]]
    columns = int(settings["lane_columns"])
    rows = math.ceil(len(lanes) / columns)
    problems = []
    column_x = defaultdict(set)
    row_y = defaultdict(set)
    for name in lanes:
        index = lane_index(name)
        if index is None:
            problems.append(f"{name} has no gen_lane index")
            continue
        if macros[name]["orient"] != "N":
            problems.append(f"lane {index} does not face south")
        column_x[index % columns].add(round(boxes[name][0], 1))
        row_y[index // columns].add(round(boxes[name][3], 1))
    if any(len(values) != 1 for values in list(column_x.values()) + list(row_y.values())):
        problems.append("lanes of one column or row are not aligned")
    else:
        xs = [next(iter(column_x[c])) for c in sorted(column_x)]
        ys = [next(iter(row_y[r])) for r in sorted(row_y)]
        if xs != sorted(xs):
            problems.append("columns do not run west to east by lane index")
        if ys != sorted(ys, reverse=True):
            problems.append("rows do not run north to south by lane index")
        widths = [boxes[name][2] - boxes[name][0] for name in lanes]
        channels = [xs[i + 1] - xs[i] - max(widths) for i in range(len(xs) - 1)]
        if channels and min(channels) < float(settings["lane_channel"]) - SNAP_TOLERANCE:
            problems.append(f"lane channel of {min(channels):.1f} um")
        if abs(ys[0] - core[3]) > float(settings["row_height"]):
            problems.append("the first row of strips is not at the north edge")
    report("lane macros", not problems and bool(lanes), f"{len(lanes)} lanes in {columns} columns by {rows} rows" + (": " + "; ".join(problems) if problems else ""))

    # Hold the coefficient banks to facing pairs at the east edge
    store = sorted(by_master[settings["macro_store"]], key=lambda name: -boxes[name][1])
    problems = []
    for name in store:
        if core[2] - boxes[name][2] > float(settings["store_edge_channel"]) + float(settings["macro_halo"]):
            problems.append(f"{name} is not at the east edge")
    for upper, lower in zip(store[0::2], store[1::2]):
        gap = boxes[upper][1] - boxes[lower][3]
        if macros[upper]["orient"] != "N" or macros[lower]["orient"] != "FS":
            problems.append(f"{upper} and {lower} do not face each other")
        elif gap < float(settings["store_channel"]) - 2 * float(settings["row_height"]):
            problems.append(f"pin channel of {gap:.1f} um")
    report("store macros", not problems and len(store) % 2 == 0 and bool(store), f"{len(store)} banks in facing pairs" + (": " + "; ".join(problems) if problems else ""))


def edge_of(box, die):
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    return "inside"


def pin_edge(name):
    base = name.split("[")[0]
    if base.startswith("dm_"):
        return "west"
    if base.startswith(("rs_", "ahb_")) or base in ("hclk", "hresetn"):
        return "east"
    return "south"


def check_pins(design, settings, core):
    die = design["die"]
    layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    wrong_edge, wrong_layer, off_track, missing = [], [], [], []
    clock_far = []
    middle_x = (die[0] + die[2]) / 2
    span = float(settings["clock_pin_span"])
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if not shapes:
            missing.append(name)
            continue
        for shape in shapes:
            box = shape["box"]
            edge = edge_of(box, die)
            if edge != pin_edge(name):
                wrong_edge.append(f"{name} on {edge}")
            if shape["layer"] not in layers:
                wrong_layer.append(f"{name} on {shape['layer']}")
            if edge in ("east", "west"):
                if not on_grid((box[1] + box[3]) / 2, float(settings["track_pitch_y"])):
                    off_track.append(name)
            elif not on_grid((box[0] + box[2]) / 2, float(settings["site_width"])):
                off_track.append(name)
            if name in ("clk", "scan_clk") and abs((box[0] + box[2]) / 2 - middle_x) > span / 2 + 1e-3:
                clock_far.append(name)
    count = sum(1 for name in design["pins"] if name not in ("VDD", "VSS"))
    report("pins placed", not missing, f"{count} signal pins, {len(missing)} without a shape")
    report("pin sides", not wrong_edge, "dm_* west; rs_*, ahb_*, hclk, hresetn east; clocks, resets, test and BIST south" + (f"; wrong: {', '.join(wrong_edge[:5])}" if wrong_edge else ""))
    report("pin layers", not wrong_layer, f"on {' and '.join(sorted(layers))}" + (f"; wrong: {', '.join(wrong_layer[:5])}" if wrong_layer else ""))
    report("pin tracks", not off_track, f"{len(off_track)} pins off the track grid" + (f", such as {off_track[0]}" if off_track else ""))
    report("clock pins", not clock_far, f"clk and scan_clk within {span / 2:.0f} um of the middle of the south edge" + (f"; not: {', '.join(clock_far)}" if clock_far else ""))


def check_power(design, settings, taps_path):
    die = design["die"]
    per_edge = int(settings["taps_per_edge"])
    problems = []
    listed = []
    if not os.path.exists(taps_path):
        report("power taps", False, f"no tap list {taps_path}")
        return
    with open(taps_path) as taps:
        for line in taps:
            fields = line.split()
            if fields:
                listed.append((fields[0], fields[1], float(fields[3]), float(fields[4])))
    for net in ("VDD", "VSS"):
        shapes = design["pins"].get(net, [])
        if any(shape["layer"] != "TopMetal1" for shape in shapes):
            problems.append(f"{net} has pins off TopMetal1")
        for edge in ("north", "south"):
            found = [shape for shape in shapes if edge_of(shape["box"], die) == edge]
            if len(found) != per_edge:
                problems.append(f"{net} has {len(found)} taps on the {edge} edge")
            for shape in found:
                centre = ((shape["box"][0] + shape["box"][2]) / 2, (shape["box"][1] + shape["box"][3]) / 2)
                if not any(n == net and e == edge and abs(x - centre[0]) < 1e-3 and abs(y - centre[1]) < 1e-3 for n, e, x, y in listed):
                    problems.append(f"{net} tap at {centre[0]:.2f} is not in the tap list")
        others = [shape for shape in shapes if edge_of(shape["box"], die) not in ("north", "south")]
        if others:
            problems.append(f"{net} has {len(others)} pins off the north and south edges")
    report("power taps", not problems, f"{per_edge} TopMetal1 taps per rail on each of the north and south edges" + (": " + "; ".join(problems) if problems else ""))

    # Keep TopMetal2 for the chip, and signals at TopMetal1 and below
    mentions = len(re.findall(r"\bTopMetal2\b", design["text"]))
    report("TopMetal2 free", mentions == 0, f"{mentions} shapes or vias on TopMetal2")
    layers = settings["signal_layers"]
    report("routing layers", layers == "Metal1-TopMetal1", f"signal layers {layers}")


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.nets = design["nets"]
        self.net_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT"
        return self.masters[self.components[instance]["master"]]["pins"].get(pin, "INOUT")

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            if self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if not (i != "PIN" and self.direction(i, p) == "OUTPUT")]

    def master(self, instance):
        return self.components[instance]["master"]


def through_buffers(netlist, net, wanted):
    found, inversions, seen = [], 0, set()
    queue = [(net, 0)]
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads(current):
            if instance == "PIN":
                if wanted(instance, pin):
                    found.append((instance, pin, inverted))
                continue
            master = netlist.master(instance)
            if re.match(REPEATER, master) and pin == "A":
                out = netlist.net_of.get((instance, "Y" if "inv" in master else "X"))
                if out:
                    queue.append((out, inverted ^ ("inv" in master)))
            elif wanted(instance, pin):
                found.append((instance, pin, inverted))
    return found


def clock_root(netlist, instance, pin, pattern):
    for _ in range(64):
        net = netlist.net_of.get((instance, pin))
        if net is None:
            return None
        driver = netlist.driver(net)
        if driver is None or driver[0] == "PIN":
            return None
        instance = driver[0]
        match = re.search(pattern, instance)
        if match:
            return match.group(1)
        pins = netlist.masters[netlist.master(instance)]["pins"]
        pin = "CLK" if "CLK" in pins else "A" if "A" in pins else None
        if pin is None:
            return None
    return None


def source_port(netlist, instance, pin):
    net = netlist.net_of.get((instance, pin))
    for _ in range(64):
        if net is None:
            return None
        driver = netlist.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = netlist.master(driver[0])
        if not re.match(REPEATER, master):
            return None
        net = netlist.net_of.get((driver[0], "A"))
    return None


def check_chains(design, settings, masters, unstitched, chains_path):
    netlist = Netlist(design, masters)
    twins = words(settings["scan_twins"])
    plain_masters, scan_masters = set(twins[0::2]), set(twins[1::2])
    lockup = settings["scan_lockup_cell"]
    flops = [name for name, c in design["components"].items() if c["master"] in scan_masters]
    plain = [name for name, c in design["components"].items() if c["master"] in plain_masters]
    report("scan flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} plain flops left" + (f", such as {plain[0]}" if plain else ""))

    if unstitched:
        tied = {netlist.net_of.get((name, "SCD")) for name in flops} | {netlist.net_of.get((name, "SCE")) for name in flops}
        report("chains unstitched", len(tied) == 1, f"SCD and SCE of all flops on {len(tied)} net(s); the chain checks are skipped before stitching")
        return

    # Trace every chain from its scan input to its scan output
    pattern = settings["scan_root_pattern"]
    first_stage = settings["sync_first_stage_pattern"]
    per_group = int(settings["scan_chains_per_group"])
    groups = int(settings["scan_groups"])
    test_pin = settings["scan_root_test_pin"]
    root_nets = {}
    for name in design["components"]:
        match = re.search(pattern, name)
        if match:
            root_nets[match.group(1)] = netlist.net_of.get((name, test_pin))

    def group_of(root):
        match = re.match(r"g(\d+)$", root or "")
        if match:
            return int(match.group(1))
        for g in range(groups):
            if root_nets.get(f"g{g}") is not None and root_nets.get(f"g{g}") == root_nets.get(root):
                return g
        return None

    # Repair may resize the output gates, so any drive of the gate's function counts
    out_gate = re.compile(re.sub(r"_\d+$", "", settings["scan_out_gate_cell"]) + r"_\d+$")

    def is_chain_load(instance, pin):
        if instance == "PIN":
            return pin.startswith("scan_out[")
        master = netlist.master(instance)
        if out_gate.match(master) and pin == "A":
            return drives_scan_out(instance)
        return (master in scan_masters and pin == "SCD") or (master == lockup and pin == "D")

    def is_port(instance, pin):
        return instance == "PIN"

    def drives_scan_out(instance):
        ports = through_buffers(netlist, netlist.net_of.get((instance, "X")), is_port)
        return any(p.startswith("scan_out[") for _, p, _ in ports)

    visited = set()
    traced = []
    lengths = []
    problems = []
    lockups = 0
    for chain in range(per_group * groups):
        port = f"scan_in[{chain}]"
        net = next((n for n, cons in netlist.nets.items() if ("PIN", port) in cons), None)
        if net is None:
            problems.append(f"{port} drives nothing")
            continue
        length, previous_root, end, latched = 0, None, None, False
        order = []
        while True:
            loads = through_buffers(netlist, net, is_chain_load)
            if len(loads) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops ({len(loads)} next elements)")
                break
            instance, pin, _ = loads[0]
            if instance == "PIN":
                problems.append(f"chain {chain} reaches {pin} without the test_mode gate")
                break
            if out_gate.match(netlist.master(instance)):
                # The chain's end: an AND gate with test_mode that drives its scan output
                if source_port(netlist, instance, "B") != "test_mode":
                    problems.append(f"chain {chain} output gate {instance} is not enabled by test_mode")
                ports = through_buffers(netlist, netlist.net_of.get((instance, "X")), is_port)
                if [p for _, p, _ in ports] != [f"scan_out[{chain}]"]:
                    problems.append(f"chain {chain} ends at {', '.join(p for _, p, _ in ports) or 'nothing'}")
                break
            if instance in visited:
                problems.append(f"chain {chain} passes {instance} twice")
                break
            visited.add(instance)
            net = netlist.net_of.get((instance, "Q"))
            if netlist.master(instance) == lockup:
                if clock_root(netlist, instance, "GATE_N", pattern) != previous_root:
                    problems.append(f"lockup {instance} is not clocked by the tree it follows")
                lockups += 1
                latched = True
                continue
            root = clock_root(netlist, instance, "CLK", pattern)
            if group_of(root) != chain // per_group:
                problems.append(f"{instance} on root {root} sits in chain {chain}")
            if previous_root is not None and root != previous_root and not latched:
                problems.append(f"chain {chain} passes from {previous_root} to {root} without a lockup latch")
            if latched and root == previous_root:
                problems.append(f"chain {chain} has a lockup latch inside tree {root}")
            if source_port(netlist, instance, "SCE") != "scan_en":
                problems.append(f"{instance} SCE is not driven from scan_en")
            previous_root, end, latched = root, instance, False
            order.append(instance.replace("\\", ""))
            length += 1
        lengths.append(length)
        traced.append(order)
        if end is not None and re.search(first_stage, end):
            problems.append(f"chain {chain} ends on the synchronizer stage {end}")
    missing = len(flops) - len([name for name in visited if netlist.master(name) in scan_masters])
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    spread = max(lengths) - min(lengths) if lengths else 0
    report("chains", not problems and len(lengths) == per_group * groups, f"{len(lengths)} chains, {lockups} lockup latches" + (": " + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "") if problems else ""))
    report("chain balance", bool(lengths) and spread <= CHAIN_BALANCE, f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, within {CHAIN_BALANCE} asked")
    check_description(chains_path, traced, per_group)
    by_group = [sum(lengths[g * per_group : (g + 1) * per_group]) for g in range(groups)]
    print(f"     flops by shift group: {', '.join(str(count) for count in by_group)}")


def check_description(path, traced, per_group):
    try:
        with open(path) as handle:
            described = {chain["index"]: chain for chain in json.load(handle)["chains"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        report("chain description", False, f"cannot read {path}: {error}")
        return
    problems = []
    for index, order in enumerate(traced):
        chain = described.get(index)
        if chain is None:
            problems.append(f"chain {index} is not described")
        elif chain["cells"] != order or chain["length"] != len(order) or chain["group"] != index // per_group:
            problems.append(f"chain {index} is described otherwise than it is wired")
    if len(described) != len(traced):
        problems.append(f"{len(described)} chains described, {len(traced)} wired")
    report("chain description", not problems, f"{path} matches the wiring" if not problems else "; ".join(problems[:4]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed peq layout to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings", help="folder of the flow's settings")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--chains", help="chain description that the stitching wrote")
    parser.add_argument("--unstitched", action="store_true", help="the layout is from before chain stitching")
    parser.add_argument("--pending", help="pending list; a miss listed there as floorplan_NAME stays open and does not fail")
    args = parser.parse_args()
    listed = read_pending(args.pending) if args.pending else set()

    print(f"Reading {args.settings}", flush=True)
    settings = read_settings(args.settings)
    masters = {}
    read_lef([settings["cell_lef"]] + words(settings["macro_lefs"]), masters)
    print(f"Reading {args.def_path}", flush=True)
    design = read_def(args.def_path)
    print(f"     {len(design['components'])} instances, {len(design['nets'])} nets", flush=True)

    check_floorplan(design, settings, masters, args.taps)
    if not args.unstitched and not args.chains:
        parser.error("--chains is needed once the chains are stitched")
    check_chains(design, settings, masters, args.unstitched, args.chains)

    unlisted = []
    for name in failures:
        key = "floorplan_" + name.replace(" ", "_")
        if key in listed:
            print(f"open {name}: listed in {args.pending} as {key}")
        else:
            unlisted.append(name)
    if unlisted:
        print(f"FAILED: {len(unlisted)} checks ({', '.join(unlisted)})")
        return 1
    if failures:
        print(f"PASSED with {len(failures)} listed misses: floorplan and scan targets")
        return 0
    print("PASSED: floorplan and scan targets")
    return 0


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())
