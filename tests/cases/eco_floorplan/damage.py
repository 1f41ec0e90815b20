import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def shapes(term):
    return [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for bpin in term.getBPins() for box in bpin.getBoxes()]


def place(term, boxes):
    for bpin in list(term.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(term)
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbBox.create(bpin, layer, x0, y0, x1, y1)
    bpin.setPlacementStatus("PLACED")


# Two neighbours of the fill bus swapped
first, second = block.findBTerm("fill_data[0]"), block.findBTerm("fill_data[1]")
first_boxes, second_boxes = shapes(first), shapes(second)
place(first, second_boxes)
place(second, first_boxes)
print("fill_data[0] and fill_data[1] swapped")

# A request pin moved one M4 track north
term = block.findBTerm("req_valid")
pitch = 48
place(term, [(layer, x0, y0 + pitch, x1, y1 + pitch) for layer, x0, y0, x1, y1 in shapes(term)])
print("req_valid moved by one track")
odb.write_db(db, target)
