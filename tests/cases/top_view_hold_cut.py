#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: top_view_hold_cut.py VIEW.lib OUT.lib PORT PICOSECONDS")
source, target, port, cut = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

lines = open(source).read().split("\n")
pin = None
timing_type = None
changed = 0
for number, line in enumerate(lines):
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)
        timing_type = None
        continue
    found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
    if found:
        timing_type = found.group(1)
        continue
    found = re.match(r'(\s*values\(")([-0-9.eE+]+)("\);.*)$', line)
    if found and pin == port and timing_type == "hold_rising":
        value = float(found.group(2))
        lines[number] = f"{found.group(1)}{value - cut:.5f}{found.group(3)}"
        print(f"top_view_hold_cut: {port} hold {value:.3f} ps lowered to {value - cut:.3f} ps")
        changed += 1

if changed != 2:
    sys.exit(f"top_view_hold_cut: {changed} hold constraints of {port} found, 2 expected")
open(target, "w").write("\n".join(lines))
