#!/usr/bin/env python3
import argparse
import os

SITE_WIDTH = 54
ROW_HEIGHT = 270
MARGIN = 8 * ROW_HEIGHT
MACRO_WIDTH = 8360
MACRO_HEIGHT = 33600
CHANNEL = 2000
PAIR_GAP = 324
NARROW_STRIP = 5000
FLOPS_PER_CHAIN = 3


def plan(fault=None):
    height = 94230
    width = 141345
    top_extra = 14000 if fault == "aspect-tall" else 0
    die = (0, 0, width, height + top_extra)
    rows = []
    row_top = height - MARGIN
    if fault == "utilization-rows":
        row_top = MARGIN + (height - 2 * MARGIN) * 6 // 10
    sites = (width - 2 * MARGIN) // SITE_WIDTH
    y = MARGIN
    index = 0
    while y + ROW_HEIGHT <= row_top:
        rows.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;" % (
            index, MARGIN, y, "FS" if index % 2 else "N", sites, SITE_WIDTH))
        y += ROW_HEIGHT
        index += 1

    components = []
    blockages = []
    macro_count = 0
    for band, base in enumerate((10000, 50000)):
        x = 6000
        for pair in range(5):
            left = (x, base)
            right = (x + MACRO_WIDTH + CHANNEL, base)
            for position, orientation in ((left, "FN"), (right, "N")):
                name = "u_macro_%d" % macro_count
                if fault == "orientation-flip" and macro_count == 3:
                    orientation = "FS"
                if not (fault == "macros-count" and macro_count == 19):
                    components.append((name, "fakeregfile_128x64", position, orientation, "FIXED"))
                macro_count += 1
            channel = (x + MACRO_WIDTH, base, x + MACRO_WIDTH + CHANNEL, base + MACRO_HEIGHT)
            if not (fault == "keepouts-blockage" and band == 1 and pair == 2):
                blockages.append(channel)
            x += 2 * MACRO_WIDTH + CHANNEL + PAIR_GAP
            if fault == "keepouts-strip" and band == 0 and pair == 1:
                x += NARROW_STRIP

    nets = {}

    def connect(net, member):
        nets.setdefault(net, []).append(member)

    cell_x = [6000]

    def place(name, cell, width_sites):
        y = 45000 if cell_x[0] < 130000 else 46080
        x = cell_x[0] if cell_x[0] < 130000 else cell_x[0] - 124000
        components.append((name, cell, (x, y), "N", "PLACED"))
        cell_x[0] += (width_sites + 2) * SITE_WIDTH

    place("clock_buffer", "BUFx4_ASAP7_75t_R", 8)
    connect("clk", ("PIN", "clk"))
    connect("clk", ("clock_buffer", "A"))
    connect("clock_tree", ("clock_buffer", "Y"))
    place("clock_gate", "ICGx1_ASAP7_75t_R", 16)
    connect("clock_tree", ("clock_gate", "CLK"))
    connect("scan_en", ("clock_gate", "SE"))
    connect("gated_clock", ("clock_gate", "GCLK"))
    connect("hclk", ("PIN", "hclk"))
    for tap in range(4):
        place("tap_%d" % tap, "TAPCELL_ASAP7_75t_R", 2)

    chains = {chain: [] for chain in range(16)}
    for chain in range(16):
        count = 2 if chain == 15 else FLOPS_PER_CHAIN
        for stage in range(count):
            chains[chain].append("u_chain_%d_flop_%d" % (chain, stage))
    if fault == "scan-domain":
        chains[3][1] = "u_chain_15_flop_1"
        chains[15][1] = "u_chain_3_flop_1"
    for chain, flops in chains.items():
        previous = ("PIN", "scan_in[%d]" % chain)
        previous_net = "scan_in[%d]" % chain
        connect(previous_net, previous)
        for stage, flop in enumerate(flops):
            place(flop, "SDFHx1_ASAP7_75t_R", 25)
            if chain == 1 and stage == 1:
                place("scan_buffer", "BUFx2_ASAP7_75t_R", 5)
                connect(previous_net, ("scan_buffer", "A"))
                previous_net = "scan_buffered"
                connect(previous_net, ("scan_buffer", "Y"))
            connect(previous_net, (flop, "SI"))
            connect("scan_en", (flop, "SE"))
            previous_net = "scan_out[%d]" % chain if stage == len(flops) - 1 else "%s_qn" % flop
            connect(previous_net, (flop, "QN"))
        connect(previous_net, ("PIN", "scan_out[%d]" % chain))
        for flop in flops:
            if flop.startswith("u_chain_15_"):
                clock = "hclk"
            elif int(flop.split("_")[2]) >= 8:
                clock = "gated_clock"
            else:
                clock = "clock_tree"
            connect(clock, (flop, "CLK"))
    if fault == "scan-loose":
        place("u_loose_flop", "SDFHx1_ASAP7_75t_R", 25)
        connect("clock_tree", ("u_loose_flop", "CLK"))
        connect("scan_en", ("u_loose_flop", "SE"))
    if fault == "keepouts-cell":
        channel = blockages[4]
        components.append(("u_stray", "BUFx2_ASAP7_75t_R", (channel[0] + 216, channel[1] + 2700), "N", "PLACED"))
    connect("scan_en", ("PIN", "scan_en"))
    if fault == "nets-port-name":
        place("u_tie", "TIELOx1_ASAP7_75t_R", 5)
        connect("dr_valid", ("u_tie", "L"))

    pins = []
    south = ["lr_valid", "lr_ready", "lr_idle", "lr_line_id[0]", "lr_data[0]", "el_valid", "el_ready",
             "el_rec_valid[0]"]
    north = ["dr_valid", "dr_ready", "dr_data[0]", "dr_group[0]"]
    west = ["lf_valid", "vd_valid", "ahb_hsel", "ahb_hreadyout", "clk", "rst_n", "hclk", "hresetn",
            "scan_en", "test_mode"] + ["scan_in[%d]" % chain for chain in range(16)] + \
           ["scan_out[%d]" % chain for chain in range(16)]
    outputs = {"lr_ready", "el_ready", "dr_valid", "dr_data[0]", "dr_group[0]", "lf_valid", "vd_valid",
               "ahb_hreadyout"} | {"scan_out[%d]" % chain for chain in range(16)}
    top = die[3]
    for index, name in enumerate(south):
        side = "north" if fault == "pins-side" and name == "el_ready" else "south"
        x = 20000 + index * 1440
        pins.append((name, "M3" if side == "south" else "M5", (x, 0 if side == "south" else top)))
    for index, name in enumerate(north):
        pins.append((name, "M3", (20000 + index * 1440, top)))
    for index, name in enumerate(west):
        layer = "M8" if fault == "layers-pin" and name == "lf_valid" else "M4"
        pins.append((name, layer, (0, 8000 + index * 1080)))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN choshi_grc ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( %d %d ) ( %d %d ) ;" % die]
    lines += rows
    for layer in range(1, 8):
        lines.append("TRACKS X 0 DO %d STEP 144 LAYER M%d ;" % (die[2] // 144, layer))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, cell, (x, y), orientation, status in components:
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, cell, status, x, y, orientation))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % (len(pins) + 2))
    for name, layer, (x, y) in pins:
        direction = "OUTPUT" if name in outputs else "INPUT"
        use = "CLOCK" if name in ("clk", "hclk") else "SIGNAL"
        lines.append("    - %s + NET %s + DIRECTION %s + USE %s" % (name, name, direction, use))
        lines.append("      + PORT + LAYER %s ( -9 0 ) ( 9 18 ) + PLACED ( %d %d ) N ;" % (layer, x, y))
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s" % (name, name, use))
        lines.append("      + PORT + LAYER M7 ( -120 0 ) ( 120 %d ) + FIXED ( %d 0 ) N ;" % (
            die[3], 30000 if name == "VDD" else 60000))
    lines.append("END PINS")
    lines.append("BLOCKAGES %d ;" % len(blockages))
    for rect in blockages:
        lines.append("    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % rect)
    lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 2 ;")
    for name, offset in (("VDD", 30000), ("VSS", 60000)):
        lines.append("    - %s ( * %s ) + USE %s" % (name, name, "POWER" if name == "VDD" else "GROUND"))
        lines.append("      + ROUTED M7 240 + SHAPE STRIPE ( %d 0 ) ( %d %d ) ;" % (offset, offset, die[3]))
    lines.append("END SPECIALNETS")
    lines.append("NETS %d ;" % len(nets))
    for name, members in nets.items():
        text = " ".join("( %s %s )" % member for member in members)
        lines.append("    - %s %s + USE %s ;" % (name, text, "CLOCK" if "clock" in name or "clk" in name else "SIGNAL"))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


FAULTS = ("utilization-rows", "aspect-tall", "macros-count", "orientation-flip", "keepouts-blockage",
          "keepouts-cell", "keepouts-strip", "pins-side", "layers-pin", "nets-port-name", "scan-domain", "scan-loose")


def main():
    parser = argparse.ArgumentParser(description="small layouts for the floorplan check")
    parser.add_argument("--reference", help="write the fault-free layout here")
    parser.add_argument("--cases", help="write one layout per fault into this folder")
    arguments = parser.parse_args()
    if arguments.reference:
        with open(arguments.reference, "w") as handle:
            handle.write(plan())
    if arguments.cases:
        os.makedirs(arguments.cases, exist_ok=True)
        for fault in FAULTS:
            with open(os.path.join(arguments.cases, fault + ".def"), "w") as handle:
                handle.write(plan(fault))


if __name__ == "__main__":
    main()
