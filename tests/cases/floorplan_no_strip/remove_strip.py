import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()
removed = 0
for blockage in list(block.getBlockages()):
    box = blockage.getBBox()
    if box.xMin() == core.xMin() and box.yMax() == core.yMax():
        odb.dbBlockage.destroy(blockage)
        removed += 1
print(f"{removed} blockage(s) at the north-west corner of the core removed")
odb.write_db(db, target)
sys.exit(0 if removed else 1)
