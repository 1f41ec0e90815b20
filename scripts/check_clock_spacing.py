#!/usr/bin/env python3
import argparse
import math
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

SHOWN = 5
BUCKET = 2000                # spatial index cell, database units
PATCH = 14                   # wire opcode of a minimum-area patch


def load(path):
    if not os.path.isfile(path):
        print(f"clock spacing: no database {path}")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def wiring(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def patches(wire):
    found = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & 0x1f == PATCH:
            found.append([wire.getData(index + offset) for offset in range(4)])
            index += 4
        else:
            index += 1
    return found


# Metal of a wire on routing layers: segments, the metal of each via, and the patches, which the path iterator skips.
# Each shape comes with whether its path carries the net's non-default rule. The router tapers a rule's wire to the
# layer's own width and spacing where it meets a pin, and writes those paths without the rule.
def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        ruled = path.rule is not None
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = path_shape.point
                x, y = point.getX(), point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()),
                                       ruled))
            elif shape.getTechLayer().getType() == "ROUTING":
                shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                               ruled))

    offsets = patches(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    ruled = False
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            ruled = False
        elif opcode == odb.dbWireDecoder.RULE:
            ruled = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            left, bottom, right, top = offsets.pop(0)
            shapes.append((decoder.getLayer().getName(), (x + left, y + bottom, x + right, y + top), ruled))
        opcode = decoder.next()
    return shapes


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def buckets(box, reach):
    for column in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
        for row in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
            yield column, row


def is_signal(net):
    return net.getSigType() not in ("POWER", "GROUND", "CLOCK") and not net.isSpecial() and net.getWire() is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database to measure")
    parser.add_argument("--base", help="routed database the ECO started from, to find the nets that the ECO routed")
    parser.add_argument("--all-signals", action="store_true", help="measure every signal net, not only the ECO's")
    parser.add_argument("--shown", type=int, default=SHOWN, help="pairs listed per layer")
    args = parser.parse_args()
    if not args.all_signals and not args.base:
        parser.error("--base is needed unless --all-signals is given")

    db = load(args.odb)
    block = db.getChip().getBlock()
    micron = db.getTech().getDbUnitsPerMicron()

    # CLOCK NETS WITH A RULE
    routing_layers = [layer for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    rules = {}
    ruled = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if net.getSigType() != "CLOCK" or rule is None:
            continue
        rules.setdefault(rule.getName(), []).append(net.getName())
        spacing = {}
        for layer in routing_layers:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer_rule.getSpacing() > 0:
                spacing[layer.getName()] = layer_rule.getSpacing()
        ruled[net.getName()] = (net, spacing)
    if not ruled:
        print("clock spacing: no clock net carries a non-default rule, so there is nothing to measure against")
        sys.exit(2)
    for name, nets in sorted(rules.items()):
        nets.sort()
        shown = ", ".join(nets[:20]) + (f" and {len(nets) - 20} more" if len(nets) > 20 else "")
        print(f"INFO  rule {name} on {len(nets)} clock nets: {shown}")

    # Clock shapes on paths that carry the rule are measured against it. Tapered shapes at the pins are indexed apart
    # and only reported, since the router drops the rule there in the base as well.
    indexes = {True: {}, False: {}}
    rule_spacing = {}
    counts = {True: 0, False: 0}
    for name, (net, spacing) in ruled.items():
        if net.getWire() is None:
            print(f"clock spacing: clock net {name} has no wire")
            sys.exit(2)
        for layer, box, under_rule in wire_shapes(net.getWire()):
            if layer not in spacing:
                continue
            rule_spacing[layer] = max(rule_spacing.get(layer, 0), spacing[layer])
            for key in buckets(box, 0):
                indexes[under_rule].setdefault(layer, {}).setdefault(key, []).append((box, name, spacing[layer]))
            counts[under_rule] += 1
    if not counts[True]:
        print("clock spacing: no clock wire is routed under its non-default rule")
        sys.exit(2)
    print(f"INFO  clock shapes under the rule: {counts[True]} on {', '.join(sorted(indexes[True]))};"
          f" tapered at pins: {counts[False]}")

    # SIGNAL NETS ROUTED BY THE ECO
    signals = [net for net in block.getNets() if is_signal(net)]
    if args.all_signals:
        routed = signals
        print(f"INFO  every signal net measured: {len(routed)} nets")
    else:
        base_block = load(args.base).getChip().getBlock()
        routed = []
        new = 0
        for net in signals:
            base_net = base_block.findNet(net.getName())
            if base_net is None:
                routed.append(net)
                new += 1
            elif wiring(base_net) != wiring(net):
                routed.append(net)
        print(f"INFO  ECO-routed signal nets: {len(routed)} of {len(signals)}, {new} of them new")

    # MEASUREMENT
    # Each shape is measured against every clock shape of a rule on its layer within twice the rule's spacing, and
    # keeps the closest one under the rule and the closest tapered one.
    near = {True: {}, False: {}}
    pairs = {True: {}, False: {}}
    for net in routed:
        for layer, box, _ in set(wire_shapes(net.getWire())):
            if layer not in rule_spacing:
                continue
            for under_rule, index in indexes.items():
                closest = None
                seen = set()
                for key in buckets(box, 2 * rule_spacing[layer]):
                    for clock_box, clock_name, spacing in index.get(layer, {}).get(key, ()):
                        if (clock_box, clock_name) in seen:
                            continue
                        seen.add((clock_box, clock_name))
                        distance = gap(box, clock_box)
                        if distance < 2 * spacing and (closest is None or distance < closest[0]):
                            closest = (distance, clock_name, clock_box, spacing)
                if closest is not None:
                    near[under_rule][layer] = near[under_rule].get(layer, 0) + 1
                    pairs[under_rule].setdefault(layer, []).append((closest[0], net.getName(), box, *closest[1:]))

    # REPORT
    def show(found):
        for distance, name, box, clock_name, clock_box, _ in found[:args.shown]:
            print(f"      {distance / micron:.3f} um  {name} at ({box[0] / micron:.3f}, {box[1] / micron:.3f})"
                  f" ({box[2] / micron:.3f}, {box[3] / micron:.3f})  to {clock_name} at"
                  f" ({clock_box[0] / micron:.3f}, {clock_box[1] / micron:.3f})"
                  f" ({clock_box[2] / micron:.3f}, {clock_box[3] / micron:.3f})")

    kind = "signal" if args.all_signals else "ECO"
    misses = []
    for layer in sorted(rule_spacing, key=lambda name: db.getTech().findLayer(name).getRoutingLevel()):
        spacing = rule_spacing[layer]
        if layer in indexes[True]:
            found = sorted(pairs[True].get(layer, []))
            below = [pair for pair in found if pair[0] < pair[5]]
            smallest = f"{found[0][0] / micron:.3f} um" if found else "none"
            print(f"{'FAIL' if below else 'PASS'}  {layer:4} {near[True].get(layer, 0)} {kind} shapes within"
                  f" {2 * spacing / micron:.3f} um of a clock wire under the rule, smallest spacing {smallest},"
                  f" rule {spacing / micron:.3f} um, {len(below)} below the rule")
            if below:
                misses.append(layer)
            show(below or found)
        tapered = sorted(pairs[False].get(layer, []))
        if tapered:
            below = [pair for pair in tapered if pair[0] < pair[5]]
            print(f"INFO  {layer:4} {near[False].get(layer, 0)} {kind} shapes near the tapered clock wire at pins,"
                  f" smallest spacing {tapered[0][0] / micron:.3f} um, {len(below)} closer than the rule"
                  f" (held to the layer's spacing there)")
            show(tapered[:min(args.shown, 2)])

    if misses:
        print(f"clock spacing check: FAIL on {', '.join(misses)}")
        sys.exit(1)
    print("clock spacing check: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"clock spacing: the check could not run: {error!r}")
        sys.exit(2)
