# SDC text as constraints

import re
from collections import Counter

# Commands that set something on each object of their last argument
PER_OBJECT = {
    "set_case_analysis",
    "set_driving_cell",
    "set_input_delay",
    "set_load",
    "set_output_delay",
    "set_propagated_clock",
}

# Commands that set no constraint of their own
IGNORED = {"current_design", "set_units"}

COLLECTION = re.compile(r"^\[(get_ports|get_pins|get_cells|get_clocks|get_nets)\s+(.*)\]$", re.S)


def commands(text):
    """Logical commands of an SDC text, continuation lines joined, comments left out."""
    text = re.sub(r"\\\n\s*", " ", text)
    found = []
    pending = ""
    for line in text.split("\n"):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending = f"{pending} {line}" if pending else line
        if balanced(pending):
            found.append(pending.strip())
            pending = ""
    if pending:
        raise ValueError(f"unbalanced command: {pending[:120]}")
    return found


def balanced(text):
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
    return depth == 0


def words(command):
    """Split a command into words, keeping bracketed and braced words whole."""
    found = []
    word = ""
    depth = 0
    for character in command:
        if character.isspace() and depth == 0:
            if word:
                found.append(word)
                word = ""
            continue
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced command: {command[:120]}")
        word += character
    if depth:
        raise ValueError(f"unbalanced command: {command[:120]}")
    if word:
        found.append(word)
    return found


def objects(word):
    """The (kind, name) objects of a collection word, or None for any other word."""
    word = word.strip()
    if word.startswith("[list ") and word.endswith("]"):
        found = []
        for part in words(word[len("[list ") : -1]):
            inner = objects(part)
            if inner is None:
                return None
            found.extend(inner)
        return found
    match = COLLECTION.match(word)
    if not match:
        return None
    kind, names = match.group(1), match.group(2).strip()
    if names.startswith("{") and names.endswith("}"):
        names = names[1:-1]
    return [(kind, name) for name in names.split()]


def number(word):
    try:
        return f"{float(word):.4f}"
    except ValueError:
        return None


def canonical(command):
    """Keys of a command, one an object for the commands in PER_OBJECT."""
    parts = words(command)
    name = parts[0]
    if name in IGNORED:
        return []
    if name == "set_driving_cell" and "-library" in parts:
        # The library name is the corner's, and the cell is found by name in either
        at = parts.index("-library")
        del parts[at : at + 2]
    if name == "create_generated_clock":
        # A ratio of one is the default, which one writer states and the other leaves out
        for option in ("-divide_by", "-multiply_by"):
            if option in parts and number(parts[parts.index(option) + 1]) == "1.0000":
                at = parts.index(option)
                del parts[at : at + 2]
    keyed = []
    for part in parts:
        found = objects(part)
        if found is not None:
            keyed.append(("objects", tuple(sorted(found))))
        elif number(part) is not None:
            keyed.append(number(part))
        else:
            keyed.append(part.strip("{}"))
    last = objects(parts[-1]) if len(parts) > 1 else None
    if name in PER_OBJECT and last is not None:
        return [tuple(keyed[:-1]) + (("objects", (item,)),) for item in last]
    return [tuple(keyed)]


def constraints(text):
    found = Counter()
    for command in commands(text):
        found.update(canonical(command))
    return found


def describe(key):
    text = []
    for part in key:
        if isinstance(part, tuple):
            names = [name for _, name in part[1]]
            text.append("{" + " ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "") + "}")
        else:
            text.append(part)
    return " ".join(text)


def difference(expected, found):
    """Lines of the constraints that one set has and the other lacks."""
    missing = expected - found
    extra = found - expected
    return [f"missing: {describe(key)}" for key in sorted(missing)] + [f"extra: {describe(key)}" for key in sorted(extra)]
