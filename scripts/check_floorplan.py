#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

PROJECT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "flow"))
import floorplan  # noqa: E402
import pins  # noqa: E402

TOLERANCE = 1.0              # points of utilization
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 9

misses = []


def report(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name:14} {detail}")
    if not good:
        misses.append(name)


def microns(value):
    return value / MICRON


def side_of(box, outline):
    distances = {
        "west": box.xMin() - outline.xMin(),
        "east": outline.xMax() - box.xMax(),
        "south": box.yMin() - outline.yMin(),
        "north": outline.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def config_value(path, name):
    match = re.search(rf"^export {name}\s*[?:]?=\s*(\S+)", path.read_text(), re.M)
    return match.group(1) if match else None


def main():
    global MICRON
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    parser.add_argument("--lef-dir", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    parser.add_argument("--before-scan", action="store_true", help="the database has no scan chains yet")
    parser.add_argument("--revision", default="base", choices=sorted(pins.REVISIONS), help="pin order to hold the pins to")
    parser.add_argument("--base-odb", help="routed base database, which an ECO revision keeps its macros and other pins from")
    args = parser.parse_args()
    if args.revision != "base" and not args.base_odb:
        parser.error(f"the {args.revision} revision is checked against --base-odb")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    MICRON = db.getTech().getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    width, height = microns(core.dx()), microns(core.dy())

    # UTILIZATION AT START
    masters = floorplan.read_lef(sorted(args.lef_dir.glob("*.lef")))
    leaves = floorplan.flatten(floorplan.read_netlist(args.synth_netlist, "wimble_ahc"), "wimble_ahc", "", [])
    area = sum(masters[master]["width"] * masters[master]["height"] for master, _ in leaves)
    start = 100 * area / (width * height)
    report("utilization", abs(start - 100 * floorplan.UTILIZATION) <= TOLERANCE,
           f"{start:.2f}% of the core from synthesis (target {100 * floorplan.UTILIZATION:.0f} +- {TOLERANCE:.0f})")

    # OUTLINE
    ratio = width / height
    report("outline", abs(ratio - floorplan.ASPECT) <= 0.01 and width > height,
           f"core {width:.3f} x {height:.3f} um, {ratio:.3f}:1 with the long edges north and south")

    # MACROS
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), []).append(inst)
    for found in macros.values():
        found.sort(key=lambda inst: floorplan.index_key(inst.getName()))
    placed = {}
    for role, master, index, orient, pin_side, read_half in floorplan.PLAN:
        found = macros.get(master, [])
        if index >= len(found):
            report("macros", False, f"{role}: no instance {index} of {master}")
            continue
        inst = found[index]
        placed[role] = inst
        box = inst.getBBox()
        read_pin = next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in ("rd_out[0]", "rdata_out[0]"))
        pin_box = read_pin.getBBox()
        got_side = "west" if pin_box.xMin() - box.xMin() < box.xMax() - pin_box.xMax() else "east"
        got_half = "bottom" if pin_box.yMin() - box.yMin() < box.yMax() - pin_box.yMax() else "top"
        flush = (core.yMax() - box.yMax() if master == floorplan.DATA else box.yMin() - core.yMin())
        good = (inst.getOrient() == orient and (got_side, got_half) == (pin_side, read_half)
                and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and 0 <= microns(flush) < 0.3)
        report("macros", good,
               f"{role} {inst.getName()} {inst.getOrient()} (plan {orient}), pins {got_side}, read data {got_half},"
               f" {microns(flush):.3f} um from its core edge")

    # MACRO LEGALITY
    grid = block.getDataBase().getTech().getManufacturingGrid()
    boxes = [(inst.getName(), inst.getBBox()) for found in macros.values() for inst in found]
    illegal = []
    for name, box in boxes:
        inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        if not inside or not on_grid:
            illegal.append(f"{name} {'outside the core' if not inside else 'off the manufacturing grid'}")
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            (name_a, a), (name_b, b) = boxes[first], boxes[second]
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                illegal.append(f"{name_a} overlaps {name_b}")
    report("legality", not illegal, "; ".join(illegal[:4]) or f"{len(boxes)} macros inside the core, on grid, apart")

    # KEEP-OUTS
    halo = floorplan.HALO
    crowded = []
    for role, inst in placed.items():
        box = inst.getBBox()
        keep = (box.xMin() - round(halo * MICRON) + 1, box.yMin() - round(halo * MICRON) + 1,
                box.xMax() + round(halo * MICRON) - 1, box.yMax() + round(halo * MICRON) - 1)
        for row in block.getRows():
            row_box = row.getBBox()
            if (row_box.xMin() < keep[2] and keep[0] < row_box.xMax()
                    and row_box.yMin() < keep[3] and keep[1] < row_box.yMax()):
                crowded.append(f"{row.getName()} within {halo} um of {role}")
    report("keep-outs", not crowded, "; ".join(crowded[:4]) or f"no row within {halo} um of any macro")

    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    roles = sorted(placed, key=lambda role: placed[role].getBBox().xMin())
    gaps = []
    for left in roles:
        for right in roles:
            a, b = placed[left].getBBox(), placed[right].getBBox()
            gap = microns(b.xMin() - a.xMax())
            low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
            if not (0.001 < gap < floorplan.TAP_PITCH and high > low):
                continue
            if any(placed[r].getBBox().xMin() < b.xMin() and placed[r].getBBox().xMax() > a.xMax()
                   and placed[r].getBBox().yMin() < high and placed[r].getBBox().yMax() > low
                   for r in roles if r not in (left, right)):
                continue
            facing = [p for p in (placed[left], placed[right])
                      if any(abs(iterm.getBBox().xMin() - a.xMax()) < MICRON or abs(iterm.getBBox().xMax() - b.xMin()) < MICRON
                             for iterm in p.getITerms() if iterm.getSigType() == "SIGNAL")]
            if facing:
                continue
            covered = any(h.xMin() <= a.xMax() and h.xMax() >= b.xMin() and h.yMin() <= low and h.yMax() >= high for h in hard)
            gaps.append((left, right, gap, covered))
    report("blockages", all(covered for *_, covered in gaps),
           ", ".join(f"{l}-{r} {g:.2f} um {'blocked' if c else 'OPEN'}" for l, r, g, c in gaps) or "no narrow gap")

    # ECO STRIP
    # The ECO lifts the strip and puts the fill bus's port buffers into it.
    if args.revision == "base":
        strip = floorplan.strip_box((microns(core.xMin()), microns(core.yMin()), microns(core.xMax()), microns(core.yMax())),
                                    (microns(die.xMin()), microns(die.yMin()), microns(die.xMax()), microns(die.yMax())))
        box = [round(value * MICRON) for value in strip]
        blocked = any(h.xMin() <= box[0] and h.yMin() <= box[1] and h.xMax() >= box[2] and h.yMax() >= box[3] for h in hard)
        intruders = []
        for inst in block.getInsts():
            if not inst.getMaster().isCore() or not inst.isPlaced():
                continue
            if inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            cell = inst.getBBox()
            if cell.xMin() < box[2] and box[0] < cell.xMax() and cell.yMin() < box[3] and box[1] < cell.yMax():
                intruders.append(inst.getName())
        report("strip", blocked and not intruders,
               f"{strip[2] - strip[0]:.2f} x {strip[3] - strip[1]:.2f} um at x {strip[0]:.2f}, y {strip[1]:.2f}:"
               f" {'hard blockage' if blocked else 'NO BLOCKAGE'}, {len(intruders)} cells inside"
               + (f" ({', '.join(intruders[:3])})" if intruders else ""))
    else:
        print("INFO  strip          lifted by the ECO revision")

    # BAND DENSITY
    # Read before routing: the band between the macro rows holds the lookup loop and the channel mouths.
    if all(role in placed for role in ("D0", "D3", "T0")):
        band = (placed["D0"].getBBox().xMin(), placed["T0"].getBBox().yMax(),
                placed["D3"].getBBox().xMax(), placed["D0"].getBBox().yMin())
        used = 0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            if band[0] <= x < band[2] and band[1] <= y < band[3]:
                used += box.getDX() * box.getDY()
        free = (band[2] - band[0]) * (band[3] - band[1])
        print(f"INFO  band           {microns(band[2] - band[0]):.1f} x {microns(band[3] - band[1]):.1f} um between the rows,"
              f" cells at {100 * used / free:.1f}% of it")

    # PINS
    expected = pins.sides(args.revision)
    wrong = []
    order = {}
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = term.getBPins()
        if not bpins:
            wrong.append(f"{name} unplaced")
            continue
        box = term.getBBox()
        side = side_of(box, die)
        if expected.get(name) != side:
            wrong.append(f"{name} on {side}, pin script says {expected.get(name)}")
        along = box.yMin() if side in ("west", "east") else box.xMin()
        order.setdefault(side, []).append((along, name))
        layer = bpins[0].getBoxes()[0].getTechLayer().getName()
        if layer not in ROUTING_LAYERS:
            wrong.append(f"{name} on {layer}")
    for edge, span, names in pins.REVISIONS[args.revision]:
        positions = dict((name, along) for along, name in order.get(edge, []))
        if all(name in positions for name in names):
            sequence = [positions[name] for name in names]
            if sequence != sorted(sequence):
                wrong.append(f"{edge} {span} out of order")
    missing = set(expected) - {term.getName() for term in block.getBTerms()}
    wrong += [f"{name} in the pin script but not a port" for name in sorted(missing)]
    report("pins", not wrong, "; ".join(wrong[:4]) or f"{len(expected)} ports on their edges, in order")

    if args.revision != "base":
        check_against_base(block, die, core, args.revision, args.base_odb)

    # ROUTING LAYERS
    top = config_value(args.config, "MAX_ROUTING_LAYER")
    bottom = config_value(args.config, "MIN_ROUTING_LAYER")
    above = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                if decoder.getLayer().getName() not in ROUTING_LAYERS:
                    above.add(net.getName())
            operation = decoder.next()
    report("layers", top == "M7" and bottom in ROUTING_LAYERS and not above,
           f"flow routes signals on {bottom} to {top}" + (f", {len(above)} nets above M7" if above else ""))

    # SCAN CHAINS
    # Spare flops stay out of the chains.
    scan_flops = [inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF") and not inst.getName().startswith("spare_c")]
    if args.before_scan:
        report("scan", not scan_flops, f"no scan flops expected, {len(scan_flops)} found")
    else:
        chains, covered = trace_chains(block)
        report("scan", chains == SCAN_CHAINS and covered == len(scan_flops) and scan_flops,
               f"{chains} chains from scan_in to scan_out through {covered} of {len(scan_flops)} scan flops")

    if misses:
        print(f"floorplan check: {len(misses)} miss(es): {', '.join(sorted(set(misses)))}")
        sys.exit(1)
    print("floorplan check: all pass")


# An ECO revision moves only the pins whose row differs from the base's, and no macro.
def check_against_base(block, die, core, revision, base_path):
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base_path)
    base = base_db.getChip().getBlock()
    base_rows = {(edge, span): names for edge, span, names in pins.BASE}
    moving = {name: (edge, span) for edge, span, names in pins.REVISIONS[revision]
              if (edge, span) not in base_rows for name in names}

    def shapes(term):
        return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for bpin in term.getBPins() for box in bpin.getBoxes())

    wrong = []
    middle = (core.yMin() + core.yMax()) / 2
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        base_term = base.findBTerm(name)
        if name in moving:
            edge, span = moving[name]
            box = term.getBBox()
            if span == "north_half" and not (box.yMin() >= middle and box.yMax() <= die.yMax()):
                wrong.append(f"{name} at y {microns(box.yMin()):.3f}, outside the north half")
        elif base_term is None or shapes(term) != shapes(base_term):
            wrong.append(f"{name} not where the base has it")
    report("moved pins", not wrong, "; ".join(wrong[:4])
           or f"{len(moving)} pins on their new span, every other pin as in the base")

    moved = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        base_inst = base.findInst(inst.getName())
        if base_inst is None or base_inst.getLocation() != inst.getLocation() or base_inst.getOrient() != inst.getOrient():
            moved.append(inst.getName())
    report("macros kept", not moved, "; ".join(moved[:4]) or "every macro where the base has it")


def next_scan_inputs(net, seen):
    # Scan inputs reached from a net through buffers, inverters and lockup latches.
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            found.append(inst)
        elif re.match(r"(BUF|INV|HB|DLL)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += next_scan_inputs(out.getNet(), seen)
    return found


def trace_chains(block):
    chains = 0
    covered = set()
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        out = block.findBTerm(f"scan_out[{index}]")
        if port is None or out is None or port.getNet() is None:
            continue
        stage = next_scan_inputs(port.getNet(), set())
        length = 0
        while len(stage) == 1 and stage[0].getName() not in covered:
            flop = stage[0]
            covered.add(flop.getName())
            length += 1
            output = next(iterm for iterm in flop.getITerms() if iterm.isOutputSignal())
            net = output.getNet()
            if net is None:
                break
            if any(term.getName() == out.getName() for term in net.getBTerms()) or reaches_port(net, out.getName(), set()):
                chains += 1
                break
            stage = next_scan_inputs(net, set())
    return chains, len(covered)


def reaches_port(net, port, seen):
    if any(term.getName() == port for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None and reaches_port(out.getNet(), port, seen):
                    return True
    return False


if __name__ == "__main__":
    main()
