#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files


def layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            names.setdefault(int(source.group(1)), name.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="no GDS shape above M7")
    parser.add_argument("gds")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp) naming the GDS layers")
    arguments = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError as error:
        print("check_gds_layers: FAIL, klayout.db can't be loaded (%s); run with $PYTHON_EXE" % error)
        return 1
    layers = arguments.layers or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                              "KLayout", "asap7.lyp")
    if not os.path.isfile(layers):
        print("check_gds_layers: FAIL, no layer properties at %s" % layers)
        return 1
    if not os.path.isfile(arguments.gds):
        print("check_gds_layers: FAIL, no GDS at %s" % arguments.gds)
        return 1
    names = layer_names(layers)
    if not names:
        print("check_gds_layers: FAIL, %s names no layer" % layers)
        return 1
    try:
        layout = db.Layout()
        layout.read(arguments.gds)
    except Exception as error:
        print("check_gds_layers: FAIL, can't read %s: %s" % (arguments.gds, error))
        return 1

    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        key = (names.get(info.layer, "unmapped %d" % info.layer), info.layer, info.datatype)
        shapes[key] = shapes.get(key, 0) + count
    above = {key: count for key, count in shapes.items() if key[0] in files.FORBIDDEN_LAYERS and count}
    unmapped = {key: count for key, count in shapes.items() if key[0].startswith("unmapped") and count}
    highest = max((int(key[0][1:]) for key, count in shapes.items()
                   if re.match(r"^M\d$", key[0]) and count), default=0)
    figures = "%d layers with shapes, highest metal M%d" % (sum(1 for count in shapes.values() if count), highest)
    faults = ["%s (%d/%d) %d shapes" % (key[0], key[1], key[2], count) for key, count in sorted(above.items())]
    faults += ["%s/%d %d shapes" % (key[0], key[2], count) for key, count in sorted(unmapped.items())]
    if faults:
        print("check_gds_layers: FAIL %s: %s; %s" % (arguments.gds, figures, "; ".join(faults)))
        return 1
    print("check_gds_layers: PASS %s: %s, nothing on %s" % (arguments.gds, figures, " ".join(files.FORBIDDEN_LAYERS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
