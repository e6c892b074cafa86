#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: top_view_hold_cut.py VIEW.lib OUT.lib 'PORT ...' PICOSECONDS")
source, target, ports, cut = sys.argv[1], sys.argv[2], sys.argv[3].split(), float(sys.argv[4])


# A port is named alone or as a bus, whose bits are then each cut
def chosen(pin):
    return pin in ports or re.sub(r"\[\d+\]$", "", pin) in ports


lines = open(source).read().split("\n")
pin = None
timing_type = None
changed = {}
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
    if found and chosen(pin) and timing_type == "hold_rising":
        value = float(found.group(2))
        lines[number] = f"{found.group(1)}{value - cut:.5f}{found.group(3)}"
        changed[pin] = changed.get(pin, 0) + 1

if not changed or any(count != 2 for count in changed.values()):
    sys.exit(f"top_view_hold_cut: hold constraints found {changed or 'nowhere'} for {' '.join(ports)}, 2 a pin expected")
print(f"top_view_hold_cut: both hold constraints of {len(changed)} pins ({' '.join(ports)}) lowered by {cut:g} ps")
open(target, "w").write("\n".join(lines))
