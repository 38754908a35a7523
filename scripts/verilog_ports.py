# Ports of a netlist's top module

import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")


def ports(path, module):
    """(name, direction, msb, lsb) of each port in the order declared; msb is None for a scalar."""
    found = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                found.append((name, direction, int(msb) if msb else None, int(lsb) if lsb else None))
            elif re.match(r"^\s*(input|output|inout)\b", line):
                raise ValueError(f"{path}: port declaration not understood: {line.strip()}")
    if not inside:
        raise ValueError(f"{path}: no module {module}")
    return found


def bits(declared):
    """Each port bit as (name, direction)."""
    found = []
    for name, direction, msb, lsb in declared:
        if msb is None:
            found.append((name, direction))
        else:
            step = -1 if msb >= lsb else 1
            found.extend((f"{name}[{index}]", direction) for index in range(msb, lsb + step, step))
    return found
