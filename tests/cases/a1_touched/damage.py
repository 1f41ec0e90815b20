import json
import sys

import odb

source, patch_path, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()

clocked = {iterm.getInst().getName() for net in block.getNets() if net.getSigType() == "CLOCK" for iterm in net.getITerms()}
logic = sorted((inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
                and not inst.getName().startswith("spare_c") and inst.getName() not in clocked and not inst.isDoNotTouch()),
               key=lambda inst: inst.getName())

# One logic cell shifted by a site
shifted = logic[0]
x, y = shifted.getLocation()
shifted.setLocation(x + site, y)
print(f"cell {shifted.getName()} moved by one site")

# Input A of a NAND2 put on the net of its input B
for gate in logic[1:]:
    if not gate.getMaster().getName().startswith("NAND2"):
        continue
    first, second = gate.findITerm("A").getNet(), gate.findITerm("B").getNet()
    if first is not None and second is not None and first.getId() != second.getId() and not first.isDoNotTouch() \
            and not second.isDoNotTouch():
        break
pin = gate.findITerm("A")
pin.disconnect()
pin.connect(second)
print(f"pin {gate.getName()}/A moved from {first.getName()} to {second.getName()}")

# One routed net away from the patch and from the moved pin unrouted
with open(patch_path) as file:
    patch = json.load(file)
patched = {entry["instance"] for entry in patch["spares"]}
patched |= {load["pin"].rpartition("/")[0].replace("[", "\\[").replace("]", "\\]") for load in patch["loads"]}
unrouted = next(net for net in sorted(block.getNets(), key=lambda net: net.getName())
                if net.getSigType() == "SIGNAL" and net.getWire() is not None and len(net.getITerms()) > 1
                and net.getId() not in (first.getId(), second.getId())
                and not any(iterm.getInst().getName() in patched for iterm in net.getITerms()))
odb.dbWire.destroy(unrouted.getWire())
print(f"net {unrouted.getName()} unrouted")
odb.write_db(db, target)
