#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

LIMIT_PCT = 28.0
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def netlist_cells(path, library):
    """leaf cell of every instance in a netlist, hierarchy flattened"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = re.findall(r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                               match.group(2), flags=re.S)
        modules[match.group(1).lstrip("\\")] = [cell.lstrip("\\") for cell, _ in instances
                                                 if cell not in ("module", "assign", "input", "output",
                                                                 "wire", "inout", "reg")]
    if not modules:
        raise files.InputError("%s holds no module" % path)
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise files.InputError("%s has %d top modules (%s)" % (path, len(tops), " ".join(tops[:4])))
    counts = collections.Counter()

    def walk(module, factor):
        for cell in modules[module]:
            if cell in modules:
                walk(cell, factor)
            elif cell in library.cells:
                counts[cell] += factor
            else:
                raise files.InputError("instance of %s, which is neither a module of %s nor a cell" % (cell, path))

    walk(tops[0], 1)
    return counts


def def_cells(path, library):
    layout = files.read_def(path, library)
    return collections.Counter(component["cell"] for component in layout["components"].values())


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    try:
        library = files.Library(files.platform_lefs() + arguments.lef)
        if not os.path.isfile(arguments.design):
            raise files.InputError("no file at %s" % arguments.design)
        if arguments.design.endswith(".def"):
            counts = def_cells(arguments.design, library)
        else:
            counts = netlist_cells(arguments.design, library)
    except (files.InputError, OSError, ValueError, IndexError) as error:
        print("check_vt_share: FAIL, can't count %s: %s" % (arguments.design, error))
        return 1

    # fill, tap and decap cells carry no logic and follow the layout's area,
    # not the netlist: counted in, the final DEF's fillers would dilute the share
    by_threshold = collections.Counter()
    left_out = 0
    for cell, count in counts.items():
        if library.is_macro(cell) or library.is_physical(cell):
            left_out += count
            continue
        match = THRESHOLD.search(cell)
        by_threshold[match.group(1) if match else "other"] += count
    total = sum(by_threshold.values())
    if total == 0:
        print("check_vt_share: FAIL, no standard-cell instance in %s" % arguments.design)
        return 1
    share = 100.0 * by_threshold["SL"] / total
    figures = "SLVT %d of %d instances, %.2f%% (at most %.0f%%); LVT %d, RVT %d, other %d; %d macro, fill, tap and decap left out" % (
        by_threshold["SL"], total, share, LIMIT_PCT, by_threshold["L"], by_threshold["R"],
        by_threshold["other"] + by_threshold["SRAM"], left_out)
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("check_vt_share: %s %s: %s" % (verdict, arguments.design, figures))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
