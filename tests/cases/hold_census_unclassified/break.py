import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
hold = next(inst for inst in block.getInsts() if re.match(r"^hold\d+$", inst.getName()))
gate = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
net = next(iterm for iterm in hold.getITerms() if iterm.isOutputSignal()).getNet()
pin = gate.findITerm("SE")
pin.disconnect()
pin.connect(net)
print(f"{gate.getName()}/SE moved onto {net.getName()}, the output of {hold.getName()}")
odb.write_db(db, sys.argv[2])
