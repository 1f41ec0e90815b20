import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()

# One buffer of the clock tree shifted by a site
tree = [iterm.getInst() for net in block.getNets() if net.getSigType() == "CLOCK"
        for iterm in net.getITerms() if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("BUF")]
buffer = min(tree, key=lambda inst: inst.getName())
x, y = buffer.getLocation()
buffer.setLocation(x + site, y)
print(f"clock buffer {buffer.getName()} moved by one site")

# One leaf of the tree unrouted
leaf = min((net for net in block.getNets() if net.getSigType() == "CLOCK" and net.getWire() is not None
            and net.getName().startswith("clknet_leaf")), key=lambda net: net.getName())
odb.dbWire.destroy(leaf.getWire())
print(f"clock net {leaf.getName()} unrouted")

# One logic cell more than 3% of them shifted by a site, none on a clock net
clocked = {iterm.getInst().getName() for net in block.getNets() if net.getSigType() == "CLOCK" for iterm in net.getITerms()}
logic = sorted((inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")),
               key=lambda inst: inst.getName())
count = len(logic) * 3 // 100 + 1
shifted = 0
for inst in logic:
    if shifted == count:
        break
    if inst.getName() in clocked:
        continue
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
    shifted += 1
print(f"{shifted} of {len(logic)} logic cells moved by one site")
odb.write_db(db, target)
