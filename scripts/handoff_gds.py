import sys

import klayout.db as kdb

if len(sys.argv) != 4:
    sys.exit("usage: handoff_gds.py TOP_GDS PARTITION_GDS PLACEMENTS")
top_path, partition_path, placements_path = sys.argv[1:]
misses = 0


def result(label, figure, met):
    global misses
    misses += not met
    print(f"handoff_gds: {label:<50} {figure:<50} {'pass' if met else 'MISS'}")


def shapes(layout, cell):
    found = set()
    count = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            found.add((info.layer, info.datatype, str(shape)))
            count += 1
    return found, count


def children(layout, cell):
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())


top = kdb.Layout()
top.read(top_path)
partition = kdb.Layout()
partition.read(partition_path)

# HIERARCHY
top_cells = [cell.name for cell in top.top_cells()]
result("top cell", " ".join(top_cells), top_cells == ["lpf_top"])
partition_top = partition.top_cells()[0]
block = top.cell(partition_top.name)
result(f"{partition_top.name} cell in the top's GDS", "present" if block else "absent", block is not None)
if block is None:
    sys.exit(1)

# PLACEMENTS AS IN THE TOP'S DATABASE
# The placements file holds the instance, orientation and lower left corner of each partition in database units
orientations = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270", "MX": "m0", "MXR90": "m45", "MY": "m90",
                "MYR90": "m135"}
planned = []
for line in open(placements_path):
    instance, orient, x, y = line.split()
    planned.append((orient, int(x), int(y)))
scale = round(1 / top.dbu / 1000)
found = []
for inst in top.top_cells()[0].each_inst():
    if inst.cell_index == block.cell_index():
        box = block.bbox().transformed(inst.trans)
        found.append((str(inst.trans).split()[0], box.left // scale, box.bottom // scale))
expected = sorted((orientations[orient], x, y) for orient, x, y in planned)
result(f"{partition_top.name} placements as in the database", f"{len(found)} placed, {len(planned)} in the database",
       sorted(found) == expected and len(found) == 8)

# PARTITION LAYOUT MERGED
# The merge writes every cell that both levels hold, the kit's cells and vias, with each shape twice. The copies are
# identical, so the check compares sets and counts the cells so doubled.
different = []
doubled = []
for cell in partition.each_cell():
    merged = top.cell(cell.name)
    if merged is None:
        different.append(cell.name)
        continue
    partition_shapes, partition_count = shapes(partition, cell)
    merged_shapes, merged_count = shapes(top, merged)
    if partition_shapes != merged_shapes or children(partition, cell) != children(top, merged):
        different.append(cell.name)
    elif merged_count != partition_count:
        doubled.append(cell.name)
result("partition cells equal to the partition's GDS", f"{partition.cells() - len(different)} of "
       f"{partition.cells()} {' '.join(different[:3])}", not different)
print(f"handoff_gds: {len(doubled)} cells shared with the top carry each shape twice, as identical copies")

# EMPTY CELLS
# The kit's SRAMs have an abstract only, so their cells hold no layout
abstract = {"fakeram7_256x32", "fakeregfile_128x64"}
empty = sorted(cell.name for cell in top.each_cell()
               if cell.child_instances() == 0 and all(cell.shapes(layer).is_empty() for layer in top.layer_indexes()))
result("empty cells other than the SRAM abstracts", f"{len(set(empty) - abstract)} "
       f"{' '.join(sorted(set(empty) - abstract)[:3])}", not set(empty) - abstract)
print(f"handoff_gds: SRAM cells without layout: {' '.join(sorted(set(empty) & abstract))}")

print(f"handoff_gds: {'MISS (' + str(misses) + ')' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
