#!/usr/bin/env python3
"""A picture of a layout's cells with the spare islands and the revision cells marked: macros, logic
cells, spare cells and revision cells as boxes in four colours over the core's rows. With a change table,
the spare cells that it uses and the wiring of the nets that it changes are drawn too."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files
import spare_checks

LAYERS = (
    ("rows", 1, "#202020", "#303030"),
    ("cells", 2, "#707070", "#909090"),
    ("macros", 3, "#3a7a3a", "#80c080"),
    ("spares", 4, "#ff2020", "#ff4040"),
    ("revision", 5, "#ffd000", "#ffe040"),
    ("used", 6, "#00e0ff", "#00e0ff"),
    ("wires", 7, "#ff00ff", "#ff00ff"),
)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def table_of(path):
    cells, nets = set(), set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, _, net, note = line.rstrip("\n").split("\t")
            if spare_checks.SPARE_NAME.match(name):
                cells.add(name)
            nets.add(net)
            old = re.search(r"from (\S+)$", note)
            if old and old.group(1) != "tie":
                nets.add(old.group(1))
    return cells, nets


def wire_segments(def_file, nets):
    """centre lines of the routed wiring of the named nets, from the DEF's NETS section"""
    with open(def_file) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for statement in section.split(" ;\n"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1] not in nets:
            continue
        for path in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
            points = []
            for x, y in POINT.findall(path):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            segments.extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--table", help="a change table whose spare cells and nets are drawn")
    parser.add_argument("--nets", help="a file of more nets to draw, one a line, such as the ECO's changed nets")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: a close view in place of the whole die")
    arguments = parser.parse_args()
    used, changed = table_of(arguments.table) if arguments.table else (set(), set())
    if arguments.nets:
        with open(arguments.nets) as handle:
            changed |= {line.strip() for line in handle if line.strip()}
    library = files.Library(files.platform_lefs())
    layout_data = files.read_def(arguments.def_file, library)
    scale = layout_data["units"]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("choshi_grc")
    index = {name: layout.layer(number, 0) for name, number, _, _ in LAYERS}
    die = layout_data["die"]
    for _, x0, y0, count_x, count_y, step_x, step_y in layout_data["rows"]:
        width = count_x * (step_x or 54.0)
        top.shapes(index["rows"]).insert(db.Box(int(x0), int(y0), int(x0 + width), int(y0 + 270 * count_y)))
    marked = {"spares": 0, "revision": 0, "used": 0}
    for name, component in layout_data["components"].items():
        if component["place"] is None:
            continue
        cell = library.cell(component["cell"])
        x, y = component["place"][0], component["place"][1]
        box = db.Box(int(x), int(y), int(x + cell["width"] * scale), int(y + cell["height"] * scale))
        if library.is_macro(component["cell"]):
            kind = "macros"
        elif name in used:
            kind = "used"
        elif spare_checks.SPARE_NAME.match(name):
            kind = "spares"
        elif spare_checks.REVISION_NAME.match(name):
            kind = "revision"
        elif library.is_physical(component["cell"]):
            continue
        else:
            kind = "cells"
        if kind in marked:
            marked[kind] += 1
            # small cells are drawn with a margin so that they show at the picture's scale
            box = box.enlarged(int(0.4 * scale), int(0.4 * scale))
        top.shapes(index[kind]).insert(box)
    if used and marked["used"] != len(used):
        sys.exit("draw_spares: %d of the table's %d spare cells are in %s" % (marked["used"], len(used), arguments.def_file))
    segments = wire_segments(arguments.def_file, changed) if changed else []
    if changed and not segments:
        sys.exit("draw_spares: the table's nets have no wiring in %s" % arguments.def_file)
    window = [float(value) for value in arguments.window.split(",")] if arguments.window else \
        [die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale]
    # wires a pixel and a half wide at any zoom
    half = max(1, int(1.5 * (window[2] - window[0]) / arguments.width * scale))
    for (x0, y0), (x1, y1) in segments:
        top.shapes(index["wires"]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for name, number, frame, fill in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*window))
    height = int(arguments.width * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(arguments.out, arguments.width, height)
    print("draw_spares: %s with %d spare cells (red) and %d revision cells (yellow)%s" % (
        arguments.out, marked["spares"], marked["revision"],
        ", %d used spare cells (cyan) and %d wire segments of %d changed nets (magenta)" % (
            marked["used"], len(segments), len(changed)) if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
