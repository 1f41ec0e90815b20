#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

UTILIZATION = 0.53           # standard cells and macros over the core
ASPECT = 1.6                 # core width over height
MARGIN = 1.08                # die to core, a whole number of rows and of M1 pitches
SITE_GRID = 0.054
ROW_HEIGHT = 0.27
ROW_PAIR = 0.54              # core height stays a whole number of rail pitches
TRACK_PITCH = 0.048          # M4, which carries every macro pin
TRACK_OFFSET = 0.012
HALO = 2.0
TAP_PITCH = 25.0             # tapcell distance of the platform script
DATA_CHANNEL = 20.0
TAG_CHANNEL = 18.0
PARK_CHANNEL = 18.0
CLOCK_GAP = 10.0
EAST_SHARE = 0.27            # of the width beside the data row; the rest is the west column
ECO_STRIP = 5.4              # keep-out along the north half of the west edge, for the late I/O change

DATA = "fakeram7_256x256"
TAG = "fakeram_256x64"
PARK = "fakeregfile_128x64"

# Role, master, index, orientation, side that must carry the pins, half that must carry the read data
PLAN = [
    ("D0", DATA, 0, "MY", "east", "bottom"),
    ("D1", DATA, 1, "R0", "west", "bottom"),
    ("D2", DATA, 2, "MY", "east", "bottom"),
    ("D3", DATA, 3, "R0", "west", "bottom"),
    ("T0", TAG, 0, "R180", "east", "top"),
    ("T1", TAG, 1, "MX", "west", "top"),
    ("T2", TAG, 2, "R180", "east", "top"),
    ("T3", TAG, 3, "MX", "west", "top"),
    ("P0", PARK, 0, "R180", "east", "top"),
    ("P1", PARK, 1, "MX", "west", "top"),
]


def snap(value, grid, offset=0.0, mode="nearest"):
    steps = (value - offset) / grid
    steps = {"nearest": round, "down": math.floor, "up": math.ceil}[mode](steps + (1e-9 if mode == "down" else -1e-9 if mode == "up" else 0))
    return round(offset + steps * grid, 4)


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        text = path.read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d. ]+);", pin_body)
                if rect:
                    pins[pin] = [float(v) for v in rect.group(1).split()]
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return masters


# NETLIST

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_netlist(path, top):
    modules = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("module "):
            current = modules.setdefault(line.split()[1].split("(")[0].lstrip("\\"), [])
            continue
        match = INSTANCE.match(line)
        if current is not None and match and match.group(1) not in KEYWORDS:
            current.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if top not in modules:
        sys.exit(f"floorplan: no module {top} in {path}")
    return modules


def flatten(modules, name, prefix, leaves):
    for master, instance in modules[name]:
        full = prefix + instance
        if master in modules:
            flatten(modules, master, full + "/", leaves)
        else:
            leaves.append((master, full))
    return leaves


def index_key(name):
    return [int(number) for number in re.findall(r"\d+", name)]


# GEOMETRY

def pin_side(master, orient, name):
    x0, y0, x1, y1 = master["pins"][name]
    width, height = master["width"], master["height"]
    mirror_x = orient in ("MY", "R180")
    mirror_y = orient in ("MX", "R180")
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    if mirror_x:
        centre_x = width - centre_x
    if mirror_y:
        centre_y = height - centre_y
    return ("west" if centre_x < width / 2 else "east"), ("bottom" if centre_y < height / 2 else "top")


def track_y(y, master, orient, mode):
    # Every macro pin centre sits on the M4 grid in the macro's own frame, TRACK_OFFSET above a multiple of the pitch.
    # A vertical flip puts a pin at the origin plus the height less that offset, so the origin then needs twice the
    # offset less the height.
    flipped = orient in ("MX", "R180")
    offset = (2 * TRACK_OFFSET - (master["height"] % TRACK_PITCH)) if flipped else 0.0
    return snap(y, TRACK_PITCH, offset % TRACK_PITCH, mode)


def strip_box(core, die):
    # Whole rows from the die's middle to the core's north edge, so that no row is left half under the blockage.
    low = snap((die[1] + die[3]) / 2, ROW_HEIGHT, core[1], "down")
    return (core[0], low, round(core[0] + ECO_STRIP, 4), core[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--lef-dir", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="wimble_ahc")
    args = parser.parse_args()

    masters = read_lef(sorted(args.lef_dir.glob("*.lef")))
    leaves = flatten(read_netlist(args.netlist, args.top), args.top, "", [])

    # AREAS
    cell_area = 0.0
    macro_area = 0.0
    found = {DATA: [], TAG: [], PARK: []}
    for master, instance in leaves:
        if master not in masters:
            sys.exit(f"floorplan: no LEF for {master} ({instance})")
        area = masters[master]["width"] * masters[master]["height"]
        if master in found:
            found[master].append(instance)
            macro_area += area
        else:
            cell_area += area
    for master, count in ((DATA, 4), (TAG, 4), (PARK, 2)):
        if len(found[master]) != count:
            sys.exit(f"floorplan: {len(found[master])} instances of {master}, the plan has {count}")
        found[master].sort(key=index_key)

    # CORE
    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area * ASPECT), 2 * SITE_GRID)
    height = snap(width / ASPECT, ROW_PAIR)
    utilization = (cell_area + macro_area) / (width * height)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die = (0.0, 0.0, core[2] + MARGIN, core[3] + MARGIN)

    data = masters[DATA]
    tag = masters[TAG]
    park = masters[PARK]
    row_width = 4 * data["width"] + 2 * DATA_CHANNEL
    east_strip = snap((width - row_width) * EAST_SHARE, SITE_GRID)
    west_column = snap(width - row_width - east_strip, SITE_GRID, mode="down")
    if west_column < 2 * park["width"] + PARK_CHANNEL:
        sys.exit(f"floorplan: west column of {west_column} um holds no miss-buffer pair")

    # MACROS, in core coordinates first
    x = {}
    x["D0"] = west_column
    x["D1"] = x["D0"] + data["width"] + DATA_CHANNEL
    x["D2"] = x["D1"] + data["width"]
    x["D3"] = x["D2"] + data["width"] + DATA_CHANNEL
    middle = width / 2
    x["T1"] = middle - CLOCK_GAP / 2 - tag["width"]
    x["T0"] = x["T1"] - TAG_CHANNEL - tag["width"]
    x["T2"] = middle + CLOCK_GAP / 2
    x["T3"] = x["T2"] + tag["width"] + TAG_CHANNEL
    # The miss-buffer pair sits at the east end of the west column; when that leaves less than a tap pitch to T0, it
    # abuts T0 instead, pinless edge to pinless edge, and the south-west corner grows.
    park_right = west_column if x["T0"] - west_column >= TAP_PITCH else x["T0"]
    x["P1"] = park_right - park["width"]
    x["P0"] = x["P1"] - PARK_CHANNEL - park["width"]
    abutting = {"D2": ("D1", 2, 0.0)}
    if park_right == x["T0"]:
        abutting["P1"] = ("T0", 0, -park["width"])

    placed = {}
    for role, master_name, index, orient, side, half in PLAN:
        master = masters[master_name]
        for pin in ("rd_out[0]", "rdata_out[0]"):
            if pin in master["pins"]:
                got = pin_side(master, orient, pin)
        if got != (side, half):
            sys.exit(f"floorplan: {role} {orient} puts its read data {got[0]} {got[1]}, the plan wants {side} {half}")
        # An abutting macro takes its neighbour's exact edge; the others go onto the site grid.
        if role in abutting:
            neighbour, edge, shift = abutting[role]
            left = placed[neighbour]["box"][edge] + shift
        else:
            left = snap(core[0] + x[role], SITE_GRID, mode="nearest")
        if master_name == DATA:
            bottom = track_y(core[3] - master["height"], master, orient, "down")
        else:
            bottom = track_y(core[1], master, orient, "up")
        placed[role] = {
            "master": master_name,
            "index": index,
            "instance": found[master_name][index],
            "orient": orient,
            "pins": side,
            "box": (round(left, 4), bottom, round(left + master["width"], 4), round(bottom + master["height"], 4)),
        }

    # Pins off the M4 tracks leave the detailed router without access points (DRT-0255).
    for one in placed.values():
        master = masters[one["master"]]
        flipped = one["orient"] in ("MX", "R180")
        for pin, (x0, y0, x1, y1) in master["pins"].items():
            if pin.startswith(("VDD", "VSS")):
                continue
            centre = (y0 + y1) / 2
            y = one["box"][1] + (master["height"] - centre if flipped else centre)
            steps = (y - TRACK_OFFSET) / TRACK_PITCH
            if abs(steps - round(steps)) > 1e-3:
                sys.exit(f"floorplan: {one['instance']}/{pin} at y {y:.4f} is off the M4 tracks")

    for one in placed.values():
        for other in placed.values():
            if one is other:
                continue
            a, b = one["box"], other["box"]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                sys.exit(f"floorplan: {one['instance']} overlaps {other['instance']}")
        box = one["box"]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            sys.exit(f"floorplan: {one['instance']} leaves the core")

    # KEEP-OUTS
    # The 2 um halo is the row cut of the tap cell step (MACRO_ROWS_HALO_X and _Y); it only acts on edges that face
    # rows, so flush and abutting edges lose nothing.
    # A gap between two macros that is narrower than a tap pitch and has no pins on either side gets a hard
    # blockage, because its short rows would hold only stray cells.
    blockages = []
    roles = sorted(placed, key=lambda role: placed[role]["box"][0])
    for left_role in roles:
        for right_role in roles:
            a, b = placed[left_role]["box"], placed[right_role]["box"]
            gap = b[0] - a[2]
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if not (0 < gap < TAP_PITCH and high > low):
                continue
            between = [r for r in roles if r not in (left_role, right_role)
                       and placed[r]["box"][0] < b[0] and placed[r]["box"][2] > a[2]
                       and placed[r]["box"][1] < high and placed[r]["box"][3] > low]
            if between:
                continue
            if placed[left_role]["pins"] == "east" or placed[right_role]["pins"] == "west":
                continue
            # Whole rows, so that no row is left half under the blockage with its end caps.
            low = snap(low, ROW_HEIGHT, core[1], "down")
            high = snap(high, ROW_HEIGHT, core[1], "up")
            blockages.append((a[2], low, b[0], high))

    # ECO STRIP
    # The late I/O change moves the fill pins to the north half of the west edge and puts their input buffers or
    # first-stage flops beside them, so that half is kept free of cells from the floorplan on.
    strip = strip_box(core, die)
    blockages.append(strip)

    # PIN ANCHORS, in die coordinates
    anchors = {
        "core": core,
        "west_column": (core[0], core[0] + west_column),
        "east_strip": (placed["D3"]["box"][2], core[2]),
        "clock_gap": (placed["T1"]["box"][2], placed["T2"]["box"][0]),
        "south_free": (core[0], placed["P0"]["box"][0] - HALO),
        "band": (placed["D0"]["box"][0], placed["T0"]["box"][3], placed["D3"]["box"][2], placed["D0"]["box"][1]),
        "west_strip": strip,
    }

    # OUTPUT
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "area.mk").write_text(
        f"# Generated by flow/floorplan.py from {args.netlist.name}.\n"
        f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    lines = [f"# Generated by flow/floorplan.py from {args.netlist.name}.", ""]
    for name, value in anchors.items():
        lines.append(f"set floorplan({name}) {{{' '.join(f'{v:.3f}' for v in value)}}}")
    lines.append("")
    lines.append("set floorplan_macros {")
    for role, one in placed.items():
        lines.append(f"    {{{role} {one['master']} {one['index']} {one['orient']} {one['box'][0]:.3f} {one['box'][1]:.3f}}}")
    lines.append("}")
    lines.append("")
    lines.append("set floorplan_blockages {")
    for box in blockages:
        lines.append(f"    {{{' '.join(f'{v:.3f}' for v in box)}}}")
    lines.append("}")
    (args.out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    band = anchors["band"]
    report = [
        f"standard cells   {cell_area:10.1f} um2 in {len(leaves) - 10} instances",
        f"macros           {macro_area:10.1f} um2 in 10 instances",
        f"core             {width:.3f} x {height:.3f} um, {width / height:.3f}:1, utilization {100 * utilization:.2f}%",
        f"west column      {west_column:.3f} um, east strip {core[2] - placed['D3']['box'][2]:.3f} um",
        f"band             {band[2] - band[0]:.3f} x {band[3] - band[1]:.3f} um",
        f"west strip       {strip[2] - strip[0]:.3f} x {strip[3] - strip[1]:.3f} um from y {strip[1]:.3f}",
    ]
    for role, one in placed.items():
        report.append(f"{role} {one['orient']:4} {one['box'][0]:9.3f} {one['box'][1]:9.3f}  {one['instance']}")
    for box in blockages:
        report.append(f"blockage {' '.join(f'{v:.3f}' for v in box)}")
    (args.out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
