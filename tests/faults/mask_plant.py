#!/usr/bin/env python3
"""Copy a GDS with one small rectangle added on M7, clear of the routing, for the mask list to catch."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="70/0", help="layer/datatype of M7's drawing")
    parser.add_argument("--side", type=float, default=0.2, help="side of the rectangle (um)")
    parser.add_argument("--space", type=float, default=0.2, help="clearance from shapes on the layer (um)")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print("mask_plant: FAIL, %s has no cell %s" % (arguments.gds, arguments.top))
        return 1
    layer, datatype = (int(number) for number in arguments.layer.split("/"))
    index = layout.layer(layer, datatype)
    side = int(round(arguments.side / layout.dbu))
    space = int(round(arguments.space / layout.dbu))

    # free room nearest the die's centre, shrunk so that a rectangle centred on its corner fits
    die = db.Region(top.begin_shapes_rec(layout.layer(235, 0)))
    if die.is_empty():
        die = db.Region(top.bbox())
    routing = db.Region(top.begin_shapes_rec(index))
    room = (die.sized(-space) - routing.sized(space)).sized(-(side // 2 + 1))
    if room.is_empty():
        print("mask_plant: FAIL, no free spot on %s in %s" % (arguments.layer, arguments.gds))
        return 1
    centre = die.bbox().center()
    corner = min((point for polygon in room.each() for point in polygon.each_point_hull()),
                 key=lambda point: point.distance(centre))
    rectangle = db.Box(corner.x - side // 2, corner.y - side // 2, corner.x + side // 2, corner.y + side // 2)
    if not (routing & db.Region(rectangle.enlarged(space - 1))).is_empty():
        print("mask_plant: FAIL, the spot %s is not clear" % rectangle.to_dtype(layout.dbu))
        return 1

    top.shapes(index).insert(rectangle)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out)
    print("mask_plant: %s with a %s rectangle at %s (um)" % (arguments.out, arguments.layer, rectangle.to_dtype(layout.dbu)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
