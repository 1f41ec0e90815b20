#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

STYLES = {
    "core": (0x000000, 0xFFFFFF),
    "cells": (0x4A7FB0, 0x4A7FB0),
    "clock": (0xD04040, 0xD04040),
    "macros": (0x555555, 0xD9D9D9),
    "blockages": (0xC03030, 0xF0B0B0),
    "pins": (0xE08000, 0xE08000),
    "nets": (0xE000C0, 0xE000C0),
}


def dump(odb_path, json_path, nets_path=None):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()

    def box(shape):
        return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]

    shapes = {name: [] for name in STYLES}
    shapes["core"].append(box(block.getCoreArea()))
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            shapes["macros"].append(box(instance.getBBox()))
        elif instance.isPlaced() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            clock = master.getName().startswith(("BUFx12", "BUFx16", "BUFx24", "ICG"))
            shapes["clock" if clock else "cells"].append(box(instance.getBBox()))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            shapes["blockages"].append(box(blockage.getBBox()))
    for terminal in block.getBTerms():
        if terminal.getSigType() not in ("POWER", "GROUND"):
            shapes["pins"].append(box(terminal.getBBox()))
    # Nets named in a file, such as a metal fix's rewired nets, are drawn wire by wire over the rest.
    if nets_path:
        with open(nets_path) as handle:
            names = handle.read().split()
        for name in names:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"layout picture: no net {name}")
            if net.getWire() is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    shapes["nets"].append([shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()])
    with open(json_path, "w") as handle:
        json.dump(shapes, handle)


# GDS layer and colour of each routing layer drawn over a routed design
ROUTING = [("M2", 20, 0x9BB7D4), ("M3", 30, 0x7FB069), ("M4", 40, 0xE6AA68), ("M5", 50, 0xCA3C25), ("M6", 60, 0x6A4C93),
           ("M7", 70, 0x1D3461)]


def draw(json_path, png_path, width, height, gds_path=None):
    import klayout.db as db
    import klayout.lay as lay

    with open(json_path) as handle:
        shapes = json.load(handle)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    view = lay.LayoutView()
    indices = {}
    for number, name in enumerate(STYLES, start=1):
        indices[name] = layout.layer(number, 0, name)

    # Pins are drawn as fixed squares, since a real pin is too thin to see at this scale, and the named nets' wires
    # at least 0.6 um wide.
    for name, boxes in shapes.items():
        for x0, y0, x1, y1 in boxes:
            if name == "nets":
                x0, x1 = (x0, x1) if x1 - x0 >= 600 else ((x0 + x1) // 2 - 300, (x0 + x1) // 2 + 300)
                y0, y1 = (y0, y1) if y1 - y0 >= 600 else ((y0 + y1) // 2 - 300, (y0 + y1) // 2 + 300)
            if name == "pins":
                x, y = (x0 + x1) // 2, (y0 + y1) // 2
                x0, y0, x1, y1 = x - 600, y - 600, x + 600, y + 600
            top.shapes(indices[name]).insert(db.Box(x0, y0, x1, y1))

    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # A routed design shows its wires, which cover the cells, so the cells are left out.
    if gds_path:
        routed = view.load_layout(gds_path, True)
        view.clear_layers()
        for name, number, colour in ROUTING:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@{routed + 1}"
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
    for name, (frame, fill) in STYLES.items():
        if gds_path and name in ("cells", "clock"):
            continue
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = indices[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if gds_path and name == "core" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--height", type=int, default=512)
    parser.add_argument("--gds", help="GDS of a routed design, whose wires are drawn")
    parser.add_argument("--nets", help="file of net names whose wires are drawn over the layout")
    parser.add_argument("--json", help="internal: the shape dump")
    parser.add_argument("--step", choices=["dump", "draw"], help="internal")
    args = parser.parse_args()

    if args.step == "dump":
        dump(args.odb, args.json, args.nets)
        return
    if args.step == "draw":
        draw(args.json, args.png, args.width, args.height, args.gds)
        return

    # OpenROAD's Python reads the database and KLayout's draws it, so each step runs in its own interpreter.
    script = os.path.abspath(__file__)
    with tempfile.TemporaryDirectory() as folder:
        shapes = os.path.join(folder, "shapes.json")
        dump_step = ["openroad", "-python", "-exit", "-no_splash", script, args.odb, args.png, "--json", shapes, "--step", "dump"]
        if args.nets:
            dump_step += ["--nets", os.path.abspath(args.nets)]
        subprocess.run(dump_step, check=True, stdout=subprocess.DEVNULL)
        python = os.environ.get("PYTHON_EXE", "python3")
        draw_step = [python, script, args.odb, args.png, "--json", shapes, "--step", "draw",
                     "--width", str(args.width), "--height", str(args.height)]
        if args.gds:
            draw_step += ["--gds", os.path.abspath(args.gds)]
        subprocess.run(draw_step, check=True)


if __name__ == "__main__":
    sys.exit(main())
