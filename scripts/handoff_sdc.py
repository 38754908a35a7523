#!/usr/bin/env python3
# Hand-off mode constraints

import argparse
import hashlib
import re
import sys

import sdc_text

WIDTH = 96
ROUTED = "(routed)"
PORT = re.compile(r"^(.*) \[get_ports \{([^{}\s]+)\}\]$")


EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


def read_record(path):
    """Sections of the record: file, comments and the written lines each command made."""
    sections = []
    titles = {}
    where = None
    current = None
    owner = {}

    def start():
        nonlocal current
        current = {"file": where, "comments": [], "lines": [], "title": False, "commands": 0}
        sections.append(current)

    def settle(changes):
        # Take a command's drops before its adds, so that a merged exception keeps the
        # reason of the one it absorbed
        inherited = []
        for number, kind, text in sorted(changes, key=lambda change: change[1] != "drop"):
            if kind == "drop":
                if text not in owner:
                    raise SystemExit(f"FAIL record: line {number} drops a constraint that no section holds")
                section = owner.pop(text)
                section["lines"].remove(text)
                if text.startswith(EXCEPTIONS):
                    inherited += [comment for comment in section["comments"] if comment not in inherited]
            else:
                if text in owner:
                    raise SystemExit(f"FAIL record: line {number} adds a constraint twice")
                current["lines"].append(text)
                owner[text] = current
                if text.startswith(EXCEPTIONS) and inherited:
                    current["comments"] = [c for c in inherited if c not in current["comments"]] + current["comments"]
                    inherited = []

    changes = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            kind, _, text = line.rstrip("\n").partition("\t")
            if kind in ("add", "drop"):
                if current is None:
                    raise SystemExit(f"FAIL record: line {number} changes constraints outside a command")
                changes.append((number, kind, text))
                continue
            if changes:
                settle(changes)
                changes = []
            if kind in ("file", "end", "break"):
                if kind == "file":
                    where = text
                current = None
            elif kind == "comment":
                if current is None or current["lines"]:
                    start()
                current["comments"].append(text)
            elif kind == "command":
                if current is None:
                    start()
                current["commands"] += 1
            else:
                raise SystemExit(f"FAIL record: line {number} is not understood: {line[:80]}")
    if changes:
        settle(changes)

    # The first paragraph of a file without constraints is its title
    for section in sections:
        if section["file"] not in titles and not section["commands"] and len(section["comments"]) == 1:
            titles[section["file"]] = section["comments"][0]
            section["title"] = True
    return sections, titles


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def merged(lines):
    """Join lines that differ only in the port they name, in the order first seen."""
    groups = {}
    order = []
    for line in lines:
        match = PORT.match(line)
        key = match.group(1) if match else line
        if key not in groups:
            groups[key] = []
            order.append(key)
        if match:
            groups[key].append(match.group(2))
    result = []
    for key in order:
        ports = sorted(groups[key], key=natural)
        result.append(f"{key} [get_ports {{{' '.join(ports)}}}]" if ports else key)
    return result


def wrapped(command):
    """Break a long command at its words, and a long object list at its names."""
    if len(command) <= WIDTH:
        return command
    lines = []
    line = ""
    for word in sdc_text.words(command):
        names = sdc_text.objects(word)
        if names is not None and len(names) > 1:
            names = sorted(names, key=lambda item: (item[0], natural(item[1])))
            kinds = {kind for kind, _ in names}
            if line:
                lines.append(line)
            if len(kinds) == 1:
                lines.append(f"    [{kinds.pop()} {{")
                lines.extend(packed([name for _, name in names], "        "))
                lines.append("    }]")
            else:
                lines.append("    [list")
                lines.extend(f"        [{kind} {{{name}}}]" for kind, name in names)
                lines.append("    ]")
            line = ""
            continue
        if line and len(line) + 1 + len(word) > WIDTH:
            lines.append(line)
            line = "    " + word
        elif line:
            line = f"{line} {word}"
        else:
            line = "    " + word if lines else word
    if line:
        lines.append(line)
    return " \\\n".join(lines)


def packed(names, indent):
    lines = []
    line = ""
    for name in names:
        if line and len(line) + 1 + len(name) > WIDTH:
            lines.append(line)
            line = ""
        line = f"{line} {name}" if line else indent + name
    if line:
        lines.append(line)
    return lines


def clean(line):
    # The corner's library name would stop the other corner's timing
    return re.sub(r" -library \S+", "", line) if line.startswith("set_driving_cell") else line


def compose(sections, titles, header):
    # The mean arrival helper propagates the clocks where it is first called, so show
    # every propagation with the routed trees
    propagated = [line for section in sections for line in section["lines"] if line.startswith("set_propagated_clock")]
    for section in sections:
        section["lines"] = [line for line in section["lines"] if not line.startswith("set_propagated_clock")]
        if section["file"] == ROUTED:
            section["lines"] = propagated
    out = list(header)
    shown = set()
    for section in sections:
        if section["title"]:
            continue
        lines = [clean(line) for line in section["lines"]]
        if not lines:
            continue
        source = section["file"]
        if source not in shown:
            shown.add(source)
            if source == ROUTED:
                out += ["", "", "# Routed clock trees"]
            else:
                title = titles.get(source, "#").lstrip("# ").strip() or "Constraints"
                out += ["", "", f"# {title} (from {source})"]
        out.append("")
        out += section["comments"]
        out += [wrapped(line) for line in merged(lines)]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off SDC from the record of a routed session.")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="the mode's own SDC")
    parser.add_argument("--record", required=True)
    parser.add_argument("--written", required=True, help="write_sdc of the whole session")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--views", help="also write the constraints of the timing views here")
    args = parser.parse_args()

    print(f"Reading {args.record}", flush=True)
    sections, titles = read_record(args.record)
    with open(args.netlist, "rb") as netlist:
        digest = hashlib.sha256(netlist.read()).hexdigest()[:16]
    header = [
        f"# peq {args.mode} mode, routed",
        "#",
        f"# Written by make handoff (flow/handoff_sdc.tcl, scripts/handoff_sdc.py) from {args.source}",
        f"# on the routed netlist final.v of SHA-256 {digest}. Time it with that netlist, with",
        "# peq_slow.spef or peq_fast.spef and the kit's Liberty files of the same corner.",
        "# Every port budget counts from the clock arrival at the register that -reference_pin",
        "# names, the one nearest the mean arrival of the clock's registers at both corners.",
        "",
        "set_units -time ns -capacitance pF",
    ]
    text = compose(sections, titles, header)

    # Hold the file to the whole set that the session wrote
    with open(args.written) as written:
        session = written.read()
    expected = sdc_text.constraints("\n".join(clean(line) for line in sdc_text.commands(session)))
    found = sdc_text.constraints(text)
    problems = sdc_text.difference(expected, found)
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {args.mode}: {len(problems)} constraints differ from those of the session")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"ok   {args.mode}: {sum(found.values())} constraints, as in the session, written to {args.out}")

    # Write the views' constraints without a driving cell on the clock ports
    if args.views:
        clocks = set()
        for command in sdc_text.commands(text):
            parts = sdc_text.words(command)
            if parts[0] == "create_clock":
                clocks.update(name for kind, name in sdc_text.objects(parts[-1]) if kind == "get_ports")
        kept = []
        for command in sdc_text.commands(text):
            parts = sdc_text.words(command)
            if parts[0] == "set_driving_cell":
                ports = [name for _, name in sdc_text.objects(parts[-1]) if name not in clocks]
                if not ports:
                    continue
                command = " ".join(parts[:-1]) + f" [get_ports {{{' '.join(ports)}}}]"
            kept.append(command)
        with open(args.views, "w") as views:
            views.write(f"# peq timing view constraints\n#\n# {args.out} without a driving cell on {', '.join(sorted(clocks))}\n\n")
            views.write("\n".join(kept) + "\n")
        print(f"ok   views: {args.views}, no driving cell on {', '.join(sorted(clocks))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
