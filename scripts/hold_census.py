#!/usr/bin/env python3
"""Hold-buffer census of one database: the timing repair's hold buffers counted by the final load of each chain.

A hold buffer is a cell that the timing repair inserted for hold (instance name holdN, inside any module), a buffer
or a delay cell. A chain is a set of hold buffers that drive one another, directly or through plain buffers (any
other BUF or HB delay cell). Its loads are the pins that its buffers drive outside the chain, found by tracing through
plain buffers to the first pin that is not a buffer's input. Each load pin falls into one class:

  scan_input   SI of a scan flop
  flop_data    D of a flop
  scan_enable  SE of a scan flop
  sram_input   an input pin of an SRAM macro
  output_port  an output port of the block
  logic        an input of a logic gate (any other standard cell that is no flop, clock gate, buffer, tie or filler)

A chain takes the class of its loads when they all fall into one, and the class 'mixed' otherwise, so that the chains
and buffers of the classes sum to the totals. Load pins are counted by class as well.

The census stops with exit status 2, and prints no table, on a database it cannot read or on a load pin it cannot
classify (a clock pin, a clock-gate pin, an undriven chain, a pin of an unknown cell). With --max-buffers it exits with
status 1 when the database holds more hold buffers than that. Exit 0 otherwise.

Usage: hold_census.py --odb 4_cts.odb [--json census.json] [--max-buffers N] [--label NAME]
"""
import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

HOLD = re.compile(r"(^|/)hold\d+$")
CLASSES = ("scan_input", "flop_data", "scan_enable", "sram_input", "output_port", "logic")
FLOPS = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "TIE", "ICG")


def stop(message):
    print(f"hold census: cannot run: {message}")
    sys.exit(2)


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        stop(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(outputs)} outputs")
    return outputs[0].getNet()


def input_net(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1:
        stop(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(inputs)} inputs")
    return inputs[0].getNet()


def classify(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    name = master.getName()
    pin = iterm.getMTerm().getName()
    where = f"{inst.getName()}/{pin} ({name})"
    if master.isBlock():
        if iterm.isInputSignal():
            return "sram_input"
        stop(f"load {where} is no input of the macro")
    if name.startswith(FLOPS):
        if pin == "SI":
            return "scan_input"
        if pin == "D":
            return "flop_data"
        if pin == "SE":
            return "scan_enable"
        stop(f"load {where} is a flop pin that is neither SI, D nor SE")
    if name.startswith(NOT_LOGIC) or iterm.isClocked() or pin in ("CLK", "CK"):
        stop(f"load {where} cannot be classified")
    if not iterm.isInputSignal():
        stop(f"load {where} is no input")
    return "logic"


def census(block):
    holds = [inst for inst in block.getInsts() if HOLD.search(inst.getName())]
    hold_set = {inst.getName() for inst in holds}
    for inst in holds:
        if not is_buffer(inst):
            stop(f"hold cell {inst.getName()} is a {inst.getMaster().getName()}, neither a buffer nor a delay cell")

    # Chains: connected groups of hold buffers, joined where one drives another.
    parent = {name: name for name in hold_set}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    # A hold buffer behind a plain buffer joins the same chain.
    def reached_holds(net, seen):
        reached = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if load.getName() in hold_set:
                reached.append(load.getName())
            elif is_buffer(load) and load.getName() not in seen:
                seen.add(load.getName())
                downstream = output_net(load)
                if downstream is not None:
                    reached.extend(reached_holds(downstream, seen))
        return reached

    for inst in holds:
        net = output_net(inst)
        if net is None:
            stop(f"hold buffer {inst.getName()} drives no net")
        for load in reached_holds(net, set()):
            parent[find(load)] = find(inst.getName())

    chains = {}
    for inst in holds:
        chains.setdefault(find(inst.getName()), []).append(inst)

    def loads_of(net, seen):
        """Load pins of a net outside the chain, traced through plain buffers."""
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("output_port", bterm.getName()))
            else:
                stop(f"net {net.getName()} reaches the {bterm.getIoType().lower()} port {bterm.getName()}")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in hold_set:
                continue
            if is_buffer(inst) and iterm.isInputSignal() and not iterm.isClocked():
                if inst.getName() not in seen:
                    seen.add(inst.getName())
                    downstream = output_net(inst)
                    if downstream is None:
                        stop(f"buffer {inst.getName()} on a hold chain drives no net")
                    found.extend(loads_of(downstream, seen))
                continue
            found.append((classify(iterm), f"{inst.getName()}/{iterm.getMTerm().getName()}"))
        return found

    chain_counts = {name: 0 for name in CLASSES + ("mixed",)}
    buffer_counts = dict(chain_counts)
    load_counts = {name: 0 for name in CLASSES}
    traced = 0
    for members in chains.values():
        seen = set()
        loads = []
        for inst in members:
            loads.extend(loads_of(output_net(inst), seen))
        traced += len(seen)
        if not loads:
            stop(f"the chain of {members[0].getName()} drives no load")
        kinds = {kind for kind, _ in loads}
        kind = kinds.pop() if len(kinds) == 1 else "mixed"
        chain_counts[kind] += 1
        buffer_counts[kind] += len(members)
        for load_kind, _ in loads:
            load_counts[load_kind] += 1
    return {"hold_buffers": len(holds), "chains": len(chains), "plain_buffers_traced": traced,
            "buffers_by_class": buffer_counts, "chains_by_class": chain_counts, "load_pins_by_class": load_counts,
            "hold_masters": sorted({inst.getMaster().getName() for inst in holds})}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--json")
    parser.add_argument("--label", default="")
    parser.add_argument("--max-buffers", type=int)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        stop(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:  # odb raises plain exceptions on a damaged file
        stop(f"cannot read {args.odb}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{args.odb} holds no block")
    result = census(chip.getBlock())
    result["database"] = args.odb
    result["label"] = args.label
    if sum(result["buffers_by_class"].values()) != result["hold_buffers"] or \
            sum(result["chains_by_class"].values()) != result["chains"]:
        stop("the classes do not sum to the totals")

    print(f"hold census {args.label or args.odb}: {result['hold_buffers']} hold buffers in {result['chains']} chains "
          f"({', '.join(result['hold_masters']) or 'none'}), {result['plain_buffers_traced']} plain buffers traced")
    print(f"  {'class':12} {'buffers':>8} {'chains':>8} {'load pins':>10}")
    for kind in CLASSES + ("mixed",):
        loads = result["load_pins_by_class"].get(kind, "")
        print(f"  {kind:12} {result['buffers_by_class'][kind]:>8} {result['chains_by_class'][kind]:>8} {loads:>10}")
    print(f"  {'total':12} {result['hold_buffers']:>8} {result['chains']:>8} "
          f"{sum(result['load_pins_by_class'].values()):>10}")
    if args.json:
        with open(args.json, "w") as file:
            json.dump(result, file, indent=1)
    if args.max_buffers is not None and result["hold_buffers"] > args.max_buffers:
        print(f"hold census FAIL: {result['hold_buffers']} hold buffers, over the limit of {args.max_buffers}")
        return 1
    if args.max_buffers is not None:
        print(f"hold census PASS: {result['hold_buffers']} hold buffers, within the limit of {args.max_buffers}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a crash is never a count
        print(f"hold census: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
