#!/usr/bin/env python3
"""Probe (not part of make or sign-off): how much of A1's patch wiring lies inside sign-off's DRC windows.

Sign-off's drc check runs the deck on a draw of windows (drc/window*.gds in its output folder). Each window's extent is
taken as the common extent of its V1, V2, V3, V4 and V5 shapes (GDS layers 21, 25, 35, 45 and 55), read with the
klayout module. The patch's wire segments are read from A1's final database, and a segment counts as covered for the
length of its centre line inside a window. Vias are not counted.

Usage: scripts/probe_drc_windows.py SIGNOFF_DRC_DIR A1_ODB REWIRED_NETS WORK_DIR
Runs the first step under $PYTHON_EXE (klayout module) and the second under openroad -python. Exit 2 if it cannot run.
"""
import glob
import json
import os
import re
import subprocess
import sys

VIA_LAYERS = (21, 25, 35, 45, 55)


def boxes(drc_dir, out, _unused=None):
    import klayout.db as kdb
    files = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")), key=lambda p: int(re.findall(r"window(\d+)", p)[-1]))
    if not files:
        sys.exit(f"probe: no window*.gds in {drc_dir}")
    result = []
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                extent = top.dbbox_per_layer(index)
                if not extent.empty():
                    box = extent if box is None else box & extent
        if box is None or box.empty():
            sys.exit(f"probe: {path} has no via shapes to give its extent")
        result.append([box.left, box.bottom, box.right, box.top])
    json.dump(result, open(out, "w"))


def coverage(odb_path, nets_path, boxes_path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    windows = json.load(open(boxes_path))
    names = [line.strip() for line in open(nets_path) if line.strip()]
    total = covered = 0.0
    touched = set()
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"probe: net {name} not in {odb_path}")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    continue
                x0, y0, x1, y1 = (v / unit for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                horizontal = x1 - x0 >= y1 - y0
                total += (x1 - x0) if horizontal else (y1 - y0)
                best = 0.0
                for wx0, wy0, wx1, wy1 in windows:
                    if horizontal and wy0 <= (y0 + y1) / 2 <= wy1:
                        best = max(best, min(x1, wx1) - max(x0, wx0))
                    elif not horizontal and wx0 <= (x0 + x1) / 2 <= wx1:
                        best = max(best, min(y1, wy1) - max(y0, wy0))
                if best > 0:
                    covered += best
                    touched.add(name)
    print(f"probe: {len(windows)} windows; patch wire {total:.1f} um on {len(names)} nets, {covered:.1f} um inside "
          f"windows, on {len(touched)} nets: {' '.join(sorted(touched))}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] in ("--boxes", "--coverage"):
        (boxes if sys.argv[1] == "--boxes" else coverage)(*sys.argv[2:])
        return
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    drc_dir, odb_path, nets_path, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    boxes_path = os.path.join(work, "windows.json")
    python = os.environ.get("PYTHON_EXE")
    if not python:
        print("probe: PYTHON_EXE is not set")
        sys.exit(2)
    for command in ([python, __file__, "--boxes", drc_dir, boxes_path, "-"],
                    ["openroad", "-python", "-exit", "-no_init", "-no_splash", __file__, "--coverage", odb_path,
                     nets_path, boxes_path]):
        if subprocess.run(command).returncode != 0:
            print("probe: step failed: " + " ".join(command[:3]))
            sys.exit(2)


if __name__ == "__main__":
    main()
