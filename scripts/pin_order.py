import argparse
import csv
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--top", help="routed top database to check the eight placements against")
parser.add_argument("--run", default="", help="name of the build in the generated table")
parser.add_argument("--rst")
parser.add_argument("--csv")
parser.add_argument("--placements", help="file for each instance's orientation and lower left corner")
arguments = parser.parse_args()

# PARTITION LEF
text = open(arguments.lef).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
if not macro:
    sys.exit(f"pin_order: no MACRO in {arguments.lef}")
name = macro.group(1)
body = macro.group(2)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
width, height = (round(float(value) * 1000) for value in size.groups())

pins = {}
for pin_name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
    direction = re.search(r"DIRECTION (\S+) ;", pin_body).group(1).lower()
    use = re.search(r"USE (\S+) ;", pin_body).group(1).lower()
    shapes = []
    layer = None
    for line in pin_body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(round(float(value) * 1000) for value in words[1:5])))
    pins[pin_name] = {"direction": direction, "use": use, "shapes": shapes}

signals = {pin: data for pin, data in pins.items() if data["use"] == "signal"}
supplies = {pin: data for pin, data in pins.items() if data["use"] in ("power", "ground")}
if len(signals) + len(supplies) != len(pins) or not signals:
    sys.exit(f"pin_order: {len(pins)} pins in {name}, {len(signals)} signal and {len(supplies)} supply")


def edge_of(layer, x0, y0, x1, y1):
    edges = [edge for edge, touches in
             (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0), ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else None


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


rows = []
for pin, data in signals.items():
    if len(data["shapes"]) != 1:
        sys.exit(f"pin_order: signal pin {pin} has {len(data['shapes'])} shapes")
    layer, x0, y0, x1, y1 = data["shapes"][0]
    edge = edge_of(*data["shapes"][0])
    if edge is None:
        sys.exit(f"pin_order: signal pin {pin} is not on exactly one edge")
    offset = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    rows.append({"pin": pin, "direction": data["direction"], "layer": layer, "edge": edge, "offset": offset,
                 "rect": (x0, y0, x1, y1)})
rows.sort(key=lambda row: (["west", "east", "south", "north"].index(row["edge"]), row["offset"]))

MIRROR = {"west": "east", "east": "west", "south": "south", "north": "north"}


def place(rect, orient, x, y):
    x0, y0, x1, y1 = rect
    corners = {
        "R0": (x0, y0, x1, y1), "MY": (width - x1, y0, width - x0, y1), "MX": (x0, height - y1, x1, height - y0),
        "R180": (width - x1, height - y1, width - x0, height - y0),
        "R90": (height - y1, x0, height - y0, x1), "R270": (y0, width - x1, y1, width - x0),
        "MXR90": (y0, x0, y1, x1), "MYR90": (height - y1, width - x1, height - y0, width - x0),
    }[orient]
    return (corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y)


# CHECK AGAINST THE TOP
placements = []
misses = 0


def result(label, figure, met):
    global misses
    misses += not met
    print(f"pin_order: {label:<52} {figure:<44} {'pass' if met else 'MISS'}")


if arguments.top:
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.top)
    block = database.getChip().getBlock()
    scale = block.getDefUnits() / 1000
    if scale != 1:
        sys.exit(f"pin_order: the top's database has {block.getDefUnits()} units a micron, 1000 expected")
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2

    # Abstract in the top against this LEF
    master = database.findMaster(name)
    if master is None:
        sys.exit(f"pin_order: the top has no master {name}")
    different = []
    for mterm in master.getMTerms():
        shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for mpin in mterm.getMPins() for box in mpin.getGeometry())
        if mterm.getName() not in pins or shapes != sorted(pins[mterm.getName()]["shapes"]):
            different.append(mterm.getName())
    missing = set(pins) - {mterm.getName() for mterm in master.getMTerms()}
    result(f"{name} in the top equals the LEF", f"{len(different) + len(missing)} pins differ "
           f"{' '.join(sorted(different + list(missing), key=natural)[:3])}",
           not different and not missing and (master.getWidth(), master.getHeight()) == (width, height))

    instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == name),
                       key=lambda inst: natural(inst.getName()))
    result(f"{name} instances", f"{len(instances)}", len(instances) == 8)

    # Wires of each net, as boxes by layer
    def wire_boxes(net):
        boxes = []
        wire = net.getWire()
        if wire is None:
            return boxes
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    layers = [item.getTechLayer().getName()]
                for layer in layers:
                    boxes.append((layer, item.xMin(), item.yMin(), item.xMax(), item.yMax()))
        return boxes

    absolute = {}
    for inst in instances:
        orient = inst.getOrient()
        bbox = inst.getBBox()
        column = "west" if (bbox.xMin() + bbox.xMax()) / 2 < middle else "east"
        expected = "R0" if column == "west" else "MY"
        placements.append({"instance": inst.getName(), "column": column, "orient": orient,
                           "x": bbox.xMin(), "y": bbox.yMin()})
        result(f"{inst.getName()} orientation in the {column} column", f"{orient}, {expected} planned",
               orient == expected)

        moved = []
        unrouted = []
        for row in rows:
            rect = place(row["rect"], orient, bbox.xMin(), bbox.yMin())
            absolute[(inst.getName(), row["pin"])] = rect
            iterm = inst.findITerm(row["pin"])
            box = iterm.getBBox()
            if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != rect:
                moved.append(row["pin"])
            net = iterm.getNet()
            touched = net is not None and any(
                layer == row["layer"] and x0 <= rect[2] and x1 >= rect[0] and y0 <= rect[3] and y1 >= rect[1]
                for layer, x0, y0, x1, y1 in wire_boxes(net))
            if not touched:
                unrouted.append(row["pin"])
        result(f"{inst.getName()} pins at the LEF place", f"{len(rows) - len(moved)} of {len(rows)} "
               f"{' '.join(moved[:3])}", not moved)
        result(f"{inst.getName()} pins reached by the top's wires", f"{len(rows) - len(unrouted)} of {len(rows)} "
               f"{' '.join(unrouted[:3])}", not unrouted)

        distances = {edge: [abs((rect[0] + rect[2]) / 2 - middle) for rect in
                            (absolute[(inst.getName(), row["pin"])] for row in rows if row["edge"] == edge)]
                     for edge in ("west", "east")}
        result(f"{inst.getName()} spine-side pins face the spine", "",
               max(distances["east"]) < min(distances["west"]))

    for west, east in zip(instances[0::2], instances[1::2]):
        level = [row["pin"] for row in rows
                 if absolute[(west.getName(), row["pin"])][1::2] != absolute[(east.getName(), row["pin"])][1::2]]
        result(f"{west.getName()} and {east.getName()} pins level", f"{len(rows) - len(level)} of {len(rows)} "
               f"{' '.join(level[:3])}", not level)

    if arguments.placements:
        with open(arguments.placements, "w") as output:
            for placement in placements:
                output.write(f"{placement['instance']} {placement['orient']} {placement['x']} {placement['y']}\n")

    print(f"pin_order: {'MISS (' + str(misses) + ')' if misses else 'PASS'}")
    if misses:
        sys.exit(1)


def microns(value):
    return f"{value / 1000:.3f}"


# PIN TABLE FOR INTEGRATION
if arguments.csv:
    with open(arguments.csv, "w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["pin", "direction", "layer", "edge_R0", "edge_MY", "offset_um"]
                       + [f"{place['instance']}_{axis}_um" for place in placements for axis in ("x", "y")])
        for row in rows:
            centres = []
            for placement in placements:
                x0, y0, x1, y1 = absolute[(placement["instance"], row["pin"])]
                centres += [f"{(x0 + x1) / 2000:.3f}", f"{(y0 + y1) / 2000:.3f}"]
            table.writerow([row["pin"], row["direction"], row["layer"], row["edge"], MIRROR[row["edge"]],
                            microns(row["offset"])] + centres)

# GENERATED TABLE
if arguments.rst:
    lines = [
        f".. Generated by scripts/pin_order.py from the partition's LEF; do not edit.",
        "",
        "Partition pin order",
        "===================",
        "",
        f"``{name}`` is {microns(width)} x {microns(height)} um and has {len(signals)} signal pins and "
        f"{len(supplies)} supply pins. The offset of a pin is the distance of its centre from the south edge, in um. "
        "The left column places the partition in R0 and the right column in MY, which mirrors it about its vertical "
        "axis, so a pin keeps its offset and moves to the opposite edge, and one pin order serves both columns.",
    ]
    if arguments.top:
        lines += [
            "",
            f"The table was written from the LEF of the {arguments.run or 'routed'} partition and checked against "
            f"the routed top of the same build. Every pin of all {len(placements)} instances lies where the LEF, "
            "turned by the instance's orientation and moved to its place, puts it, and is reached by the top's "
            "routed wire on its own layer. Each right-column pin is level with its left-column twin.",
        ]
    widths = sorted({(row["layer"], row["rect"][3] - row["rect"][1], row["rect"][2] - row["rect"][0]) for row in rows})
    lines += ["", "Pins are " + ", ".join(f"{layer} rectangles {microns(across)} um wide and {microns(deep)} um deep"
                                            for layer, across, deep in widths) + "."]

    if placements:
        lines += ["", "Placements", "----------", ""]
        header = ["Instance", "Column", "Orientation", "Lower left x (um)", "Lower left y (um)", "Spine-side edge"]
        body = [[f"``{p['instance']}``", p["column"], p["orient"], microns(p["x"]), microns(p["y"]),
                 "east" if p["orient"] == "R0" else "west"] for p in placements]
        columns = [max(len(cell) for cell in column) for column in zip(header, *body)]
        rule = " ".join("=" * size for size in columns)
        lines += [rule, " ".join(cell.ljust(size) for cell, size in zip(header, columns)).rstrip(), rule]
        lines += [" ".join(cell.ljust(size) for cell, size in zip(cells, columns)).rstrip() for cells in body]
        lines += [rule]

    for edge, title in (("west", "Slice side"), ("east", "Spine side"), ("south", "South edge"),
                        ("north", "North edge")):
        selected = [row for row in rows if row["edge"] == edge]
        if not selected:
            continue
        lines += ["", title, "-" * len(title), "",
                  f"{len(selected)} pins, on the {edge} edge in R0 and the {MIRROR[edge]} edge in MY, "
                  "from south to north.", ""]
        header = ["Pin", "Direction", "Layer", "Offset (um)", "Edge in R0", "Edge in MY"]
        body = [[f"``{row['pin']}``", row["direction"], row["layer"], microns(row["offset"]), edge, MIRROR[edge]]
                for row in selected]
        columns = [max(len(cell) for cell in column) for column in zip(header, *body)]
        rule = " ".join("=" * size for size in columns)
        lines += [rule, " ".join(cell.ljust(size) for cell, size in zip(header, columns)).rstrip(), rule]
        lines += [" ".join(cell.ljust(size) for cell, size in zip(cells, columns)).rstrip() for cells in body]
        lines += [rule]

    lines += ["", "Supply pins", "-----------", ""]
    header = ["Pin", "Layer", "Shapes", "Straps across the width", "First strap offset (um)", "Pitch (um)",
              "Width (um)"]
    body = []
    for pin, data in sorted(supplies.items()):
        for layer in sorted({shape[0] for shape in data["shapes"]}, key=natural):
            shapes = [shape[1:] for shape in data["shapes"] if shape[0] == layer]
            straps = sorted((y0, y1) for x0, y0, x1, y1 in shapes if x0 == 0 and x1 == width)
            pitches = sorted({b[0] - a[0] for a, b in zip(straps, straps[1:])})
            body.append([f"``{pin}``", layer, str(len(shapes)), str(len(straps)),
                         microns((straps[0][0] + straps[0][1]) / 2) if straps else "",
                         " ".join(microns(pitch) for pitch in pitches), microns(straps[0][1] - straps[0][0]) if straps
                         else ""])
    columns = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * size for size in columns)
    lines += ["The supply pins are the M6 straps, which run across the full width. The M1 and M2 shapes are the "
              "ends of the followpins at the west and east edges.", "",
              rule, " ".join(cell.ljust(size) for cell, size in zip(header, columns)).rstrip(), rule]
    lines += [" ".join(cell.ljust(size) for cell, size in zip(cells, columns)).rstrip() for cells in body]
    lines += [rule]

    listed = sum(1 for line in lines if line.startswith("``") and line.split("``")[1] in signals)
    if listed != len(signals):
        sys.exit(f"pin_order: the table lists {listed} of {len(signals)} signal pins")
    wrapped = []
    for line in lines:
        wrapped += textwrap.wrap(line, 120) if len(line) > 120 and not line.startswith("=") else [line]
    with open(arguments.rst, "w") as output:
        output.write("\n".join(wrapped) + "\n")
    print(f"pin_order: {len(signals)} signal pins and {len(supplies)} supply pins written to {arguments.rst}")
