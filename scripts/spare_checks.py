"""Spare-cell islands and revision cells of a layout, as the floorplan check judges them (choshi_grc
Specification, Spare cells and revision cells)."""
import math
import re

from design_files import InputError

# each island: the cells of the specification's mix, regular threshold, with two tie-low cells
ISLAND_MIX = {
    "DFFHQNx1": 1, "NAND3x1": 1, "NOR3x1": 1, "AOI22x1": 1, "OAI22x1": 1,
    "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1,
    "INVx1": 1, "INVx4": 1, "BUFx2": 1, "BUFx4": 1,
    "TIELOx1": 2,
}
MAIN_FLAVOR = "_ASAP7_75t_R"
DONT_USE = re.compile(r"(x1p|xp)\d*_ASAP7|^DFFHQx4|^ICG")
ISLANDS_MIN = 36
REACH_UM = 15.0
SPARE_NAME = re.compile(r"^(spare_\d+)_\w+$")
REVISION_NAME = re.compile(r"^u_csr\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
REVISION_CELLS = {"high": "TIEHIx1" + MAIN_FLAVOR, "low": "TIELOx1" + MAIN_FLAVOR}


def family(cell):
    return cell[:-len(MAIN_FLAVOR)] if cell.endswith(MAIN_FLAVOR) else cell


def islands_of(layout):
    found = {}
    for name, component in layout["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            found.setdefault(match.group(1), []).append(name)
    return found


def box_of(component, library, scale):
    cell = library.cell(component["cell"])
    x, y = component["place"][0] / scale, component["place"][1] / scale
    return (x, y, x + cell["width"], y + cell["height"])


def centres(layout, library, scale, islands):
    result = {}
    for island, names in islands.items():
        boxes = [box_of(layout["components"][name], library, scale) for name in names
                 if layout["components"][name]["place"]]
        if not boxes:
            continue
        result[island] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return result


def envelope_breaks(lines):
    """x where the lower envelope of the lines (slope, intercept) changes line, left to right"""
    lines = sorted(lines, key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, intercept in lines:
        if hull and abs(hull[-1][0] - slope) < 1e-12:
            continue
        while len(hull) >= 2:
            (m1, q1), (m2, q2) = hull[-2], hull[-1]
            if (intercept - q1) / (m1 - slope) <= (q2 - q1) / (m1 - m2):
                hull.pop()
            else:
                break
        hull.append((slope, intercept))
    return [(q2 - q1) / (m1 - m2) for (m1, q1), (m2, q2) in zip(hull, hull[1:])]


def farthest_site(layout, scale, points):
    """The row site whose centre lies farthest from its nearest point. Along a row the squared distance to
    point (a, b) is x^2 - 2ax + a^2 + (y - b)^2, so the nearest point changes where the lower envelope of
    the lines -2ax + a^2 + (y - b)^2 changes line; between such breaks the distance is convex, so its
    largest value over the sites lies at a row end or at a site beside a break."""
    worst = (-1.0, None)
    if not points:
        return worst
    for _, x0, y0, count_x, count_y, step_x, step_y in layout["rows"]:
        for row in range(count_y):
            y = (y0 + row * step_y) / scale + 0.135
            first = x0 / scale + 0.027
            step = (step_x or 54.0) / scale
            last = first + (count_x - 1) * step
            candidates = {0, count_x - 1}
            for cross in envelope_breaks([(-2 * a, a * a + (y - b) ** 2) for a, b in points]):
                if first <= cross <= last:
                    site = int((cross - first) / step)
                    candidates.update((site, min(site + 1, count_x - 1)))
            for site in candidates:
                x = first + site * step
                distance = min(math.hypot(x - px, y - py) for px, py in points)
                if distance > worst[0]:
                    worst = (distance, (x, y))
    return worst


def read_eco_table(path):
    """rows of instance, pin and net; lines beginning with # are comments, and a first row may name the columns"""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["instance", "pin", "net"]:
                continue
            if len(fields) < 3 or not all(fields[:3]) or any(" " in field for field in fields[:3]):
                raise InputError("%s line %d is not instance, pin and net apart by tabs: %s" % (path, number, line.strip()))
            rows.append(tuple(fields[:3]))
    if not rows:
        raise InputError("%s holds no rows" % path)
    return rows


def check(layout, library, report, reference=None, revision=None, eco_rows=None):
    scale = layout["units"]
    design = layout["design"]
    components = layout["components"]
    islands = islands_of(layout)
    # pins that the ECO connects are judged by its table, not as spares
    used = {(instance, pin) for instance, pin, _ in eco_rows or [] if SPARE_NAME.match(instance)}

    # count, and the same islands and cells as the stage that made them
    faults = []
    if len(islands) < ISLANDS_MIN:
        faults.append("%d islands, under %d" % (len(islands), ISLANDS_MIN))
    if reference is not None:
        wanted = {name for names in islands_of(reference).values() for name in names}
        have = {name for names in islands.values() for name in names}
        if wanted - have:
            faults.append("%d spare cells of the reference gone (%s)" % (len(wanted - have), sorted(wanted - have)[0]))
        if have - wanted:
            faults.append("%d spare cells not in the reference (%s)" % (len(have - wanted), sorted(have - wanted)[0]))
    cells = sum(len(names) for names in islands.values())
    report.add("islands", not faults, "%d islands, %d cells%s%s" % (
        len(islands), cells, ", as in the reference" if reference is not None and not faults else "",
        "; " + "; ".join(faults) if faults else ""))

    # mix
    faults = []
    for island, names in sorted(islands.items()):
        counts = {}
        for name in names:
            cell = components[name]["cell"]
            if not cell.endswith(MAIN_FLAVOR):
                faults.append("%s is %s, not the main flavor" % (name, cell))
            if DONT_USE.search(cell):
                faults.append("%s is %s, which the dont-use list bars" % (name, cell))
            counts[family(cell)] = counts.get(family(cell), 0) + 1
        if counts != ISLAND_MIX:
            extra = sorted(set(counts.items()) - set(ISLAND_MIX.items()))
            missing = sorted(set(ISLAND_MIX.items()) - set(counts.items()))
            faults.append("%s: has %s, lacks %s" % (island, extra or "nothing more", missing or "nothing"))
    report.add("spare_mix", bool(islands) and not faults, "%d cells an island: %s%s" % (
        sum(ISLAND_MIX.values()), " ".join("%s %d" % item for item in ISLAND_MIX.items()),
        "; " + "; ".join(faults[:4]) if faults else ""))

    # reach
    points = list(centres(layout, library, scale, islands).values())
    distance, site = farthest_site(layout, scale, points)
    passed = bool(points) and 0 <= distance <= REACH_UM
    report.add("spare_reach", passed, "farthest row site %.2f um from an island centre (at most %.1f)%s" % (
        distance, REACH_UM, " at (%.2f, %.2f)" % site if site else ""))

    # ties, open outputs, fixed places, and nothing changed since the reference
    faults = []
    inputs = 0
    for island, names in sorted(islands.items()):
        ties = {}
        for name in names:
            if family(components[name]["cell"]) == "TIELOx1":
                net = design.connections.get(name, {}).get("L")
                if net is None:
                    faults.append("%s drives no net" % name)
                else:
                    ties[net] = name
        for name in names:
            component = components[name]
            if component["status"] != "FIXED":
                faults.append("%s is %s, not FIXED" % (name, component["status"]))
            cell = library.cell(component["cell"])
            for pin, attributes in cell["pins"].items():
                if attributes["use"] in ("POWER", "GROUND") or (name, pin) in used:
                    continue
                net = design.connections.get(name, {}).get(pin)
                if attributes["direction"] == "OUTPUT":
                    if family(component["cell"]) != "TIELOx1" and net is not None:
                        faults.append("%s/%s drives net %s" % (name, pin, net))
                    continue
                inputs += 1
                if net not in ties:
                    faults.append("%s/%s is on %s, not a tie of %s" % (name, pin, net, island))
        for net, tie in ties.items():
            strangers = [member for member in design.net_members.get(net, [])
                         if member[0] is None or not member[0].startswith(island + "_")]
            if strangers:
                faults.append("tie net %s of %s also reaches %s" % (net, island, "/".join(str(part) for part in strangers[0])))
        if reference is not None:
            for name in names:
                before = reference["components"].get(name)
                if before is None:
                    continue
                if before["cell"] != components[name]["cell"]:
                    faults.append("%s resized from %s to %s" % (name, before["cell"], components[name]["cell"]))
                if before["place"] != components[name]["place"]:
                    faults.append("%s moved from %s to %s" % (name, before["place"], components[name]["place"]))
                now = [pin for pin in design.connections.get(name, {}) if (name, pin) not in used]
                then = [pin for pin in reference["design"].connections.get(name, {}) if (name, pin) not in used]
                if sorted(now) != sorted(then):
                    faults.append("%s has pins %s connected, the reference %s" % (name, sorted(now), sorted(then)))
    report.add("spare_ties", bool(islands) and not faults, "%d inputs on their island's tie-low cells, outputs open, all FIXED%s%s%s" % (
        inputs, ", unchanged since the reference" if reference is not None and not faults else "",
        ", %d pins of %d cells left to the ECO table" % (len(used), len({name for name, _ in used})) if eco_rows else "",
        "; " + "; ".join(faults[:4]) + (" and %d more" % (len(faults) - 4) if len(faults) > 4 else "") if faults else ""))

    if revision is not None:
        check_revision(layout, library, report, reference, revision)
    if eco_rows is not None:
        check_eco_table(layout, library, report, eco_rows)


def check_eco_table(layout, library, report, rows):
    design = layout["design"]
    components = layout["components"]
    nets_of = {}
    for net, members in design.net_members.items():
        for member in members:
            nets_of.setdefault(member, []).append(net)
    faults = []
    seen = set()
    for instance, pin, net in rows:
        if (instance, pin) in seen:
            faults.append("%s/%s has two rows" % (instance, pin))
            continue
        seen.add((instance, pin))
        if instance not in components:
            faults.append("no cell %s" % instance)
            continue
        cell = components[instance]["cell"]
        if pin not in library.cell(cell)["pins"]:
            faults.append("%s (%s) has no pin %s" % (instance, cell, pin))
            continue
        found = sorted(nets_of.get((instance, pin), []))
        if found != [net]:
            faults.append("%s/%s is on %s, not %s" % (instance, pin, " ".join(found) or "no net", net))
            continue
        drivers = ["%s/%s" % (driver[0] or "port", driver[1]) for driver in design.drivers(net, library)]
        if library.is_output(cell, pin):
            if drivers != ["%s/%s" % (instance, pin)]:
                faults.append("%s is driven by %s, not by %s/%s alone" % (net, " ".join(drivers), instance, pin))
        elif len(drivers) != 1:
            faults.append("%s/%s reads %s, which has %d drivers" % (instance, pin, net, len(drivers)))
    spares = {instance for instance, _, _ in rows if SPARE_NAME.match(instance)}
    report.add("eco_table", not faults, "%d rows: %d pins of %d spare cells, %d other pins%s" % (
        len(rows), sum(1 for row in rows if row[0] in spares), len(spares),
        sum(1 for row in rows if row[0] not in spares),
        "; " + "; ".join(faults[:4]) + (" and %d more" % (len(faults) - 4) if len(faults) > 4 else "")
        if faults else ", each pin on its row's net alone"))


def check_revision(layout, library, report, reference, revision):
    scale = layout["units"]
    design = layout["design"]
    components = layout["components"]
    bits = {}
    for name, component in components.items():
        match = REVISION_NAME.match(name)
        if match:
            bits.setdefault(int(match.group(1)), {})[match.group(2)] = name
    faults = []
    value = 0
    if sorted(bits) != list(range(8)):
        faults.append("bits %s, not 0 to 7" % sorted(bits))
    for bit, pair in sorted(bits.items()):
        if sorted(pair) != ["high", "low"]:
            faults.append("bit %d has only %s" % (bit, list(pair)))
            continue
        driven = []
        for side, name in pair.items():
            component = components[name]
            if component["cell"] != REVISION_CELLS[side]:
                faults.append("%s is %s" % (name, component["cell"]))
            if component["status"] != "FIXED":
                faults.append("%s is %s, not FIXED" % (name, component["status"]))
            pin = "H" if side == "high" else "L"
            net = design.connections.get(name, {}).get(pin)
            # an output on a net that nothing reads is open
            if net is not None and any(member[0] != name for member in design.net_members.get(net, [])):
                driven.append(side)
            if reference is not None:
                before = reference["components"].get(name)
                if before is None or before["place"] != component["place"] or before["cell"] != component["cell"]:
                    faults.append("%s moved, resized or added since the reference" % name)
        if len(driven) != 1:
            faults.append("bit %d: %d of its two ties drive logic" % (bit, len(driven)))
        elif driven[0] == "high":
            value |= 1 << bit
        boxes = [box_of(components[name], library, scale) for name in pair.values() if components[name]["place"]]
        if len(boxes) == 2:
            boxes.sort()
            if abs(boxes[0][1] - boxes[1][1]) > 1e-6 or abs(boxes[0][2] - boxes[1][0]) > 1e-6:
                faults.append("bit %d: its ties do not stand side by side" % bit)
    if not faults and value != revision:
        faults.append("the ties give 0x%02x" % value)
    report.add("revision", not faults, "revision 0x%02x from %d tie pairs (expected 0x%02x)%s" % (
        value, len(bits), revision, "; " + "; ".join(faults[:4]) if faults else ""))
