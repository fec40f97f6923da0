#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOP_LAYER = "M7"
BLOCK_KEYWORDS = ("UNITS", "PROPERTYDEFINITIONS", "LAYER", "VIA", "VIARULE",
                  "SITE", "SPACING", "NONDEFAULTRULE", "MACRO")


def split_blocks(lines):
    blocks = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in BLOCK_KEYWORDS:
            single = words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
            name = words[0] if single or len(words) < 2 else words[1]
            end = re.compile(r"^\s*END\s+%s\s*$" % re.escape(name))
            stop = index + 1
            while stop < len(lines) and not end.match(lines[stop]):
                stop += 1
            if stop == len(lines):
                sys.exit("unterminated %s %s at line %d" % (words[0], name, index + 1))
            blocks.append((words[0], name, lines[index:stop + 1]))
            index = stop + 1
        else:
            blocks.append((None, None, [lines[index]]))
            index += 1
    return blocks


def layers_named(body):
    return {match.group(1) for line in body for match in [re.match(r"^\s*LAYER\s+(\S+)\s*;", line)] if match}


def derive_lef(source, target):
    with open(source) as handle:
        blocks = split_blocks(handle.read().splitlines(keepends=True))

    # layers above the top one, in the order the file defines them
    order = [name for kind, name, _ in blocks if kind == "LAYER"]
    if TOP_LAYER not in order:
        sys.exit("%s has no layer %s" % (source, TOP_LAYER))
    removed = set(order[order.index(TOP_LAYER) + 1:])

    kept = []
    dropped = []
    for kind, name, body in blocks:
        if kind == "LAYER" and name in removed:
            dropped.append("LAYER " + name)
        elif kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and layers_named(body) & removed:
            dropped.append("%s %s" % (kind, name))
        else:
            kept.append(body)
    text = "".join(line for body in kept for line in body)

    # nothing above the top layer may survive outside comments
    live = "\n".join(line.split("#")[0] for line in text.splitlines())
    left = sorted(layer for layer in removed if re.search(r"\b%s\b" % re.escape(layer), live))
    if left:
        sys.exit("still named after the cut: " + " ".join(left))

    with open(target, "w") as handle:
        handle.write(text)
    return removed, dropped


def derive_rc(source, target, removed):
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as handle:
        for line in lines:
            words = line.split()
            if "-layer" in words and words[words.index("-layer") + 1] in removed:
                continue
            if "-via" in words and words[words.index("-via") + 1] in removed:
                continue
            handle.write(line)


def derive_tracks(source, target, removed):
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as handle:
        for line in lines:
            words = line.split()
            if len(words) > 1 and words[0] == "make_tracks" and words[1] in removed:
                continue
            handle.write(line)


def derive_klayout(source, target, removed, lef):
    properties = os.path.join(os.path.dirname(source), "asap7.lyp")
    with open(source) as handle:
        text = handle.read()

    # layer map entries and connections of the removed layers
    for layer in removed:
        text = re.sub(r"'%s(\.\w+)? : \d+/\d+';?" % re.escape(layer), "", text)
        text = re.sub(r"\s*<connection>[^<]*\b%s\b[^<]*</connection>" % re.escape(layer), "", text)
        text = re.sub(r"\s*<symbols>%s='[^']*'</symbols>" % re.escape(layer), "", text)
    text = text.replace(";')", "')")
    text = re.sub(r"<lef-files>[^<]*</lef-files>", "<lef-files>%s</lef-files>" % lef, text)
    text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path>%s</base-path>" % os.path.dirname(target), text)
    text = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                  "<layer-properties_file>%s</layer-properties_file>" % properties, text)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="seven-layer ASAP7 technology")
    parser.add_argument("--platform", help="the kit's platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/tech")
    options = parser.parse_args()

    if options.platform is None:
        if not os.environ.get("FLOW_HOME"):
            parser.error("FLOW_HOME is not set and no --platform was given, so the kit can't be found")
        options.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not os.path.isfile(os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef")):
        parser.error("no ASAP7 technology LEF under %s" % options.platform)

    os.makedirs(options.out, exist_ok=True)
    out = os.path.abspath(options.out)
    lef = os.path.join(out, "asap7_tech_7layer.lef")

    removed, dropped = derive_lef(os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef"), lef)
    derive_rc(os.path.join(options.platform, "setRC.tcl"), os.path.join(out, "setRC.tcl"), removed)
    derive_tracks(os.path.join(options.platform, "openRoad", "make_tracks.tcl"), os.path.join(out, "make_tracks.tcl"), removed)
    derive_klayout(os.path.join(options.platform, "KLayout", "asap7.lyt"), os.path.join(out, "asap7_7layer.lyt"), removed, lef)

    print("removed: " + " ".join(dropped))
    print("wrote " + lef)


if __name__ == "__main__":
    main()
