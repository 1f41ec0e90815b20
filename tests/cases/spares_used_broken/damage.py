import json
import sys

import odb

source, patch_path, target = sys.argv[1:4]
with open(patch_path) as file:
    patch = json.load(file)
listed = [entry["instance"] for entry in patch["spares"]]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_c")), key=lambda inst: inst.getName())

# The spares and tie nets are dont_touch, which odb enforces on every edit, so the flags are cleared here and set
# again at the end.
kept = [item for item in spares + list(block.getNets()) if item.isDoNotTouch()]
for item in kept:
    item.setDoNotTouch(False)

design_nets = [net for net in sorted(block.getNets(), key=lambda net: net.getName())
               if net.getSigType() == "SIGNAL" and not net.getName().startswith(("spare_c", "a1_")) and not net.getBTerms()
               and len(net.getITerms()) > 1]

# The output of an unlisted spare gate in the last cluster put on a net of the design
unlisted = [inst for inst in spares if inst.getName() not in listed and "_tie_" not in inst.getName()
            and not inst.getMaster().getName().startswith("SDF")]
spare = unlisted[-1]
output = next(iterm for iterm in spare.getITerms() if iterm.isOutputSignal())
output.connect(design_nets[0])
print(f"{spare.getName()}/{output.getMTerm().getName()} connected to {design_nets[0].getName()}")

# The first input of the last listed spare moved to another net of the design
moved = block.findInst(listed[-1])
pin = next(name for name in patch["spares"][-1]["pins"] if not moved.findITerm(name).isOutputSignal())
iterm = moved.findITerm(pin)
old = iterm.getNet().getName()
iterm.disconnect()
iterm.connect(design_nets[1])
print(f"{moved.getName()}/{pin} moved from {old} to {design_nets[1].getName()}")

for item in kept:
    item.setDoNotTouch(True)
odb.write_db(db, target)
