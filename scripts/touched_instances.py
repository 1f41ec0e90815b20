#!/usr/bin/env python3
import argparse
import json
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

# Fill, decap and taps carry no logic and are not counted as standard-cell instances.
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP"}
NOT_SIGNAL = ("POWER", "GROUND", "CLOCK")
SHOWN = 8


def load(path):
    if not os.path.isfile(path):
        print(f"touched: no database {path}")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
    return found


# Every instance, macros, fill and taps included, for a revision made in metal only
def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts()}


# Pin names with odb's escapes taken out, as the patch writes them
def pin_nets(block):
    found = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            found[f"{name}/{iterm.getMTerm().getName()}"] = net.getName() if net is not None else None
    return found


def ports(block):
    return {term.getName(): (term.getNet().getName() if term.getNet() is not None else None,
                             sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                    for bpin in term.getBPins() for box in bpin.getBoxes()))
            for term in block.getBTerms()}


def driven_net(block, path):
    name, _, pin = path.rpartition("/")
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    iterm = inst.findITerm(pin) if inst is not None else None
    return iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else None


def clock_nets(block):
    return [net for net in block.getNets() if net.getSigType() == "CLOCK"]


# Cells that drive a clock net: buffers, inverters and gates of the tree
def tree_cells(block):
    found = set()
    for net in clock_nets(block):
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and not iterm.getInst().getMaster().isBlock():
                found.add(iterm.getInst().getName())
    return found


def sinks(block):
    found = set()
    for net in clock_nets(block):
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                found.add(iterm.getInst().getName())
    return found


# The wire's own encoding, entry by entry: layers, vias and points as the router wrote them
def wiring(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def connections(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()) + \
        sorted(term.getName() for term in net.getBTerms())


def listing(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed database the ECO starts from")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="share of the base's standard-cell instances")
    parser.add_argument("--patch", help="patch.json of a revision made in metal only, which must rewire exactly its pins")
    args = parser.parse_args()

    patch = None
    if args.patch:
        try:
            with open(args.patch) as file:
                patch = json.load(file)
            patch_pins = {f"{entry['instance']}/{pin}" for entry in patch["spares"] for pin in entry["pins"]}
            patch_pins |= {load["pin"] for load in patch["loads"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"touched: cannot read the patch {args.patch}: {error!r}")
            sys.exit(2)

    base_block = load(args.base)
    eco_block = load(args.eco)
    base = cells(base_block) if patch is None else instances(base_block)
    eco = cells(eco_block) if patch is None else instances(eco_block)
    if not base:
        print("touched: the base database has no standard cells")
        sys.exit(2)

    # STANDARD CELLS
    added = set(eco) - set(base)
    removed = set(base) - set(eco)
    kept = set(base) & set(eco)
    moved = {name for name in kept if base[name][1:3] != eco[name][1:3]}
    resized = {name for name in kept - moved if base[name][0] != eco[name][0]}
    touched = len(added) + len(removed) + len(moved) + len(resized)
    limit = int(len(base) * args.limit_pct / 100)
    misses = []

    if patch is None:
        print(f"{'base standard cells':24} {len(base):8}")
        print(f"{'ECO standard cells':24} {len(eco):8}")
        for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            print(f"{label:24} {len(names):8}  {listing(names)}")
        print(f"{'touched':24} {touched:8}  limit {limit} ({args.limit_pct:g}% of {len(base)}), "
              f"{100 * touched / len(base):.2f}%")
        if touched > limit:
            misses.append(f"{touched} standard cells touched, over {limit}")
    else:
        misses += metal_only(base_block, eco_block, base, eco, added, removed, moved, resized, patch, patch_pins)

    # CLOCK TREE
    base_tree = tree_cells(base_block)
    eco_tree = tree_cells(eco_block)
    tree_touched = (eco_tree - base_tree) | (base_tree - eco_tree) | ((moved | resized) & base_tree)
    sink_touched = (moved | resized | removed) & sinks(base_block)
    base_nets = {net.getName(): net for net in clock_nets(base_block)}
    eco_nets = {net.getName(): net for net in clock_nets(eco_block)}
    net_changes = set(base_nets) ^ set(eco_nets)
    for name in set(base_nets) & set(eco_nets):
        before, after = base_nets[name], eco_nets[name]
        if connections(before) != connections(after) or wiring(before) != wiring(after):
            net_changes.add(name)
    print(f"{'clock-tree cells':24} {len(base_tree):8}  touched {len(tree_touched)}  {listing(tree_touched)}")
    print(f"{'clock sinks touched':24} {len(sink_touched):8}  {listing(sink_touched)}")
    print(f"{'clock nets':24} {len(base_nets):8}  changed {len(net_changes)}  {listing(net_changes)}")

    if tree_touched:
        misses.append(f"{len(tree_touched)} clock-tree cells touched")
    if sink_touched:
        misses.append(f"{len(sink_touched)} clock sinks moved, resized or removed")
    if net_changes:
        misses.append(f"{len(net_changes)} clock nets rewired or rerouted")
    if misses:
        print("TOUCHED FAIL: " + "; ".join(misses))
        sys.exit(1)
    print("TOUCHED PASS")


# A metal-only revision keeps every instance and port of the base and changes the connections of exactly the pins
# that its patch names.
def metal_only(base_block, eco_block, base, eco, added, removed, moved, resized, patch, patch_pins):
    misses = []
    shifted = {name for name in moved if base[name][1] != eco[name][1]}
    turned = moved - shifted
    print(f"{'base instances':24} {len(base):8}  fill, taps and macros included")
    print(f"{'revision instances':24} {len(eco):8}")
    for label, names in (("added", added), ("removed", removed), ("moved", shifted), ("reoriented", turned),
                         ("resized", resized)):
        print(f"{label:24} {len(names):8}  {listing(names)}")
    touched = len(added) + len(removed) + len(moved) + len(resized)
    print(f"{'touched':24} {touched:8}  limit 0 (metal only)")
    if touched:
        misses.append(f"{touched} instances added, removed, moved or resized")

    # PORTS
    base_ports = ports(base_block)
    eco_ports = ports(eco_block)
    port_changes = set(base_ports) ^ set(eco_ports)
    port_changes |= {name for name in set(base_ports) & set(eco_ports) if base_ports[name] != eco_ports[name]}
    print(f"{'ports':24} {len(base_ports):8}  changed {len(port_changes)}  {listing(port_changes)}")
    if port_changes:
        misses.append(f"{len(port_changes)} ports moved or rewired")

    # CONNECTIONS
    base_pins = pin_nets(base_block)
    eco_pins = pin_nets(eco_block)
    changed = {pin for pin in set(base_pins) & set(eco_pins) if base_pins[pin] != eco_pins[pin]}
    outside = changed - patch_pins
    unchanged = patch_pins - changed
    rewired = {pin.rpartition("/")[0] for pin in changed}
    spares = {entry["instance"] for entry in patch["spares"]}
    loads = {load["pin"].rpartition("/")[0] for load in patch["loads"]}
    print(f"{'rewired instances':24} {len(rewired):8}  {len(rewired & spares)} of the patch's {len(spares)} spares, "
          f"{len(rewired & loads)} of its {len(loads)} load instances, {len(rewired - spares - loads)} others")
    print(f"{'rewired pins':24} {len(changed):8}  patch {len(patch_pins)}")
    print(f"{'  outside the patch':24} {len(outside):8}  {listing(outside)}")
    print(f"{'  patch pins unchanged':24} {len(unchanged):8}  {listing(unchanged)}")
    if outside:
        misses.append(f"{len(outside)} pins rewired outside the patch")
    if unchanged:
        misses.append(f"{len(unchanged)} pins of the patch not rewired")

    # MOVED LOADS
    astray = []
    for load in patch["loads"]:
        before = base_pins.get(load["pin"])
        after = eco_pins.get(load["pin"])
        if before != driven_net(base_block, load["from"]) or after is None or after != driven_net(eco_block, load["to"]):
            astray.append(f"{load['pin']} from {before} to {after}")
    print(f"{'moved loads':24} {len(patch['loads']) - len(astray):8}  of {len(patch['loads'])} as the patch says"
          + (f", astray {listing(astray)}" if astray else ""))
    if astray:
        misses.append(f"{len(astray)} loads not moved as the patch says")

    # WIRES
    # Only the nets that the patch's pins leave or join may be routed again. Any other wire that changes puts new
    # shapes on masks that the revision otherwise reuses.
    patch_nets = {pins[pin] for pins in (base_pins, eco_pins) for pin in patch_pins if pins.get(pin) is not None}
    base_wires = {net.getName(): wiring(net) for net in base_block.getNets() if net.getSigType() not in NOT_SIGNAL}
    eco_wires = {net.getName(): wiring(net) for net in eco_block.getNets() if net.getSigType() not in NOT_SIGNAL}
    rerouted = {name for name in set(base_wires) | set(eco_wires) if base_wires.get(name, ()) != eco_wires.get(name, ())}
    outside = rerouted - patch_nets
    print(f"{'rerouted nets':24} {len(rerouted):8}  {len(rerouted & patch_nets)} of the patch's {len(patch_nets)} nets, "
          f"{len(outside)} others")
    print(f"{'  nets outside the patch':24} {len(outside):8}  {listing(outside)}")
    if outside:
        misses.append(f"{len(outside)} nets outside the patch rerouted")
    return misses


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"touched: the report could not run: {error!r}")
        sys.exit(2)
