import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_c")), key=lambda inst: inst.getName())
gates = [inst for inst in spares if "_tie_" not in inst.getName() and not inst.getMaster().getName().startswith("SDF")]
if len(gates) < 2:
    print(f"only {len(gates)} spare gates in {source}")
    sys.exit(1)

# The gates and tie nets are dont_touch, which odb enforces on every edit, so the flags are cleared here and set
# again at the end.
kept = [item for item in spares + list(block.getNets()) if item.isDoNotTouch()]
for item in kept:
    item.setDoNotTouch(False)

# One spare gate of the first cluster removed
removed = gates[0]
kept.remove(removed)
print(f"spare {removed.getName()} removed")
odb.dbInst.destroy(removed)

# The output of a spare gate in the last cluster put on a net of the design
used = gates[-1]
net = next(net for net in sorted(block.getNets(), key=lambda net: net.getName())
           if net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_c") and not net.getBTerms()
           and len(net.getITerms()) > 1)
output = next(iterm for iterm in used.getITerms() if iterm.isOutputSignal())
output.connect(net)
print(f"{used.getName()}/{output.getMTerm().getName()} connected to {net.getName()}")

for item in kept:
    item.setDoNotTouch(True)
odb.write_db(db, target)
