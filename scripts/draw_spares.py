#!/usr/bin/env python3
"""A picture of a layout's cells with the spare islands and the revision cells marked: macros, logic
cells, spare cells and revision cells as boxes in four colours over the core's rows."""
import argparse
import os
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
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1800)
    arguments = parser.parse_args()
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
    marked = {"spares": 0, "revision": 0}
    for name, component in layout_data["components"].items():
        if component["place"] is None:
            continue
        cell = library.cell(component["cell"])
        x, y = component["place"][0], component["place"][1]
        box = db.Box(int(x), int(y), int(x + cell["width"] * scale), int(y + cell["height"] * scale))
        if library.is_macro(component["cell"]):
            kind = "macros"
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
    view.zoom_box(db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print("draw_spares: %s with %d spare cells (red) and %d revision cells (yellow)" % (
        arguments.out, marked["spares"], marked["revision"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
