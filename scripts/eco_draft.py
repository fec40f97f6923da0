#!/usr/bin/env python3
"""Release 3.2's change mapped on release 3.1's synthesized netlist, from its own nets, onto spare cells
of the islands nearest the register port, as a table of (instance, pin, net) that a metal-only ECO
applies (choshi_grc Specification, Spare cells and revision cells; Interface Specification, Releases
3.1 and 3.2 of the derivative).

The refusal of a write to ID, OCCUPANCY or CONFIG is the term
    refuse = IDLE & phase_valid & phase_write & (phase_address in {0, 8, 9}) & ~fabric_reset
and it reaches every register that the existing refusal reaches: state[1] and state[0] are set (IDLE to
ERROR_FIRST), and request keeps its value, as in the RTL's refusal arm, instead of taking its next value
(which a write in IDLE would set). The phase and state registers give their inverted outputs only.
The revision moves bit 1's readers to its tie-high and bit 0's to its tie-low (0x01 to 0x02).

The table is checked against the final layout: every existing net must be there with the pins that the
draft moves, and every spare pin must be free (on its island's tie)."""
import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files
import spare_checks

SLAVE = "u_ahb_slave."
REGISTERS = {
    "phase_valid": "phase_valid$_DFFE_PP_",
    "phase_write": "phase_write$_DFFE_PP_",
    "state[0]": "state[0]$_SDFFE_PP0P_",
    "state[1]": "state[1]$_SDFFE_PP0P_",
    "state[2]": "state[2]$_SDFFE_PP0P_",
    "request": "request$_SDFFE_PP0P_",
}
for bit in range(6):
    REGISTERS["phase_address[%d]" % bit] = "phase_address[%d]$_DFFE_PP_" % bit
FABRIC_RESET = "u_fabric_reset_sync."
PREFIX = "eco2_"

# (new net, cell family, {pin: source}); a source is a register's inverted output (~name), the fabric
# reset, or an earlier new net. Address bits 5, 4, 2 and 1 low and not (bit 3 low and bit 0 high).
GATES = [
    ("idle_n", "NAND3x1", {"A": "~state[0]", "B": "~state[1]", "C": "~state[2]"}),
    ("access_write", "NOR2x1", {"A": "~phase_valid", "B": "~phase_write"}),
    ("high_bits_a", "NAND2x1", {"A": "~phase_address[5]", "B": "~phase_address[4]"}),
    ("high_bits_b", "NAND2x1", {"A": "~phase_address[2]", "B": "~phase_address[1]"}),
    ("high_bits_low", "NOR2x1", {"A": PREFIX + "high_bits_a", "B": PREFIX + "high_bits_b"}),
    ("address_0", "INVx1", {"A": "~phase_address[0]"}),
    ("low_bits_ok", "NAND2x1", {"A": "~phase_address[3]", "B": PREFIX + "address_0"}),
    ("write_decoded_n", "NAND3x1", {"A": PREFIX + "access_write", "B": PREFIX + "high_bits_low",
                                    "C": PREFIX + "low_bits_ok"}),
    ("refuse", "NOR3x1", {"A": PREFIX + "write_decoded_n", "B": PREFIX + "idle_n", "C": "fabric_reset"}),
    ("refuse_n", "INVx1", {"A": PREFIX + "refuse"}),
    ("state_1_next", "OR2x2", {"A": "D:state[1]", "B": PREFIX + "refuse"}),
    ("state_0_next", "OR2x2", {"A": "D:state[0]", "B": PREFIX + "refuse"}),
    ("request_data_n", "INVx1", {"A": "D:request"}),
    ("request_next", "OAI22x1", {"A1": PREFIX + "refuse", "A2": PREFIX + "request_data_n",
                                 "B1": PREFIX + "refuse_n", "B2": "~request"}),
]
# which register's D pin each of the last three drives
DRIVES = {"state_1_next": "state[1]", "state_0_next": "state[0]", "request_next": "request"}
OUTPUT_PIN = "Y"
# an inverter of either strength serves
INVERTERS = ("INVx1", "INVx4")
REACH_UM = 40.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="release 3.1's synthesized netlist")
    parser.add_argument("final_def", help="release 3.1's final layout")
    parser.add_argument("--out", required=True, help="the draft table")
    parser.add_argument("--netlist-out", help="the synthesized netlist with the change applied, for equivalence")
    parser.add_argument("--table", help="apply this table to the synthesized netlist instead of drafting one")
    arguments = parser.parse_args()
    if arguments.table:
        return apply_table(arguments)

    library = files.Library(files.platform_lefs())
    design = files.read_verilog(arguments.netlist, "choshi_grc", library)
    layout = files.read_def(arguments.final_def, library)
    scale = layout["units"]
    placed = layout["design"]

    # nets of the registers and the fabric reset, in the synthesized netlist
    inverted, data = {}, {}
    for key, cell in REGISTERS.items():
        name = SLAVE + cell
        if name not in design.instances:
            sys.exit("eco_draft: no register %s in %s" % (name, arguments.netlist))
        inverted[key] = design.connections[name]["QN"]
        data[key] = design.connections[name]["D"]
    resets = [net for name, pins in design.connections.items() if name.startswith(FABRIC_RESET)
              for pin, net in pins.items() if library.is_output(design.instances[name], pin)
              and not net.startswith(FABRIC_RESET)]
    if len(resets) != 1:
        sys.exit("eco_draft: the fabric reset synchronizer drives %d nets outside itself, not one" % len(resets))
    fabric_reset = resets[0]

    def source_net(source):
        if source.startswith("~"):
            return inverted[source[1:]]
        if source.startswith("D:"):
            return data[source[2:]]
        if source == "fabric_reset":
            return fabric_reset
        return source

    # every existing net of the draft must be in the final layout
    for net in list(inverted.values()) + list(data.values()) + [fabric_reset]:
        if net not in placed.net_members:
            sys.exit("eco_draft: net %s of the synthesized netlist is not in %s" % (net, arguments.final_def))
    for key in DRIVES.values():
        if (SLAVE + REGISTERS[key], "D") not in placed.net_members[data[key]]:
            sys.exit("eco_draft: %s does not drive %s/D in the final layout" % (data[key], REGISTERS[key]))

    # islands and their free cells, by distance from the register port's registers
    position = {}
    for name, component in layout["components"].items():
        if component["place"]:
            cell = library.cell(component["cell"])
            position[name] = (component["place"][0] / scale + cell["width"] / 2,
                              component["place"][1] / scale + cell["height"] / 2)
    port = [position[SLAVE + cell] for cell in REGISTERS.values()]
    centre = (sum(x for x, _ in port) / len(port), sum(y for _, y in port) / len(port))
    free = {}
    for island, names in spare_checks.islands_of(layout).items():
        for name in names:
            cell = layout["components"][name]["cell"]
            pins = placed.connections.get(name, {})
            ties = {net for pin, net in pins.items() if not library.is_output(cell, pin)}
            if all(net.startswith(island + "_tied_") for net in ties):
                free.setdefault(spare_checks.family(cell), []).append(name)

    # each gate on the nearest free spare of its kind to the registers it touches
    rows = []
    used = {}
    netlist_cells = []
    for net, kind, pins in GATES:
        touched = [position[SLAVE + REGISTERS[source.lstrip("~").replace("D:", "")]]
                   for source in pins.values() if source.lstrip("~").replace("D:", "") in REGISTERS]
        if net in DRIVES:
            touched.append(position[SLAVE + REGISTERS[DRIVES[net]]])
        target = (sum(x for x, _ in touched) / len(touched), sum(y for _, y in touched) / len(touched)) \
            if touched else centre
        kinds = INVERTERS if kind in INVERTERS else (kind,)
        choices = sorted((name for each in kinds for name in free.get(each, [])),
                         key=lambda name: math.hypot(position[name][0] - target[0], position[name][1] - target[1]))
        if not choices:
            sys.exit("eco_draft: no free %s spare left" % kind)
        spare = choices[0]
        distance = math.hypot(position[spare][0] - centre[0], position[spare][1] - centre[1])
        if distance > REACH_UM:
            sys.exit("eco_draft: the nearest free %s, %s, lies %.1f um from the register port" % (kind, spare, distance))
        free[spare_checks.family(layout["components"][spare]["cell"])].remove(spare)
        island = spare_checks.SPARE_NAME.match(spare).group(1)
        used.setdefault(island, []).append(spare)
        connections = {}
        for pin, source in sorted(pins.items()):
            connections[pin] = source_net(source)
            rows.append((spare, pin, connections[pin], "spare input, from its tie"))
        connections[OUTPUT_PIN] = PREFIX + net
        rows.append((spare, OUTPUT_PIN, PREFIX + net, "spare output, new net"))
        netlist_cells.append((layout["components"][spare]["cell"], spare, connections))
    for net, key in DRIVES.items():
        rows.append((SLAVE + REGISTERS[key], "D", PREFIX + net, "register data, from %s" % data[key]))

    # the revision: bit 0's readers to its tie-low, bit 1's to its tie-high
    revision_moves = []
    for bit, old, new, pin_old, pin_new in ((0, "high", "low", "H", "L"), (1, "low", "high", "L", "H")):
        source = "u_csr.u_revision.g_bit[%d].u_%s" % (bit, old)
        target = "u_csr.u_revision.g_bit[%d].u_%s" % (bit, new)
        old_net = design.connections[source][pin_old]
        new_net = design.connections.get(target, {}).get(pin_new)
        if new_net is None:
            sys.exit("eco_draft: %s drives no net to take the readers" % target)
        readers = [member for member in design.net_members[old_net] if member[0] != source]
        placed_readers = [member for member in placed.net_members.get(old_net, []) if member[0] != source]
        if sorted(readers) != sorted(placed_readers):
            sys.exit("eco_draft: bit %d's readers differ between the netlist and the layout" % bit)
        for reader, pin in readers:
            rows.append((reader, pin, new_net, "revision bit %d, from %s" % (bit, old_net)))
            revision_moves.append((reader, pin, new_net))

    # counts
    cells_changed = len(netlist_cells) + len(DRIVES) + len(revision_moves)
    tie_nets = {placed.connections[spare][pin] for _, spare, connections in netlist_cells
                for pin in connections if pin != OUTPUT_PIN}
    existing = {net for _, _, connections in netlist_cells for pin, net in connections.items()
                if pin != OUTPUT_PIN and not net.startswith(PREFIX)}
    revision_nets = {net for _, _, net in revision_moves} | {
        design.connections["u_csr.u_revision.g_bit[0].u_high"]["H"],
        design.connections["u_csr.u_revision.g_bit[1].u_low"]["L"]}
    new_nets = {PREFIX + net for net, _, _ in GATES}
    nets = new_nets | existing | tie_nets | revision_nets
    with open(arguments.out, "w") as handle:
        handle.write("# Release 3.2's metal-only change on release 3.1, draft; written by scripts/eco_draft.py from\n")
        handle.write("# %s and %s\n" % (arguments.netlist, arguments.final_def))
        handle.write("# %d spare cells in %d islands (%s), %d register data pins, %d revision readers;\n" % (
            len(netlist_cells), len(used), " ".join("%s %d" % (island, len(names)) for island, names in sorted(used.items())),
            len(DRIVES), len(revision_moves)))
        handle.write("# %d cells change their connections; %d nets change: %d new, %d existing that gain or lose a pin,\n" % (
            cells_changed, len(nets), len(new_nets), len(existing)))
        handle.write("# %d tie nets that lose spare inputs, %d revision nets; fabric reset %s\n" % (
            len(tie_nets), len(revision_nets), fabric_reset))
        handle.write("# instance\tpin\tnet\tnote\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("eco_draft: %d spare cells in %d islands (%s), %d cells changed, %d nets changed, in %s" % (
        len(netlist_cells), len(used), " ".join(sorted(used)), cells_changed, len(nets), arguments.out))
    for island, names in sorted(used.items()):
        x, y = (sum(position[name][0] for name in names) / len(names), sum(position[name][1] for name in names) / len(names))
        print("  %s: %s, %.1f um from the register port's registers at (%.1f, %.1f)" % (
            island, " ".join(sorted(name[len(island) + 1:] for name in names)),
            math.hypot(x - centre[0], y - centre[1]), centre[0], centre[1]))

    if arguments.netlist_out:
        write_patched(arguments.netlist, arguments.netlist_out, netlist_cells, revision_moves,
                      {SLAVE + REGISTERS[key]: PREFIX + net for net, key in DRIVES.items()})
    return 0


def apply_table(arguments):
    """the synthesized netlist with a given table applied, so that the table itself is proved"""
    if not arguments.netlist_out:
        sys.exit("eco_draft: --table needs --netlist-out")
    library = files.Library(files.platform_lefs())
    layout = files.read_def(arguments.final_def, library)
    cells, moves, new_nets = {}, {}, set()
    with open(arguments.table) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("eco_draft: table line without four fields: %s" % line.strip())
            name, pin, net, note = fields
            if spare_checks.SPARE_NAME.match(name):
                if name not in layout["components"]:
                    sys.exit("eco_draft: the layout has no spare cell %s" % name)
                cells.setdefault(name, {})[pin] = net
                if note == "spare output, new net":
                    new_nets.add(net)
            else:
                moves[(name, pin)] = net
    spares = [(layout["components"][name]["cell"], name, pins) for name, pins in cells.items()]
    write_patched(arguments.netlist, arguments.netlist_out, spares, [(name, pin, net) for (name, pin), net in moves.items()],
                  {}, new_nets)
    print("eco_draft: %d spare cells and %d moved pins of %s applied, in %s" % (
        len(spares), len(moves), arguments.table, arguments.netlist_out))
    return 0


def escaped(name):
    return "\\" + name + " " if any(char in name for char in "[].$") else name


def write_patched(source, target, cells, revision_moves, register_data, new_nets=None):
    """the synthesized netlist with the spare cells instantiated as the draft wires them: a check that the
    draft computes release 3.2's function, not a layout"""
    with open(source) as handle:
        text = handle.read()
    lines = text.split("\n")
    # the register data pins and the revision readers take their new nets
    moves = {(name, "D"): net for name, net in register_data.items()}
    moves.update({(reader, pin): net for reader, pin, net in revision_moves})
    out = []
    current = None
    done = set()
    for line in lines:
        stripped = line.strip()
        if current is None and stripped.endswith("(") and len(stripped.split()) >= 2:
            current = stripped.split()[1].lstrip("\\")
        elif current is not None:
            for (instance, pin), net in moves.items():
                if instance == current and stripped.startswith(".%s(" % pin):
                    line = line[:line.index(".%s(" % pin)] + ".%s(%s)%s" % (pin, escaped(net),
                                                                          "," if stripped.endswith(",") else "")
                    done.add((instance, pin))
            if stripped.startswith(");"):
                current = None
        out.append(line)
    missing = set(moves) - done
    if missing:
        sys.exit("eco_draft: the netlist has no pin %s/%s to move" % sorted(missing)[0])
    # the new nets are declared ahead of the first use, with the netlist's own wires
    first_wire = next(index for index, line in enumerate(out) if line.strip().startswith("wire "))
    if new_nets is None:
        new_nets = {PREFIX + name for name, _, _ in GATES}
    out[first_wire:first_wire] = ["  wire %s;" % escaped(net) for net in sorted(new_nets)]
    body = "\n".join(out)
    end = body.rindex("endmodule")
    instances = ""
    for cell, name, connections in cells:
        pins = ",\n".join("    .%s(%s)" % (pin, escaped(net)) for pin, net in sorted(connections.items()))
        instances += "  %s %s (\n%s\n  );\n" % (cell, escaped(name), pins)
    with open(target, "w") as handle:
        handle.write(body[:end] + instances + body[end:])


if __name__ == "__main__":
    sys.exit(main())
