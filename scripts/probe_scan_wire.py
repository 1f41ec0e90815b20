#!/usr/bin/env python3
"""Probe (not part of make or sign-off): routed length of the scan paths and flop-to-flop distance of the chains.

A scan path runs from the net of a scan input back through buffers (hold buffers among them) to the net that a flop
or port drives. Its nets are counted whole, so a flop output that also feeds logic counts with all of its wire.

Usage: probe_scan_wire.py --odb 6_final.odb --chains scan_chains.json
"""
import argparse
import json
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    total = 0.0
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            total += net.getWire().getLength() / micron

    path_nets = {}
    for inst in block.getInsts():
        scan_flop = inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")
        pin = inst.findITerm("SI") if scan_flop else None
        net = pin.getNet() if pin is not None else None
        while net is not None and net.getName() not in path_nets:
            path_nets[net.getName()] = net
            driver = net.getFirstOutput()
            if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
                break
            net = driver.getInst().findITerm("A").getNet()
    unrouted = sum(1 for net in path_nets.values() if net.getWire() is None)
    scan_length = sum(net.getWire().getLength() / micron for net in path_nets.values() if net.getWire() is not None)
    scan_only = [net for net in path_nets.values()
                 if all(iterm.getMTerm().getName() == "SI" or iterm.getInst().getMaster().getName().startswith("BUF")
                        for iterm in net.getITerms() if iterm.isInputSignal())]
    scan_only_length = sum(net.getWire().getLength() / micron for net in scan_only if net.getWire() is not None)
    scan_nets = len(path_nets)

    chains = json.load(open(args.chains))["chains"]
    distance = 0.0
    for chain in chains:
        places = []
        for name in chain["flops"]:
            inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
            if inst is None:
                print(f"probe: {name} not in the database")
                return 2
            places.append(inst.getLocation())
        distance += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:])) / micron
    print(f"probe: {total:.0f} um of signal wire; {scan_nets} nets on scan paths ({unrouted} without a wire), "
          f"{scan_length:.0f} um; {len(scan_only)} of them with no functional load, {scan_only_length:.0f} um; "
          f"flop-to-flop distance of the {len(chains)} chains {distance:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
