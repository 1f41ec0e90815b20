import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
micron = db.getTech().getDbUnitsPerMicron()

# Longest straight clock wire routed under a rule that asks for more than the layer's spacing
longest = None
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if net.getSigType() != "CLOCK" or rule is None or net.getWire() is None:
        continue
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        if path.rule is None:
            continue
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer()
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None or layer_rule.getSpacing() <= layer.getSpacing():
                continue
            length = max(shape.getDX(), shape.getDY())
            if longest is None or length > longest[0]:
                longest = (length, net.getName(), layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
if longest is None:
    print("no clock wire under a non-default rule")
    sys.exit(1)
length, clock_name, layer, left, bottom, right, top = longest

# One signal wire laid beside it at the layer's own spacing, over a micron of its length
net = min((net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None),
          key=lambda net: net.getName())
offset = layer.getSpacing() + layer.getWidth() // 2
run = min(length, micron)
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(layer, "ROUTED")
if right - left < top - bottom:
    encoder.addPoint(right + offset, bottom + layer.getWidth())
    encoder.addPoint(right + offset, bottom + run)
else:
    encoder.addPoint(left + layer.getWidth(), top + offset)
    encoder.addPoint(left + run, top + offset)
encoder.end()
print(f"signal net {net.getName()} given a {layer.getName()} wire {layer.getSpacing() / micron:.3f} um from clock net"
      f" {clock_name}")
odb.write_db(db, target)
