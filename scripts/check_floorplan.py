#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files
import spare_checks

# The outline is fixed at RTL freeze so that the netlist after the scan swap
# and the macros fill 46% of the core. Judged on the DEF of that step, only the
# rounding of the core to whole rows and sites is left, well under a point.
# Placement repair, port and hold buffers come later and are only reported.
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.0

# The outline is judged on the die. Whether the flow sets 1.5 on the die or
# on the core, the core margin moves the other ratio by about 1.3%, so the
# tolerance is 2%.
ASPECT = 1.5
ASPECT_TOLERANCE = 0.03

MACRO_CELL = "fakeregfile_128x64"
LIST_MACROS = 4
MACRO_ORIENTATIONS = ("N", "FN")
CHAINS = 16
HCLK_CHAIN = 15

# shift time follows the longest chain; an even split differs by one flop,
# and stitching by location may move a few between neighbours
CHAIN_SPREAD_PCT = 2.0
CHAIN_SPREAD_MIN = 2

# rows shorter than this beside a macro get no well taps
STRIP_MIN_UM = 14.0

PIN_EDGE_TOLERANCE_UM = 1.0
SITE_WIDTH_UM = 0.054
PIN_SIDES = (
    ("south", re.compile(r"^(lr_|el_)")),
    ("north", re.compile(r"^dr_")),
    ("west", re.compile(r"^(lf_|vd_|ahb_|scan_|clk$|rst_n$|hclk$|hresetn$|test_mode$)")),
)


class Report:
    def __init__(self):
        self.items = []

    def add(self, name, passed, figures):
        self.items.append((name, passed))
        print("%-14s %s  %s" % (name, "PASS" if passed else "FAIL", figures))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def uncovered_area(region, rectangles):
    clipped = []
    for rect in rectangles:
        piece = (max(rect[0], region[0]), max(rect[1], region[1]),
                 min(rect[2], region[2]), min(rect[3], region[3]))
        if piece[2] > piece[0] and piece[3] > piece[1]:
            clipped.append(piece)
    xs = sorted({region[0], region[2]} | {value for piece in clipped for value in (piece[0], piece[2])})
    ys = sorted({region[1], region[3]} | {value for piece in clipped for value in (piece[1], piece[3])})
    missing = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(piece[0] <= middle[0] <= piece[2] and piece[1] <= middle[1] <= piece[3]
                       for piece in clipped):
                missing += (right - left) * (top - bottom)
    return missing


def footprint(component, library, scale):
    cell = library.cell(component["cell"])
    x, y, orientation = component["place"]
    width, height = cell["width"], cell["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def check_utilization(layout, library, scale, report, item="utilization", judged=True):
    rows = layout["rows"]
    if not rows:
        report.add(item, False, "DEF has no ROWS, so the core area is unknown")
        return None
    site = library.cells.get(rows[0][0])
    site_width, site_height = SITE_WIDTH_UM, 0.270
    if site:
        site_width, site_height = site["width"] or site_width, site["height"] or site_height
    left = min(row[1] for row in rows) / scale
    bottom = min(row[2] for row in rows) / scale
    right = max((row[1] + (row[3] - 1) * row[5]) / scale + site_width for row in rows)
    top = max((row[2] + (row[4] - 1) * row[6]) / scale + site_height for row in rows)
    box = (left, bottom, right, top)
    core = (right - left) * (top - bottom)
    logic = physical = macros = 0.0
    for component in layout["components"].values():
        cell = library.cell(component["cell"])
        area = cell["width"] * cell["height"]
        if library.is_macro(component["cell"]):
            macros += area
        elif library.is_physical(component["cell"]):
            physical += area
        else:
            logic += area
    share = 100.0 * (logic + macros) / core
    with_physical = 100.0 * (logic + macros + physical) / core
    figures = "cells %.1f + macros %.1f over core %.1f um2; with taps, fill and decap %.2f%%" % (
        logic, macros, core, with_physical)
    if not judged:
        print("%-14s %.2f%% %s (reported, not judged)" % (item, share, figures))
        return box
    passed = abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    report.add(item, passed, "%.2f%% (target %.0f +- %.0f) %s" % (
        share, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT, figures))
    return box


def check_aspect(layout, core, scale, report):
    die = [value / scale for value in layout["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    core_ratio = (core[2] - core[0]) / (core[3] - core[1]) if core else 0.0
    passed = abs(ratio - ASPECT) <= ASPECT_TOLERANCE and width > height
    report.add("aspect", passed, "die %.3f x %.3f um, ratio %.3f (target %.1f +- %.2f, long sides north and south); "
               "core ratio %.3f" % (width, height, ratio, ASPECT, ASPECT_TOLERANCE, core_ratio))


def check_macros(macros, report):
    MACRO_COUNT = BANKS + LIST_MACROS
    cells = [macro["cell"] for macro in macros]
    count = cells.count(MACRO_CELL)
    others = sorted(set(cell for cell in cells if cell != MACRO_CELL))
    unplaced = [macro["name"] for macro in macros if macro["place"] is None]
    passed = count == MACRO_COUNT and not others and not unplaced
    report.add("macros", passed, "%d of %d %s%s%s" % (
        count, MACRO_COUNT, MACRO_CELL,
        ", other macros %s" % " ".join(others) if others else "",
        ", unplaced %s" % " ".join(unplaced[:5]) if unplaced else ""))

    wrong = [(macro["name"], macro["place"][2]) for macro in macros
             if macro["place"] and macro["place"][2] not in MACRO_ORIENTATIONS]
    report.add("orientation", not wrong and not unplaced, "%d of %d in N (R0) or FN (MY)%s" % (
        len(macros) - len(wrong) - len(unplaced), len(macros),
        "; " + ", ".join("%s %s" % item for item in wrong[:5]) if wrong else ""))


def check_channels(layout, library, macros, scale, report):
    placed = [macro for macro in macros if macro["place"]]
    for macro in placed:
        macro["box"] = footprint(macro, library, scale)
    pairs = []
    for left in placed:
        if left["place"][2] != "FN":
            continue
        height = left["box"][3] - left["box"][1]
        beside = [other for other in placed if other is not left
                  and other["box"][0] >= left["box"][2] - 1e-6
                  and min(other["box"][3], left["box"][3]) - max(other["box"][1], left["box"][1]) > height / 2]
        if not beside:
            continue
        right = min(beside, key=lambda other: other["box"][0])
        if right["place"][2] == "N":
            pairs.append((left, right))
    paired = {macro["name"] for pair in pairs for macro in pair}
    lonely = [macro["name"] for macro in placed if macro["name"] not in paired]
    report.add("pairs", not lonely and len(pairs) == (BANKS + LIST_MACROS) // 2,
               "%d mirrored pairs facing a channel, %d macros in none%s" % (
                   len(pairs), len(lonely), " (%s)" % " ".join(lonely[:4]) if lonely else ""))

    hard = [rect for blockage in layout["blockages"]
            if blockage["kind"] == "PLACEMENT" and not blockage["soft"]
            for rect in blockage["rects"]]
    hard = [tuple(value / scale for value in rect) for rect in hard]
    cells = []
    for name, component in layout["components"].items():
        if component["place"] and not library.is_macro(component["cell"]):
            cells.append((name, footprint(component, library, scale)))
    faults = []
    widths = []
    for left, right in pairs:
        channel = (left["box"][2], max(left["box"][1], right["box"][1]),
                   right["box"][0], min(left["box"][3], right["box"][3]))
        width = channel[2] - channel[0]
        widths.append(width)
        if width <= 1e-6:
            faults.append("%s and %s abut with no channel" % (left["name"], right["name"]))
            continue
        # a strip narrower than a site along a macro edge can hold no cell
        inner = (channel[0] + SITE_WIDTH_UM * 0.99, channel[1], channel[2] - SITE_WIDTH_UM * 0.99, channel[3])
        missing = uncovered_area(inner, hard)
        if missing > 1e-6:
            faults.append("channel at x %.2f: %.2f um2 not under a hard placement blockage"
                          % (channel[0], missing))
        inside = [name for name, box in cells if overlap(box, channel) > 1e-6]
        if inside:
            faults.append("channel at x %.2f holds %d cells (%s)" % (channel[0], len(inside), inside[0]))
    # between pairs of one row the macros abut within a site or so, or leave a strip of cells wide enough
    # for well taps
    strips = []
    for left, right in pairs:
        following = [pair for pair in pairs if pair[0]["box"][0] >= right["box"][2] - 1e-6
                     and abs(pair[0]["box"][1] - right["box"][1]) < 1e-6]
        if not following:
            continue
        gap = min(pair[0]["box"][0] for pair in following) - right["box"][2]
        if gap > 1.0:
            strips.append(gap)
            if gap < STRIP_MIN_UM:
                faults.append("strip of %.2f um after %s, under %.0f um" % (gap, right["name"], STRIP_MIN_UM))
    figures = "%d channels, width %s um, %s" % (
        len(pairs), "%.2f to %.2f" % (min(widths), max(widths)) if widths else "none",
        "strips between pairs %s um" % " ".join("%.2f" % gap for gap in strips) if strips else "no strip between pairs")
    report.add("keepouts", bool(pairs) and not faults,
               figures + ("; " + "; ".join(faults[:4]) if faults else "; blocked and empty"))


def check_pins(layout, scale, report):
    die = [value / scale for value in layout["die"]]
    counts = {}
    faults = []
    groups = {side: 0 for side, _ in PIN_SIDES}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        wanted = [side for side, pattern in PIN_SIDES if pattern.match(base)]
        if not wanted:
            faults.append("%s belongs to no edge" % name)
            continue
        groups[wanted[0]] += 1
        if pin["place"] is None:
            faults.append("%s unplaced" % name)
            continue
        x, y = pin["place"][0] / scale, pin["place"][1] / scale
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        counts[side] = counts.get(side, 0) + 1
        if distances[side] > PIN_EDGE_TOLERANCE_UM:
            faults.append("%s is %.2f um inside the die" % (name, distances[side]))
        elif side != wanted[0]:
            faults.append("%s on the %s edge, not %s" % (name, side, wanted[0]))
    empty = [side for side, count in groups.items() if count == 0]
    if empty:
        faults.append("no pins for the %s edge" % " ".join(empty))
    report.add("pins", not faults, "north %d, south %d, west %d, east %d%s" % (
        counts.get("north", 0), counts.get("south", 0), counts.get("west", 0), counts.get("east", 0),
        "; " + "; ".join(faults[:4]) + (" and %d more" % (len(faults) - 4) if len(faults) > 4 else "")
        if faults else ""))


def check_layers(layout, report):
    forbidden = {}
    for layer, where, name in layout["layer_uses"]:
        if layer in files.FORBIDDEN_LAYERS:
            forbidden.setdefault((layer, where), name)
    pin_faults = []
    for name, pin in layout["pins"].items():
        for layer in pin["layers"]:
            if layer not in files.ROUTING_LAYERS:
                pin_faults.append("pin %s on %s" % (name, layer))
    faults = ["%s in %s (%s)" % (layer, where, name) for (layer, where), name in sorted(forbidden.items())]
    faults += pin_faults
    report.add("layers", not faults, "pins on %s only, nothing on %s%s" % (
        "-".join((files.ROUTING_LAYERS[0], files.ROUTING_LAYERS[-1])), " ".join(files.FORBIDDEN_LAYERS),
        "; " + "; ".join(faults[:4]) if faults else ""))


def check_port_nets(layout, report):
    design = layout["design"]
    stray = sorted(port for port in design.port_directions
                   if port in design.net_members and design.port_nets.get(port) != port)
    report.add("nets", not stray, "%d ports, %d nets named after a port they are not on%s" % (
        len(design.port_directions), len(stray),
        " (%s); a netlist written from this layout joins each to its port" % " ".join(stray[:4]) if stray else ""))


def check_chains(layout, library, report):
    design = layout["design"]
    chains = {}
    faults = []
    for chain in range(CHAINS):
        result, error = files.trace_chain(design, library, chain)
        if error:
            faults.append("chain %d: %s" % (chain, error))
        else:
            chains[chain] = result
    # spare flip-flops have their clock tied low and stay off the chains, so that a metal change can take one
    flops = [name for name, cell in design.instances.items()
             if files.FLOP_CELL.match(cell) and not spare_checks.SPARE_NAME.match(name)]
    spares = sum(1 for name, cell in design.instances.items()
                 if files.FLOP_CELL.match(cell) and spare_checks.SPARE_NAME.match(name))
    owner = {}
    for chain, result in chains.items():
        for flop in result["flops"]:
            if flop in owner:
                faults.append("%s on chains %d and %d" % (flop, owner[flop], chain))
            owner[flop] = chain
    loose = [flop for flop in flops if flop not in owner]
    if loose:
        faults.append("%d flops on no chain (%s)" % (len(loose), loose[0]))
    domains = {flop: files.clock_root(design, library, flop) for flop in flops}
    unknown = [flop for flop, root in domains.items() if root not in ("clk", "hclk")]
    if unknown:
        faults.append("%d flops with no clock from clk or hclk (%s)" % (len(unknown), unknown[0]))
    hclk = {flop for flop, root in domains.items() if root == "hclk"}
    if HCLK_CHAIN in chains:
        last = set(chains[HCLK_CHAIN]["flops"])
        if last != hclk:
            faults.append("chain %d holds %d flops, %d of them not on hclk; %d hclk flops elsewhere" % (
                HCLK_CHAIN, len(last), len(last - hclk), len(hclk - last)))
    lengths = [len(chains[chain]["flops"]) for chain in range(HCLK_CHAIN) if chain in chains]
    spread = ""
    if lengths:
        mean = sum(lengths) / len(lengths)
        allowed = max(CHAIN_SPREAD_MIN, math.ceil(mean * CHAIN_SPREAD_PCT / 100))
        spread = "chains 0-%d %d to %d flops (allowed spread %d)" % (HCLK_CHAIN - 1, min(lengths), max(lengths), allowed)
        if max(lengths) - min(lengths) > allowed:
            faults.append("chain lengths %d to %d differ by more than %d" % (min(lengths), max(lengths), allowed))
    figures = "%d of %d chains traced, %d flops (%d on hclk), %s%s%s" % (
        len(chains), CHAINS, len(flops), len(hclk), spread,
        ", chain %d %d flops" % (HCLK_CHAIN, len(chains[HCLK_CHAIN]["flops"])) if HCLK_CHAIN in chains else "",
        "; %d spare flip-flops left out by name" % spares if spares else "")
    report.add("scan", not faults, figures + ("; " + "; ".join(faults[:4]) if faults else ""))


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def check_settings(path, report):
    if not os.path.isfile(path):
        report.add("settings", False, "no settings file at %s" % path)
        return
    values = read_settings(path)
    faults = []
    seen = []
    if "utilization" in values:
        seen.append("utilization %s" % values["utilization"])
        if abs(float(values["utilization"]) * 100 - UTILIZATION_PCT) > 1e-6:
            faults.append("utilization %s, not %.2f" % (values["utilization"], UTILIZATION_PCT / 100))
    if "aspect_ratio" in values:
        seen.append("aspect_ratio %s" % values["aspect_ratio"])
        if abs(float(values["aspect_ratio"]) - ASPECT) > 1e-6:
            faults.append("aspect_ratio %s, not %.1f" % (values["aspect_ratio"], ASPECT))
    for key in ("signal_layers", "clock_layers", "edge_layers", "west_layer"):
        if key in values:
            seen.append("%s %s" % (key, values[key]))
            for layer in re.split(r"[\s-]+", values[key]):
                number = layer_number(layer)
                if number is None or number > len(files.ROUTING_LAYERS):
                    faults.append("%s reaches %s" % (key, layer))
    if "scan_chains" in values:
        seen.append("scan_chains %s" % values["scan_chains"])
        if values["scan_chains"] != str(CHAINS):
            faults.append("scan_chains %s, not %d" % (values["scan_chains"], CHAINS))
    for key, clock in (("core_clock", "clk"), ("fabric_clock", "hclk")):
        if key in values and values[key] != clock:
            faults.append("%s %s, not %s" % (key, values[key], clock))
    if not seen:
        faults.append("%s sets none of utilization, aspect_ratio, the layers or scan_chains" % path)
    report.add("settings", not faults, ", ".join(seen) + ("; " + "; ".join(faults) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the flow's settings file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (macros)")
    parser.add_argument("--outline-def", help="DEF right after the scan swap, on which utilization is judged")
    parser.add_argument("--banks", type=int, default=16, help="banks of the design, one staging macro each")
    parser.add_argument("--before-stitch", action="store_true",
                        help="the DEF is from before scan stitching, so chains are not judged")
    parser.add_argument("--spares", action="store_true", help="judge the spare-cell islands")
    parser.add_argument("--spares-reference",
                        help="DEF of the stage that placed the spare and revision cells, which later stages keep")
    parser.add_argument("--revision", type=lambda text: int(text, 0),
                        help="the value that the revision cells must give, such as 0x01")
    parser.add_argument("--eco-table",
                        help="table of a metal-only ECO (instance, pin, net); the spare pins that it connects are in use")
    arguments = parser.parse_args()
    if arguments.eco_table and not arguments.spares:
        parser.error("--eco-table needs --spares")

    global BANKS
    BANKS = arguments.banks
    report = Report()
    try:
        library = files.Library(files.platform_lefs() + arguments.lef)
        layout = files.read_def(arguments.def_file, library)
        scale = layout["units"]
        macros = [dict(component, name=name) for name, component in layout["components"].items()
                  if library.is_macro(component["cell"])]
        if arguments.outline_def:
            outline = files.read_def(arguments.outline_def, library)
            check_utilization(outline, library, outline["units"], report)
            core = check_utilization(layout, library, scale, report, "placed", judged=False)
        else:
            core = check_utilization(layout, library, scale, report)
        check_aspect(layout, core, scale, report)
        check_macros(macros, report)
        check_channels(layout, library, macros, scale, report)
        check_pins(layout, scale, report)
        check_layers(layout, report)
        check_port_nets(layout, report)
        if arguments.before_stitch:
            print("%-14s not judged: the DEF is from before scan stitching" % "scan")
        else:
            check_chains(layout, library, report)
        if arguments.settings:
            check_settings(arguments.settings, report)
        if arguments.spares:
            reference = files.read_def(arguments.spares_reference, library) if arguments.spares_reference else None
            eco_rows = spare_checks.read_eco_table(arguments.eco_table) if arguments.eco_table else None
            spare_checks.check(layout, library, report, reference, arguments.revision, eco_rows)
    except (files.InputError, OSError, ValueError, IndexError, KeyError) as error:
        print("check_floorplan: FAIL, can't judge %s: %s" % (arguments.def_file, error))
        return 1

    failed = [name for name, passed in report.items if not passed]
    if failed:
        print("check_floorplan: FAIL %s (%d of %d items: %s)" % (
            arguments.def_file, len(failed), len(report.items), " ".join(failed)))
        return 1
    print("check_floorplan: PASS %s (%d items)" % (arguments.def_file, len(report.items)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
