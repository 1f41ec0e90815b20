#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

SPARE = re.compile(r"^(spare_c\d\d)_(\w+)_(\d+)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "BUF", "HB", "TIE")
CLOCK_BUFFERS = ("BUF", "INV", "CKINV", "HB")
SHOWN = 4

misses = []


def report(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name:14} {detail}")
    if not good:
        misses.append(name)


def listing(items):
    items = sorted(items)
    return ", ".join(items[:SHOWN]) + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def load_json(path, what):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        print(f"spares check: cannot read the {what} {path}: {error}")
        sys.exit(2)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / MICRON, (box.yMin() + box.yMax()) / 2 / MICRON


# A clock pin must trace back to the port through buffers and inverters only.
def clock_fault(net, port):
    for _ in range(100):
        if net is None:
            return "unconnected"
        ports = [term.getName() for term in net.getBTerms()]
        if port in ports:
            return None
        if ports:
            return f"from port {ports[0]}"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"{net.getName()} has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return f"gated by {inst.getName()}"
        if not master.startswith(CLOCK_BUFFERS):
            return f"driven by {inst.getName()} ({master})"
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    return "no port within 100 stages"


# The patch names pins as instance/pin with bus brackets bare, which odb keeps escaped.
def find_pin(block, path):
    name, _, pin = path.rpartition("/")
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    return inst.findITerm(pin) if inst is not None else None


def bare(iterm):
    name = iterm.getInst().getName().replace("\\", "")
    return f"{name}/{iterm.getMTerm().getName()}"


def main():
    global MICRON
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--clusters", required=True, help="spare_clusters.json written by the spares step")
    parser.add_argument("--plan", required=True, help="flow/spares.json")
    parser.add_argument("--used", help="patch.json of a metal-only revision, which lists the spares it connects")
    args = parser.parse_args()

    plan = load_json(args.plan, "plan")
    patch = load_json(args.used, "patch") if args.used else None
    planned = [cluster["name"] for cluster in load_json(args.clusters, "cluster list")["clusters"]]
    expected = {f"{entry['kind']}_{index}": entry["master"] for entry in plan["cluster"] for index in range(entry["count"])}
    expected.update({f"tie_{index}": plan["tie"]["master"] for index in range(plan["tie"]["count"])})
    if not os.path.isfile(args.odb):
        print(f"spares check: no database {args.odb}")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    MICRON = db.getTech().getDbUnitsPerMicron()

    spares = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            spares.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = inst

    # PINS THE PATCH CONNECTS
    # Each input joins the net of the pin that the patch names, each output drives the new net that it names, and
    # every pin the patch leaves out keeps the rules of an unused spare.
    used = {}
    sinks = {}
    if patch is not None:
        try:
            for entry in patch["spares"]:
                used[entry["instance"]] = entry
                for pin, source in entry["pins"].items():
                    sinks.setdefault(source, set()).add(f"{entry['instance']}/{pin}")
            for load in patch["loads"]:
                sinks.setdefault(load["to"], set()).add(load["pin"])
        except (KeyError, TypeError, AttributeError) as error:
            print(f"spares check: the patch {args.used} lacks {error}")
            sys.exit(2)
    used_clusters = {SPARE.match(name).group(1) if SPARE.match(name) else name for name in used}

    # SPARES BY KIND
    kinds = {master: 0 for master in expected.values()}
    kinds_used = {}
    for cells in spares.values():
        for inst in cells.values():
            kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
            if inst.getName() in used:
                kinds_used[inst.getMaster().getName()] = kinds_used.get(inst.getMaster().getName(), 0) + 1

    def left(count, taken):
        return f"  used {taken:3}  left {count - taken:5}" if patch is not None else ""

    for master, count in sorted(kinds.items()):
        print(f"INFO  kind           {master:24} {count:5}  planned {len(planned) * list(expected.values()).count(master):5}"
              + left(count, kinds_used.get(master, 0)))
    print(f"INFO  kind           {'all':24} {sum(kinds.values()):5}  planned {len(planned) * len(expected):5}"
          + left(sum(kinds.values()), sum(kinds_used.values())))

    # SPARES BY CLUSTER
    complete = {}
    missing, faults = [], []
    for name in sorted(set(planned) | set(spares)):
        cells = spares.get(name, {})
        short = [cell for cell in expected if cell not in cells]
        wrong = [cell for cell, inst in cells.items() if expected.get(cell) != inst.getMaster().getName()]
        points = [centre(inst) for inst in cells.values()]
        x = sum(point[0] for point in points) / len(points) if points else math.nan
        y = sum(point[1] for point in points) / len(points) if points else math.nan
        good = not short and not wrong and name in planned
        taken = sum(1 for inst in cells.values() if inst.getName() in used)
        print(f"INFO  cluster        {name}  centre {x:7.2f} {y:7.2f} um  {len(cells)}/{len(expected)} cells  "
              f"{'complete' if good else 'INCOMPLETE'}" + (f"  used {taken:2}  left {len(cells) - taken:2}" if patch is not None else ""))
        if good:
            complete[name] = (x, y)
        elif name not in planned:
            faults.append(f"{name} not planned")
        elif not cells:
            missing.append(name)
        else:
            faults.append(f"{name} short of {listing(short)}" if short else f"{name} has {listing(wrong)} of a wrong master")
    if missing:
        faults.insert(0, f"{len(missing)} of {len(planned)} planned clusters missing ({listing(missing)})")
    report("clusters", not faults, "; ".join(faults[:SHOWN]) or f"{len(complete)} of {len(planned)} planned clusters complete")

    # CONNECTIONS
    port = plan.get("clock_net", "clk")
    ties = {}
    for name, cells in spares.items():
        ties[name] = {}
        for cell, inst in cells.items():
            for iterm in inst.getITerms():
                if cell.startswith("tie_") and iterm.isOutputSignal() and iterm.getNet() is not None:
                    ties[name][iterm.getNet().getName()] = iterm.getNet()
    touchable = [net_name for nets in ties.values() for net_name, net in nets.items() if not net.isDoNotTouch()]
    open_outputs, untied, unclocked, scanned, unplaced = [], [], [], [], []
    flops = 0
    for name, cells in spares.items():
        for cell, inst in cells.items():
            label = inst.getName()
            if not inst.isPlaced():
                unplaced.append(label)
            if cell.startswith("tie_"):
                if not inst.isDoNotTouch():
                    touchable.append(label)
                continue
            if any(iterm.getSigType() == "CLOCK" for iterm in inst.getITerms()):
                flops += 1
                if label in used and not inst.isDoNotTouch():
                    touchable.append(label)
            elif not inst.isDoNotTouch():
                touchable.append(label)
            named = used[label]["pins"] if label in used else {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                pin = f"{label}/{iterm.getMTerm().getName()}"
                if iterm.getMTerm().getName() in named:
                    continue
                if iterm.isOutputSignal():
                    if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                        open_outputs.append(f"{pin} on {net.getName()}")
                elif not iterm.isInputSignal():
                    continue
                elif iterm.getSigType() == "CLOCK":
                    fault = clock_fault(net, port)
                    if fault:
                        unclocked.append(f"{pin} {fault}")
                elif iterm.getMTerm().getName() in ("SI", "SE"):
                    if net is None or net.getName() not in ties[name]:
                        scanned.append(f"{pin} on {net.getName() if net else 'no net'}")
                elif net is None or net.getName() not in ties[name]:
                    untied.append(f"{pin} on {net.getName() if net else 'no net'}")
    count = sum(len(cells) for cells in spares.values())
    if patch is None:
        report("outputs", not open_outputs, listing(open_outputs) or f"every output of {count} spares open")
        report("inputs", not untied, listing(untied) or "every input on a tie net of its own cluster")
    else:
        report("outputs", not open_outputs, listing(open_outputs)
               or f"every output of {count - len(used)} unused spares open, and every output the patch leaves out")
        report("inputs", not untied, listing(untied)
               or "every input on a tie net of its own cluster, except those the patch connects")
    report("clock", not unclocked, listing(unclocked) or f"{flops} spare flops on ungated leaves of {port}")
    report("scan", not scanned, listing(scanned) or f"SI and SE of {flops} spare flops tied")
    report("dont_touch", not touchable, listing(touchable) or "every spare gate, tie cell and tie net dont_touch"
           + (f", the {len(used)} used spares included" if patch is not None else ""))
    report("placed", not unplaced, listing(unplaced) or f"{count} spares placed")

    # USED SPARES
    if patch is not None:
        wrong = []
        pins = 0
        for label, entry in sorted(used.items()):
            inst = block.findInst(label)
            match = SPARE.match(label)
            if inst is None or match is None:
                wrong.append(f"{label} is no spare of the database")
                continue
            if (match.group(1), match.group(2)) != (entry.get("cluster"), entry.get("kind")):
                wrong.append(f"{label} is not the {entry.get('kind')} of {entry.get('cluster')} that the patch says")
            for pin, target in entry["pins"].items():
                iterm = inst.findITerm(pin)
                if iterm is None:
                    wrong.append(f"{label} has no pin {pin}")
                    continue
                net = iterm.getNet()
                on = net.getName() if net is not None else "no net"
                pins += 1
                if iterm.isOutputSignal():
                    if net is None or on != target:
                        wrong.append(f"{label}/{pin} on {on}, patch {target}")
                        continue
                    loads = {bare(other) for other in net.getITerms() if other.isInputSignal()}
                    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                    expected_loads = sinks.get(f"{label}/{pin}", set())
                    if loads != expected_loads or len(drivers) != 1 or net.getBTerms():
                        extra = loads - expected_loads
                        lost = expected_loads - loads
                        wrong.append(f"{label}/{pin} net {on} with {len(drivers)} drivers, {len(net.getBTerms())} ports"
                                     + (f", loads not in the patch {listing(extra)}" if extra else "")
                                     + (f", missing {listing(lost)}" if lost else ""))
                else:
                    driver = find_pin(block, target)
                    if driver is None or driver.getNet() is None:
                        wrong.append(f"{label}/{pin}: the patch's driving pin {target} is not in the database or drives no net")
                    elif net is None or net.getId() != driver.getNet().getId():
                        wrong.append(f"{label}/{pin} on {on}, patch {target} on {driver.getNet().getName()}")
        report("used", not wrong, listing(wrong)
               or f"{len(used)} spares in {len(used_clusters)} clusters, {pins} pins connected as the patch says")

    # LOGIC CELLS
    logic = spare_logic = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getName().startswith(NOT_LOGIC):
            continue
        logic += 1
        if SPARE.match(inst.getName()):
            spare_logic += 1
    print(f"INFO  logic cells    {logic} with spares, {logic - spare_logic} without, spares {100 * spare_logic / max(logic, 1):.2f}%"
          " (standard cells less taps, fill, decap, buffers and ties)")

    # REACH
    # A revision that uses spares reports the reach of the clusters it left untouched, and the limit is the base's.
    reach = plan["reach_um"]
    if patch is not None:
        complete = {name: point for name, point in complete.items() if name not in used_clusters}
    farthest, farthest_name, registers = 0.0, "", 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(("SDF", "DFF")) or SPARE.match(inst.getName()):
            continue
        x, y = centre(inst)
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in complete.values()), default=math.inf)
        if nearest > farthest:
            farthest, farthest_name = nearest, inst.getName()
        registers += 1
    if patch is not None:
        print(f"INFO  reach          farthest of {registers} registers from a complete cluster left "
              f"({len(complete)} of {len(planned)} untouched): {farthest_name} at {farthest:.1f} um (base limit {reach:g})")
    elif not complete or not registers:
        report("reach", False, f"{len(complete)} complete clusters, {registers} registers")
    else:
        report("reach", farthest <= reach, f"farthest of {registers} registers from a complete cluster: {farthest_name}"
               f" at {farthest:.1f} um (limit {reach:g})")

    if misses:
        print(f"spares check: {len(misses)} miss(es): {', '.join(misses)}")
        sys.exit(1)
    print("spares check: all pass")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"spares check: could not run: {error!r}")
        sys.exit(2)
