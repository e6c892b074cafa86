# Copy the routed top with a via pad of the next pin's net in a pin's opening: one track west, 0.069 um past its end
import sys

import odb

source, target, pin = sys.argv[-3:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
bterm = block.findBTerm(pin)
if bterm is None:
    print(f"top_lef_foreign_via: no pin {pin} in {source}")
    sys.exit(1)
box = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()][0]
layer = box.getTechLayer()
pitch = layer.getPitch()
width = layer.getWidth()
die = block.getDieArea()
# The pin's inner end and the next pin along the edge
if box.yMin() == die.yMin() or box.yMax() == die.yMax():
    inward = 1 if box.yMin() == die.yMin() else -1
    end = box.yMax() if inward > 0 else box.yMin()
    near = min(end + inward * 69, end + inward * 123), max(end + inward * 69, end + inward * 123)
    shape = (box.xMin() - pitch, near[0], box.xMin() - pitch + width, near[1])
    along = lambda other: other.yMin() == box.yMin() and other.xMin() > box.xMin()
    key = lambda other: other.xMin()
else:
    inward = 1 if box.xMin() == die.xMin() else -1
    end = box.xMax() if inward > 0 else box.xMin()
    near = min(end + inward * 69, end + inward * 123), max(end + inward * 69, end + inward * 123)
    shape = (near[0], box.yMin() - pitch, near[1], box.yMin() - pitch + width)
    along = lambda other: other.xMin() == box.xMin() and other.yMin() > box.yMin()
    key = lambda other: other.yMin()
others = sorted(((other, term) for term in block.getBTerms() if term.getNet() != bterm.getNet()
                 for bp in term.getBPins() for other in bp.getBoxes()
                 if other.getTechLayer() == layer and along(other)), key=lambda pair: key(pair[0]))
if not others:
    print(f"top_lef_foreign_via: no other pin beside {pin} on {layer.getName()}")
    sys.exit(1)
net = others[0][1].getNet()
swire = odb.dbSWire.create(net, "ROUTED")
odb.dbSBox.create(swire, layer, *shape, "NONE")
odb.write_db(database, target)
print(f"top_lef_foreign_via: {net.getName()} on {layer.getName()} at {[value / 1000 for value in shape]} um, "
      f"beside {pin}, in {target}")
