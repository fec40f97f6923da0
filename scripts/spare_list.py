#!/usr/bin/env python3
"""The spare and revision cells of a final layout, for the hand-off: one line a cell with its instance,
cell, lower-left corner in um, orientation and the net on each pin (tie nets for a spare's inputs)."""
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files
import spare_checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--state", action="store_true",
                        help="add whether each spare is free (inputs on its island's ties, output open) or used")
    arguments = parser.parse_args()
    try:
        library = files.Library(files.platform_lefs())
        layout = files.read_def(arguments.def_file, library)
    except (files.InputError, OSError, ValueError) as error:
        print("spare_list: FAIL, can't read %s: %s" % (arguments.def_file, error))
        return 1
    scale = layout["units"]
    design = layout["design"]
    rows = []
    for name, component in sorted(layout["components"].items()):
        spare = spare_checks.SPARE_NAME.match(name)
        revision = spare_checks.REVISION_NAME.match(name)
        if not (spare or revision):
            continue
        if component["place"] is None:
            print("spare_list: FAIL, %s is not placed" % name)
            return 1
        x, y, orientation = component["place"]
        pins = design.connections.get(name, {})
        fields = [name, component["cell"], spare.group(1) if spare else "revision",
                  "%.3f" % (x / scale), "%.3f" % (y / scale), orientation,
                  " ".join("%s=%s" % (pin, net) for pin, net in sorted(pins.items())) or "-"]
        if arguments.state:
            fields.append(state_of(name, component["cell"], pins, spare, library))
        rows.append("\t".join(fields))
    islands = len({row.split("\t")[2] for row in rows} - {"revision"})
    if not islands:
        print("spare_list: FAIL, %s holds no spare cell" % arguments.def_file)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("# spare and revision cells of %s, written by scripts/spare_list.py\n" % os.path.basename(arguments.def_file))
        handle.write("# instance\tcell\tisland\tx_um\ty_um\torientation\tpins%s\n" % ("\tstate" if arguments.state else ""))
        handle.write("\n".join(rows) + "\n")
    print("spare_list: %d cells in %d islands and %d revision cells, in %s" % (
        sum(1 for row in rows if not row.split("\t")[2] == "revision"), islands,
        sum(1 for row in rows if row.split("\t")[2] == "revision"), arguments.out))
    if arguments.state:
        count = {}
        for row in rows:
            fields = row.split("\t")
            if fields[2] != "revision" and fields[-1] in ("used", "free"):
                count.setdefault(fields[2], {"used": 0, "free": 0})[fields[-1]] += 1
        for island, states in sorted(count.items()):
            if states["used"]:
                print("  %s: %d used, %d free" % (island, states["used"], states["free"]))
        print("spare_list: %d spare cells used, %d free" % (
            sum(states["used"] for states in count.values()), sum(states["free"] for states in count.values())))
    return 0


def state_of(name, cell, pins, spare, library):
    if not spare:
        return "revision"
    if cell.startswith("TIE"):
        return "tie"
    island = spare.group(1)
    for pin, net in pins.items():
        if library.is_output(cell, pin) or not net.startswith(island + "_tied_"):
            return "used"
    return "free"


if __name__ == "__main__":
    sys.exit(main())
