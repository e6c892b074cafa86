# Move one signal pin of a copy of the top's abstract along its edge, leaving its opening in the obstructions behind
import re
import sys

source, target, pin, step = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}$", text, re.S | re.M)
if not block:
    sys.exit(f"top_lef_pin_moved: no pin {pin} in {source}")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    # A pin on the north or south edge is deeper than it is wide and moves east, the others move north
    if y2 - y1 > x2 - x1:
        x1, x2 = x1 + step, x2 + step
    else:
        y1, y2 = y1 + step, y2 + step
    return f"RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


body = re.sub(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", move, block.group(1))
open(target, "w").write(text[:block.start(1)] + body + text[block.end(1):])
print(f"top_lef_pin_moved: {pin} moved {step} um along its edge in {target}")
