#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

# Fill, decap and taps carry no logic and are not counted as standard-cell instances.
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP"}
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
    args = parser.parse_args()

    base_block = load(args.base)
    eco_block = load(args.eco)
    base = cells(base_block)
    eco = cells(eco_block)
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

    print(f"{'base standard cells':24} {len(base):8}")
    print(f"{'ECO standard cells':24} {len(eco):8}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"{label:24} {len(names):8}  {listing(names)}")
    print(f"{'touched':24} {touched:8}  limit {limit} ({args.limit_pct:g}% of {len(base)}), "
          f"{100 * touched / len(base):.2f}%")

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

    misses = []
    if touched > limit:
        misses.append(f"{touched} standard cells touched, over {limit}")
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


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"touched: the report could not run: {error!r}")
        sys.exit(2)
