#!/usr/bin/env python3

import re
import sys


def read_ports(path):
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        sys.exit(f"top_view_wrapper: {path} holds {len(cells)} cells, one expected")
    ranges = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        first = re.search(r"bit_from\s*:\s*(\d+)", body)
        last = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not first or not last:
            sys.exit(f"top_view_wrapper: bus type {name} has no bit range")
        ranges[name] = (int(first.group(1)), int(last.group(1)))

    ports = []
    depth = 0
    group = None
    for line in text[text.index("cell"):].splitlines():
        if depth == 1:
            found = re.match(r'\s*(pin|bus)\s*\(\s*"([^"]+)"\s*\)', line)
            group = [found.group(1), found.group(2), None, None] if found else None
        elif depth == 2 and group:
            direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            bus_type = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", line)
            if direction and group[2] is None:
                group[2] = direction.group(1)
            if bus_type:
                group[3] = bus_type.group(1)
        depth += line.count("{") - line.count("}")
        if depth == 1 and group:
            ports.append(group)
            group = None
        if depth <= 0:
            break
    return cells[0], ports, ranges


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: top_view_wrapper.py VIEW.lib WRAPPER.v WRAPPER_MODULE")
    view, netlist, module = sys.argv[1:]
    cell, ports, ranges = read_ports(view)
    if not ports:
        sys.exit(f"top_view_wrapper: no port found in {view}")

    declarations = []
    connections = []
    for kind, name, direction, bus_type in ports:
        if direction not in ("input", "output"):
            sys.exit(f"top_view_wrapper: port {name} has direction {direction}")
        width = ""
        if kind == "bus":
            if bus_type not in ranges:
                sys.exit(f"top_view_wrapper: bus {name} has no bus type")
            width = "[{}:{}] ".format(*ranges[bus_type])
        declarations.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")

    with open(netlist, "w") as output:
        output.write(f"module {module} (\n")
        output.write(",\n".join(f"  {name}" for _, name, _, _ in ports))
        output.write("\n);\n")
        output.write("\n".join(declarations) + "\n\n")
        output.write(f"  {cell} u_{cell} (\n")
        output.write(",\n".join(connections))
        output.write("\n  );\nendmodule\n")
    print(f"top_view_wrapper: {module} with {len(ports)} ports around one {cell}")


if __name__ == "__main__":
    main()
