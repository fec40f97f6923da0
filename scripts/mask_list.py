#!/usr/bin/env python3
"""List the GDS layers, and so the masks, that differ between two releases of the layout."""
import argparse
import collections
import os
import re
import sys
import time


def layer_names(tech):
    with open(tech) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)

    # the layer properties name the front-end layers, which the reader's map leaves out
    properties = re.search(r"<layer-properties_file>\s*([^<\s]+)", text)
    if properties:
        with open(os.path.join(os.path.dirname(tech), properties.group(1))) as handle:
            text = handle.read()
        for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
            name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+([^<]+)</name>", block)
            source = re.search(r"<source>\s*(\d+)/(\d+)", block)
            if name and source:
                words = name.group(1).upper().split()
                label = words[0] if words[1:] == ["DRAWING"] else ".".join(words)
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
    return names


def load(db, path, top_name):
    if not os.path.isfile(path):
        raise ValueError("no GDS at %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError("can't read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        raise ValueError("%s has no cell %s" % (path, top_name))

    # how often each cell is placed under the top, to count flattened shapes without flattening
    copies = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if copies[index]:
            for instance in layout.cell(index).each_inst():
                copies[instance.cell_index] += copies[index] * instance.size()
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}
    return layout, top, copies, layers


def labels(db, layout, top, copies, index):
    found = collections.Counter()

    # walking every placement is slow, so layers without text are skipped
    if not any(True for cell in copies for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts)):
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, str(text.trans))] += 1
        shapes.next()
    return found


def compare(db, old, new, key, store):
    counts, regions, texts = [], [], []
    for layout, top, copies, layers in (old, new):
        index = layers.get(key)
        if index is None:
            counts.append(0)
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        counts.append(sum(number * layout.cell(cell).shapes(index).size() for cell, number in copies.items()))
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(labels(db, layout, top, copies, index))

    # deep mode keeps the XOR within the cells, and its result is flattened to count differing polygons
    differing = (regions[0] ^ regions[1]).flatten().merged().count()
    differing += sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    same = differing == 0 and (counts[0] > 0) == (counts[1] > 0)
    return counts, differing, same


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="TSV report, a row a layer")
    parser.add_argument("--tech", default=os.path.join(platform, "KLayout", "asap7.lyt"),
                        help="KLayout technology naming the layers, with its layer properties")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError as error:
        print("mask_list: FAIL, klayout.db can't be loaded (%s); run with $PYTHON_EXE" % error)
        return 1

    start = time.time()
    try:
        names = layer_names(arguments.tech)
    except OSError as error:
        print("mask_list: FAIL, no layer names (%s); set FLOW_HOME or give --tech" % error)
        return 1
    try:
        old = load(db, arguments.old, arguments.top)
        new = load(db, arguments.new, arguments.top)
    except ValueError as error:
        print("mask_list: FAIL, %s" % error)
        return 1
    if old[0].dbu != new[0].dbu:
        print("mask_list: FAIL, database units differ (%g and %g)" % (old[0].dbu, new[0].dbu))
        return 1
    keys = sorted(set(old[3]) | set(new[3]))
    if not keys:
        print("mask_list: FAIL, neither GDS has a layer")
        return 1

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows, masks = [], []
    for key in keys:
        name = names.get(key, "%d/%d" % key)
        counts, differing, same = compare(db, old, new, key, store)
        rows.append([name, "%d/%d" % key, counts[0], counts[1], differing, "same" if same else "differs"])
        mask = name.split(".")[0]
        if not same and mask not in masks:
            masks.append(mask)

    if not any(row[2] or row[3] for row in rows):
        print("mask_list: FAIL, no shapes under %s in either GDS" % arguments.top)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("layer\tgds\tshapes old\tshapes new\tdiffering\tstatus\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print("mask_list: %d layers of %s compared in %.0f s, report %s"
          % (len(keys), arguments.top, time.time() - start, arguments.out))
    print("masks changed: %s" % (" ".join(masks) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
