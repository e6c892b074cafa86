import argparse
import bisect
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
import traceback

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract of the top to check")
parser.add_argument("--top", help="routed top database the abstract was written from")
parser.add_argument("--bumps", help="bump map of the top")
parser.add_argument("--settings", help="the top's flow settings, for MESH_PERIOD and MESH_TRACKS")
parser.add_argument("--tech", help="the platform's tech LEF")
parser.add_argument("--read-back", action="store_true", help="read the tech LEF and the abstract, print the macro")
arguments = parser.parse_args()

import odb


# OpenROAD's Python prints a traceback for SystemExit, so the check leaves through os._exit
def leave(status):
    sys.stdout.flush()
    os._exit(status)


def cannot_run(message):
    print(f"check_top_lef: {message}")
    print("TOP LEF CHECK: FAIL (could not run)")
    leave(2)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    cannot_run(f"stopped on {kind.__name__}")


sys.excepthook = crashed


def boxes_of(box_list):
    return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getDesignRuleWidth())
            for box in box_list if box.getTechLayer() is not None]


# READ-BACK SESSION
# Run as a session of its own, so that its messages can be counted, and print what OpenROAD made of the macro
if arguments.read_back:
    from openroad import Tech
    tech = Tech()
    tech.readLef(arguments.tech)
    libraries = len(tech.getDB().getLibs())
    tech.readLef(arguments.lef)
    new = [lib for lib in tech.getDB().getLibs()][libraries:]
    masters = [master for lib in new for master in lib.getMasters()]
    macro = {"masters": [master.getName() for master in masters]}
    if len(masters) == 1:
        master = masters[0]
        macro.update({
            "name": master.getName(), "type": master.getType(), "width": master.getWidth(),
            "height": master.getHeight(), "origin": list(master.getOrigin()),
            "dbu": tech.getDB().getTech().getDbUnitsPerMicron(),
            "pins": {mterm.getName(): {"direction": mterm.getIoType(), "use": mterm.getSigType(),
                                       "shapes": [shape for mpin in mterm.getMPins()
                                                  for shape in boxes_of(mpin.getGeometry())]}
                     for mterm in master.getMTerms()},
            "obstructions": boxes_of(master.getObstructions()),
        })
    print("READ_BACK " + json.dumps(macro))
    leave(0)

for name, path in (("abstract", arguments.lef), ("top database", arguments.top), ("bump map", arguments.bumps),
                   ("settings", arguments.settings), ("tech LEF", arguments.tech)):
    if not path or not os.path.isfile(path):
        cannot_run(f"no {name} at {path}")
openroad = shutil.which("openroad")
if not openroad:
    cannot_run("openroad is not on the PATH")

misses = 0


def result(target, measured, passed):
    global misses
    print(f"{target:<62} {measured:<58} {'pass' if passed else 'MISS'}")
    if not passed:
        misses += 1


def finish():
    print(f"TOP LEF CHECK: {'PASS' if not misses else f'FAIL, {misses} misses'}")
    leave(1 if misses else 0)


def names(items, limit=4):
    items = sorted(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


print(f"{'Target':<62} {'Measured':<58} Result")

# READ-BACK
command = [openroad, "-python", "-no_init", "-no_splash", "-threads", "1", os.path.abspath(__file__), arguments.lef,
           "--tech", arguments.tech, "--read-back"]
try:
    session = subprocess.run(command, capture_output=True, text=True, timeout=600)
except subprocess.TimeoutExpired:
    cannot_run("the read-back session ran past 10 minutes")
log = session.stdout + session.stderr
errors = [line for line in log.splitlines() if re.search(r"\[ERROR|^Error|Traceback", line)]
warnings = [line for line in log.splitlines() if "[WARNING" in line]
dumps = [line[len("READ_BACK "):] for line in log.splitlines() if line.startswith("READ_BACK ")]
macro = json.loads(dumps[0]) if len(dumps) == 1 else {}
result("Abstract reads into OpenROAD with the platform's tech LEF",
       f"exit {session.returncode}, {len(errors)} errors, {len(warnings)} warnings, macros {macro.get('masters', [])}",
       session.returncode == 0 and not errors and not warnings and len(macro.get("masters", [])) == 1)
for line in (errors + warnings)[:5]:
    print(f"  {line}")
if session.returncode != 0 or len(macro.get("masters", [])) != 1:
    print("TOP LEF CHECK: the abstract did not read back, nothing further is checked")
    finish()

# ROUTED TOP
database = odb.dbDatabase.create()
odb.read_db(database, arguments.top)
tech = database.getTech()
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x0, y0 = die.xMin(), die.yMin()
layers = {tech.findRoutingLayer(level).getName(): tech.findRoutingLayer(level) for level in range(1, 10)}


def um(value):
    return f"{value / dbu:.3f}"


def clear_spacing(layer_name, width, other_width):
    return layers[layer_name].getSpacing(max(width, other_width), die.dx() + die.dy())


result("Macro of the top, CLASS BLOCK, the die's size, origin 0 0",
       f"{macro['name']} {macro['type']} {um(macro['width'])} x {um(macro['height'])} um",
       macro["name"] == block.getName() and macro["type"] == "BLOCK" and macro["dbu"] == dbu
       and macro["width"] == die.dx() and macro["height"] == die.dy() and macro["origin"] == [0, 0])


def shift(shape):
    layer, x1, y1, x2, y2 = shape[:5]
    return (layer, x1 + x0, y1 + y0, x2 + x0, y2 + y0)


lef_pins = {name: dict(pin, shapes=sorted(shift(shape) for shape in pin["shapes"]))
            for name, pin in macro["pins"].items()}

# SIGNAL PINS
top_pins = {}
for bterm in block.getBTerms():
    use = bterm.getNet().getSigType()
    if use in ("POWER", "GROUND"):
        continue
    shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for bpin in bterm.getBPins() for box in bpin.getBoxes())
    top_pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": use if use in ("CLOCK", "ANALOG") else "SIGNAL",
                                 "shapes": shapes}
lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
missing = set(top_pins) - set(lef_signals)
extra = set(lef_signals) - set(top_pins)
result("Signal pins: the routed top's names",
       f"{len(set(top_pins) & set(lef_signals))} of {len(top_pins)}"
       + (f", missing {names(missing)}" if missing else "") + (f", extra {names(extra)}" if extra else ""),
       top_pins and not missing and not extra)
common = sorted(set(top_pins) & set(lef_signals))
kind = [name for name in common if (lef_signals[name]["direction"], lef_signals[name]["use"])
        != (top_pins[name]["direction"], top_pins[name]["use"])]
result("Signal pins: direction and use", f"{len(common) - len(kind)} of {len(common)} agree"
       + (f", not {names(kind)}" if kind else ""), common and not kind)
moved = [name for name in common if lef_signals[name]["shapes"] != top_pins[name]["shapes"]]
used_layers = sorted({shape[0] for pin in top_pins.values() for shape in pin["shapes"]})
result("Signal pins: layer and shape", f"{len(common) - len(moved)} of {len(common)} on {' '.join(used_layers)}"
       + (f", not {names(moved)}" if moved else ""), common and not moved)
off_edge = [name for name, pin in lef_signals.items()
            if not all(x1 == die.xMin() or y1 == die.yMin() or x2 == die.xMax() or y2 == die.yMax()
                       for _, x1, y1, x2, y2 in pin["shapes"])]
result("Signal pins on the die edge", f"{len(lef_signals) - len(off_edge)} of {len(lef_signals)}"
       + (f", not {names(off_edge)}" if off_edge else ""), lef_signals and not off_edge)

# SUPPLY PINS
straps = {"VDD": [], "VSS": []}
for net in straps:
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps[net].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
supply = {"VDD": ("INOUT", "POWER"), "VSS": ("INOUT", "GROUND")}
found = {net: (lef_pins[net]["direction"], lef_pins[net]["use"]) if net in lef_pins else None for net in supply}
result("Supply pins VDD and VSS, INOUT, power and ground",
       ", ".join(f"{net} {' '.join(found[net]) if found[net] else 'missing'}" for net in supply), found == supply)
supply_shapes = {net: lef_pins.get(net, {"shapes": []})["shapes"] for net in supply}
off_layer = sum(1 for shapes in supply_shapes.values() for shape in shapes if shape[0] != "M9")
result("Supply pin shapes on M9 alone", f"{sum(map(len, supply_shapes.values()))} shapes, {off_layer} on other layers",
       all(supply_shapes.values()) and not off_layer)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


not_metal = sum(1 for net, shapes in supply_shapes.items() for shape in shapes
                if not any(inside(shape[1:], strap) for strap in straps[net]))
result("Supply pin shapes lie on the routed top's M9 straps of their net",
       f"{sum(map(len, supply_shapes.values())) - not_metal} of {sum(map(len, supply_shapes.values()))}",
       all(supply_shapes.values()) and not not_metal)

with open(arguments.bumps, "rb") as stream:
    sources = tomllib.load(stream).get("power", {}).get("sources", {})
bump_lines = {net: 0 for net in supply}
for line in open(arguments.bumps):
    match = re.match(r"^sources\.(\w+) = \[", line)
    if match:
        current = match.group(1)
    elif line.startswith("  ["):
        bump_lines[current] = bump_lines.get(current, 0) + 1
measured = []
passed = set(sources) == set(supply)
for net in supply:
    points = [(round(x * dbu), round(y * dbu)) for layer, x, y in sources.get(net, []) if layer == "M9"]
    covered = [point for point in points if any(shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4]
                                                for shape in supply_shapes[net])]
    idle = [shape for shape in supply_shapes[net]
            if not any(shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for x, y in points)]
    measured.append(f"{net} {len(covered)} of {len(points)} points of {bump_lines.get(net, 0)} bumps, "
                    f"{len(idle)} shapes without one")
    passed = passed and points and len(covered) == len(points) and len(points) == len(sources.get(net, [])) \
        and not idle
result("Supply pins under every bump of the map, and only there", "; ".join(measured), passed)

# OBSTRUCTIONS
obstructions = {}
for layer, x1, y1, x2, y2, rule_width in macro["obstructions"]:
    if layer in layers:
        obstructions.setdefault(layer, []).append((x1 + x0, y1 + y0, x2 + x0, y2 + y0, rule_width))
other = sorted({shape[0] for shape in macro["obstructions"]} - set(layers))
present = sorted(obstructions, key=lambda name: layers[name].getRoutingLevel())
result("Obstructions on each of M1 to M9", " ".join(present) + (f", also {' '.join(other)}" if other else ""),
       set(obstructions) == set(layers))


# An obstruction counts as wide metal unless it states a design rule width, since its rectangles are pieces of one
# region and a router may take them together
def effective_width(box):
    return box[4] if box[4] > 0 else die.dx()


# Pins stay reachable: no obstruction on a pin's layer comes closer than the spacing the layer asks between the two
buried = []
pin_count = 0
for name, pin in lef_pins.items():
    pin_count += 1
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        width = min(x2 - x1, y2 - y1)
        for box in obstructions.get(layer, []):
            spacing = clear_spacing(layer, width, effective_width(box))
            if box[0] - x2 < spacing and x1 - box[2] < spacing and box[1] - y2 < spacing and y1 - box[3] < spacing:
                buried.append(name)
                break
result("Pins clear of obstructions on their layer by its spacing", f"{pin_count - len(set(buried))} of {pin_count}"
       + (f", not {names(set(buried))}" if buried else ""), pin_count and not buried)

# M7 MESH TRACKS
settings = {}
for line in open(arguments.settings):
    match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$", line)
    if match:
        settings[match.group(1)] = match.group(2)
if not settings.get("MESH_PERIOD", "").isdigit() or not settings.get("MESH_TRACKS", "").isdigit():
    cannot_run(f"MESH_PERIOD and MESH_TRACKS not found in {arguments.settings}")
period = int(settings["MESH_PERIOD"])
claimed = int(settings["MESH_TRACKS"])
m7 = layers["M7"]
tracks = list(block.findTrackGrid(m7).getGridX())
mesh = [index % period < claimed for index in range(len(tracks))]
stripes = sum(1 for index in range(len(tracks)) if mesh[index] and (index == 0 or not mesh[index - 1]))
result("Mesh pattern from the settings", f"{claimed} of every {period} of {len(tracks)} tracks, {stripes} stripes, "
       f"{sum(mesh)} tracks", stripes > 0 and 3 * claimed == period)

reserved = [False] * len(tracks)
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M7" and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
        for index, track in enumerate(tracks):
            if box.xMin() <= track <= box.xMax():
                reserved[index] = True
astray = sum(1 for index in range(len(tracks)) if reserved[index] != mesh[index])
result("Routed top reserves the mesh tracks on M7", f"{sum(reserved)} reserved, {astray} off the pattern",
       reserved == mesh)

half = m7.getWidth() // 2
free = []
blocked = []
for index, track in enumerate(tracks):
    wire = (track - half, die.yMin(), track + half, die.yMax())
    spans = []
    for box in obstructions.get("M7", []):
        spacing = clear_spacing("M7", m7.getWidth(), effective_width(box))
        if box[0] - wire[2] < spacing and wire[0] - box[2] < spacing:
            spans.append((box[1], box[3]))
    free.append(not spans)
    reach = die.yMin()
    for low, high in sorted(spans):
        if low > reach:
            break
        reach = max(reach, high)
    blocked.append(reach >= die.yMax())
free_mesh = sum(1 for index in range(len(tracks)) if mesh[index] and free[index])
blocked_other = sum(1 for index in range(len(tracks)) if not mesh[index] and blocked[index])
open_runs = sum(1 for index in range(len(tracks)) if free[index] and (index == 0 or not free[index - 1]))
result("M7 mesh tracks free over the whole die height", f"{free_mesh} of {sum(mesh)} free, {open_runs} open runs",
       sum(mesh) > 0 and free_mesh == sum(mesh))
result("Other M7 tracks blocked over the whole die height", f"{blocked_other} of {len(tracks) - sum(mesh)} blocked",
       blocked_other == len(tracks) - sum(mesh))

# ROUTED METAL UNDER THE OBSTRUCTIONS
# Every shape of the routed top on M1 to M9 must lie under an obstruction, or in the opening of a pin of its own net
# (the pin grown by its layer's spacing), since the chip's router sees nothing else of it. A port's net may be named
# apart from the port (scan_out_net_8 on scan_out[8]).


def subtract(pieces, holes):
    for hx1, hy1, hx2, hy2 in holes:
        kept = []
        for x1, y1, x2, y2 in pieces:
            if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
                kept.append((x1, y1, x2, y2))
                continue
            if y1 < hy1:
                kept.append((x1, y1, x2, hy1))
            if hy2 < y2:
                kept.append((x1, hy2, x2, y2))
            low, high = max(y1, hy1), min(y2, hy2)
            if x1 < hx1:
                kept.append((x1, low, hx1, high))
            if hx2 < x2:
                kept.append((hx2, low, x2, high))
        pieces = kept
    return pieces


def area(pieces):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in pieces)


BIN = 5000
uncovered = {name: [0, 0, set()] for name in layers}
pin_nets = {bterm.getName(): bterm.getNet().getName() for bterm in block.getBTerms()}
openings = {}
for name, boxes in obstructions.items():
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
              max(box[3] for box in boxes))
    spaces = subtract([extent], [box[:4] for box in boxes])
    grown = {}
    for pin_name, pin in lef_pins.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer == name:
                spacing = clear_spacing(name, min(x2 - x1, y2 - y1), die.dx())
                opening = (x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)
                grown.setdefault(pin_nets.get(pin_name, pin_name), []).append(opening)
    index = {}
    for space in spaces:
        for column in range(space[0] // BIN, (space[2] - 1) // BIN + 1):
            for row in range(space[1] // BIN, (space[3] - 1) // BIN + 1):
                index.setdefault((column, row), []).append(space)
    openings[name] = (extent, index, grown)
    die_open = subtract([(die.xMin(), die.yMin(), die.xMax(), die.yMax())], [box[:4] for box in boxes])
    if name != "M7":
        beyond = subtract(die_open, [hole for holes in grown.values() for hole in holes])
        result(f"{name} obstructed over the die except at pin openings",
               f"{len(boxes)} rectangles, {area(beyond) / dbu / dbu:.3f} um2 open elsewhere",
               not beyond)


wide_m7 = []


def cover(layer, net, x1, y1, x2, y2):
    if layer not in layers:
        return
    if layer == "M7" and min(x2 - x1, y2 - y1) > m7.getWidth():
        wide_m7.append((x1, x2, min(x2 - x1, y2 - y1)))
    count = uncovered[layer]
    count[0] += 1
    if layer not in openings:
        count[1] += 1
        count[2].add(net or "instance")
        return
    extent, index, grown = openings[layer]
    if x1 < extent[0] or y1 < extent[1] or x2 > extent[2] or y2 > extent[3]:
        count[1] += 1
        count[2].add(net or "instance")
        return
    nearby = set()
    for column in range(x1 // BIN, (x2 - 1) // BIN + 1 if x2 > x1 else x1 // BIN + 1):
        for row in range(y1 // BIN, (y2 - 1) // BIN + 1 if y2 > y1 else y1 // BIN + 1):
            nearby.update(index.get((column, row), ()))
    if not nearby:
        return
    exposed = [piece for space in nearby
               for piece in subtract([(max(x1, space[0]), max(y1, space[1]), min(x2, space[2]), min(y2, space[3]))], [])
               if piece[0] < piece[2] and piece[1] < piece[3]]
    if exposed and subtract(exposed, grown.get(net, [])):
        count[1] += 1
        count[2].add(net or "instance")


for net in block.getNets():
    name = net.getName()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    cover(part.getTechLayer().getName(), name, part.xMin() + x, part.yMin() + y, part.xMax() + x,
                          part.yMax() + y)
            else:
                cover(box.getTechLayer().getName(), name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for part in via.getBoxes():
                    cover(part.getTechLayer().getName(), name, part.xMin() + x, part.yMin() + y, part.xMax() + x,
                          part.yMax() + y)
            else:
                cover(shape.getTechLayer().getName(), name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

# Cells and partitions are taken by the extent of each master's shapes on each layer, which is the stricter test
extents = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in extents:
        shapes = {}
        for box in list(master.getObstructions()) + [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                                                     for box in mpin.getGeometry()]:
            if box.getTechLayer() is None:
                continue
            layer = box.getTechLayer().getName()
            x1, y1, x2, y2 = shapes.get(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            shapes[layer] = (min(x1, box.xMin()), min(y1, box.yMin()), max(x2, box.xMax()), max(y2, box.yMax()))
        extents[master.getName()] = shapes
    transform = inst.getTransform()
    for layer, (x1, y1, x2, y2) in extents[master.getName()].items():
        corners = [odb.Point(x1, y1), odb.Point(x2, y2)]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        cover(layer, None, xs[0], ys[0], xs[1], ys[1])

# The M7 obstruction may stand for minimum-width metal only where our wider metal keeps its own spacing from the mesh
mesh_x = [track for index, track in enumerate(tracks) if mesh[index]]
nearest = None
close = 0
for x1, x2, width in wide_m7:
    place = bisect.bisect_left(mesh_x, x1)
    gaps = [max(mesh_x[i] - half - x2, x1 - mesh_x[i] - half) for i in (place - 1, place) if 0 <= i < len(mesh_x)]
    gap = min(gaps)
    nearest = gap if nearest is None else min(nearest, gap)
    if gap < clear_spacing("M7", width, m7.getWidth()):
        close += 1
result("Wider M7 metal keeps its spacing from the mesh tracks",
       f"{len(wide_m7)} shapes, {close} too close, nearest {um(nearest) if nearest is not None else '-'} um",
       not close)

for name in sorted(uncovered, key=lambda layer: layers[layer].getRoutingLevel()):
    shapes, outside, nets = uncovered[name]
    result(f"{name} routed metal under obstructions or its own pin's opening",
           f"{shapes} shapes, {outside} outside" + (f" ({names(nets, 3)})" if nets else ""), not outside)

finish()
