#!/usr/bin/env python3
"""Copies of a placed layout with one planted fault each in its spare or revision cells. A case's name
begins with the floorplan check's item that must fail on it."""
import argparse
import os
import re
import sys

STATEMENT_END = re.compile(r";\s*$")


def sections(text):
    """the DEF as lines, with the COMPONENTS and NETS statements joined into one line each"""
    lines = text.splitlines()
    out = []
    section = None
    pending = ""
    for line in lines:
        if section is None:
            out.append(line)
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
                section = line.split()[0]
            continue
        if line.startswith("END " + section):
            section = None
            out.append(line)
            continue
        pending = (pending + " " + line.strip()) if pending else line
        if STATEMENT_END.search(line):
            out.append(pending)
            pending = ""
    if pending or section:
        raise SystemExit("spare_cases: a statement of %s is not closed" % section)
    return out


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def member(instance, pin):
    return "( %s %s )" % (escaped(instance), pin)


def component_name(line):
    match = re.match(r"^\s*- (\S+) ", line)
    return match.group(1).replace("\\", "") if match else None


def remove_cells(lines, prefix):
    kept = []
    removed = 0
    for line in lines:
        name = component_name(line)
        if name and name.startswith(prefix) and re.search(r"\+ (FIXED|PLACED)", line):
            removed += 1
            continue
        kept.append(re.sub(r"\( %s\S* \S+ \) ?" % re.escape(escaped(prefix)), "", line))
    if not removed:
        raise SystemExit("spare_cases: no cell named %s*" % prefix)
    return kept


def set_cell(lines, instance, old, new):
    done = False
    out = []
    for line in lines:
        if component_name(line) == instance and (" %s " % old) in line:
            line = line.replace(" %s " % old, " %s " % new, 1)
            done = True
        out.append(line)
    if not done:
        raise SystemExit("spare_cases: no %s of cell %s" % (instance, old))
    return out


def set_status(lines, instance, status):
    done = False
    out = []
    for line in lines:
        if component_name(line) == instance and "+ FIXED" in line:
            line = line.replace("+ FIXED", "+ " + status, 1)
            done = True
        out.append(line)
    if not done:
        raise SystemExit("spare_cases: no FIXED cell %s" % instance)
    return out


def move_member(lines, old_member, net):
    out = []
    taken = placed = False
    for line in lines:
        if old_member in line and line.lstrip().startswith("- ") and not taken:
            line = line.replace(old_member + " ", "", 1)
            taken = True
        if re.match(r"^\s*- %s \(" % re.escape(escaped(net)), line) and not placed:
            line = line.replace(" (", " %s (" % old_member, 1)
            placed = True
        out.append(line)
    if not (taken and placed):
        raise SystemExit("spare_cases: could not move %s onto %s" % (old_member, net))
    return out


def net_of(lines, wanted):
    for line in lines:
        if wanted in line and line.lstrip().startswith("- "):
            return line.split()[1].replace("\\", "")
    raise SystemExit("spare_cases: no net holds %s" % wanted)


def readers_onto(lines, driver, target):
    """every other member of the driver's net moved onto the target's net"""
    source = net_of(lines, driver)
    source_line = next(line for line in lines if line.lstrip().startswith("- %s " % escaped(source)))
    members = [item for item in re.findall(r"\( \S+ \S+ \)", source_line) if item != driver]
    if not members:
        raise SystemExit("spare_cases: nothing reads %s" % driver)
    destination = net_of(lines, target)
    for item in members:
        lines = move_member(lines, item, destination)
    return lines


def logic_net(lines):
    for line in lines:
        if re.match(r"^\s*- _\d+_ \( ", line) and "spare_" not in line and "u_revision" not in line:
            return line.split()[1]
    raise SystemExit("spare_cases: no logic net found")


CASES = {
    "islands-removed": lambda lines: remove_cells(lines, "spare_21_"),
    "spare_mix-resized": lambda lines: set_cell(lines, "spare_03_nand2_a", "NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R"),
    "spare_mix-flavor": lambda lines: set_cell(lines, "spare_07_inv_x4", "INVx4_ASAP7_75t_R", "INVx4_ASAP7_75t_SL"),
    "spare_reach-strip": lambda lines: remove_cells(remove_cells(lines, "spare_30_"), "spare_31_"),
    "spare_ties-reconnected": lambda lines: move_member(lines, member("spare_10_nand2_a", "A"), logic_net(lines)),
    "spare_ties-unfixed": lambda lines: set_status(lines, "spare_12_inv_x1", "PLACED"),
    # bit 3 reads low in every revision so far (0x01 to 0x04)
    "revision-net-moved": lambda lines: readers_onto(lines, member("u_csr.u_revision.g_bit[3].u_low", "L"),
                                                     member("u_csr.u_revision.g_bit[3].u_high", "H")),
    "revision-removed": lambda lines: remove_cells(lines, "u_csr.u_revision.g_bit[4].u_high"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="a placed DEF of the layout with spare cells")
    parser.add_argument("out", help="folder for the cases")
    parser.add_argument("--list", action="store_true", help="print the cases' names and stop")
    arguments = parser.parse_args()
    if arguments.list:
        print(" ".join(sorted(CASES)))
        return 0
    with open(arguments.placed) as handle:
        lines = sections(handle.read())
    os.makedirs(arguments.out, exist_ok=True)
    for name, edit in sorted(CASES.items()):
        changed = edit(list(lines))
        if changed == lines:
            raise SystemExit("spare_cases: %s changes nothing" % name)
        with open(os.path.join(arguments.out, name + ".def"), "w") as handle:
            handle.write("\n".join(changed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
