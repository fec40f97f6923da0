#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

SUPPLY_LAYER = "M7"
SUPPLY_NETS = ("VDD", "VSS")
READBACK = re.compile(r"^readback (\S+) (\S+): setup (-?\d+\.\d+) ps, hold (-?\d+\.\d+) ps, (\d+) ports$")
FLOW_FIGURE = re.compile(r"^worst (setup|hold) slack at (slow|fast): (-?\d+\.\d+) ps$")
AGREEMENT_PS = 1.0
SOURCE_COMMAND = re.compile(r"(^|[\[;{])\s*source\s")


class Report:
    def __init__(self):
        self.items = []

    def add(self, name, passed, figures):
        self.items.append((name, passed))
        print("%-14s %s  %s" % (name, "PASS" if passed else "FAIL", figures))


def read_text(path):
    if not os.path.isfile(path):
        raise files.InputError("no file at %s" % path)
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def die_of(def_path):
    units = die = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(word) for word in re.findall(r"-?\d+", line)]
                die = values
            if units and die:
                break
    if not units or not die or len(die) != 4:
        raise files.InputError("%s has no UNITS or rectangular DIEAREA" % def_path)
    return [value / units for value in die]


def read_abstract(path, top):
    """size, pins (direction, use, rects by layer) and obstruction layers of the abstract's macro"""
    macro = {"size": None, "pins": {}, "obstructions": set(), "layers": set()}
    inside = False
    pin = None
    obstruction = False
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            obstruction = True
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            macro["layers"].add(layer)
            if obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append((layer, [float(word) for word in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            inside = False
        elif words[0] == "END" and obstruction and len(words) == 1:
            obstruction = False
    if macro["size"] is None:
        raise files.InputError("%s has no macro %s with a SIZE" % (path, top))
    return macro


def edge_of(box, width, height):
    left, bottom, right, top = box
    tolerance = 1e-6
    if abs(left) < tolerance:
        return "west"
    if abs(right - width) < tolerance:
        return "east"
    if abs(bottom) < tolerance:
        return "south"
    if abs(top - height) < tolerance:
        return "north"
    return None


def check_abstract(path, top, die, ports, settings, report):
    macro = read_abstract(path, top)
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if abs(macro["size"][0] - width) > 1e-6 or abs(macro["size"][1] - height) > 1e-6:
        faults.append("size %.3f x %.3f um, die %.3f x %.3f um" % (macro["size"] + (width, height)))

    edge_layers = settings.get("edge_layers", "").split()
    allowed = {"south": set(edge_layers), "north": set(edge_layers), "west": {settings.get("west_layer")},
               "east": set()}
    supply = [name for name in macro["pins"] if name in SUPPLY_NETS]
    signal = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_NETS}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        faults.append("pins apart from the netlist's ports: missing %s, extra %s" % (missing[:4], extra[:4]))
    by_edge = {}
    for name, pin in sorted(signal.items()):
        placed = [(layer, edge_of(box, width, height)) for layer, box in pin["rects"]]
        good = [edge for layer, edge in placed if edge and layer in allowed[edge]]
        if not good:
            faults.append("%s is not on an edge with its layer (%s)" % (
                name, ", ".join("%s %s" % (layer, edge or "inside") for layer, edge in placed) or "no shape"))
        else:
            by_edge[good[0]] = by_edge.get(good[0], 0) + 1
    for name in SUPPLY_NETS:
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append("no supply pin %s" % name)
        elif pin["use"] not in ("POWER", "GROUND") or {layer for layer, _ in pin["rects"]} != {SUPPLY_LAYER}:
            faults.append("%s is %s on %s" % (name, pin["use"], sorted({layer for layer, _ in pin["rects"]})))
    metals = set(files.ROUTING_LAYERS)
    if not metals <= macro["obstructions"]:
        faults.append("no obstruction on %s" % " ".join(sorted(metals - macro["obstructions"])))
    above = sorted(macro["layers"] & set(files.FORBIDDEN_LAYERS))
    if above:
        faults.append("shapes on %s" % " ".join(above))
    others = sorted(macro["obstructions"] - metals)
    figures = "%.3f x %.3f um, %d signal pins (%s), %s on %s, obstructions on %s%s" % (
        macro["size"][0], macro["size"][1], len(signal),
        ", ".join("%s %d" % item for item in sorted(by_edge.items())), " ".join(sorted(supply)), SUPPLY_LAYER,
        " ".join(layer for layer in files.ROUTING_LAYERS if layer in macro["obstructions"]),
        " and the implant layers %s" % " ".join(others) if others else "")
    report.add("lef", not faults, figures + ("; " + "; ".join(faults[:6]) if faults else ""))


def check_netlist(path, top, library, report):
    design = files.read_verilog(path, top, library)
    physical = sorted({cell for cell in design.instances.values() if library.is_physical(cell)})
    macros = sum(1 for cell in design.instances.values() if library.is_macro(cell))
    figures = "%d instances (%d macros), %d ports" % (len(design.instances), macros, len(design.port_directions))
    report.add("netlist", not physical, figures + ("; physical cells %s" % " ".join(physical[:4]) if physical else ""))
    return design.port_directions


def check_liberty(path, top, corner, ports, report):
    text = read_text(path)
    faults = []
    library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, flags=re.M)
    if not library or library.group(1) != "%s_%s" % (top, corner):
        faults.append("library %s" % (library.group(1) if library else "missing"))
    if not re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(top), text, flags=re.M):
        faults.append("no cell %s" % top)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, flags=re.M))
    missing = sorted(set(ports) - pins)
    if missing:
        faults.append("no pin for %s" % " ".join(missing[:4]))
    checks = len(re.findall(r"timing_type\s*:\s*(setup|hold)_rising", text))
    arcs = len(re.findall(r"timing_type\s*:\s*rising_edge", text))
    figures = "%d pins, %d setup and hold checks, %d clock-to-output arcs" % (len(pins), checks, arcs)
    report.add("liberty %s" % corner, not faults and checks > 0 and arcs > 0,
               figures + ("; " + "; ".join(faults) if faults else ""))


def spef_figures(path, top):
    design = None
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN ") and design is None:
                design = line.split()[1].strip('"')
    if design != top:
        raise files.InputError("%s describes %s, not %s" % (path, design, top))
    return nets, total


def check_spef(views, top, corners, report):
    figures = {}
    for corner in corners:
        path = os.path.join(views, "%s_%s.spef" % (top, corner))
        if not os.path.isfile(path):
            raise files.InputError("no SPEF at %s" % path)
        figures[corner] = spef_figures(path, top)
    nets = {value[0] for value in figures.values()}
    passed = len(nets) == 1 and min(nets) > 0
    report.add("spef", passed, ", ".join("%s %d nets, %.3f pF" % (corner, figures[corner][0], figures[corner][1])
                                         for corner in corners))


def check_sdc(path, mode, ports, report):
    text = read_text(path)
    lines = text.splitlines()
    faults = []
    sources = [number + 1 for number, line in enumerate(lines) if SOURCE_COMMAND.search(line)]
    if sources:
        faults.append("source on lines %s" % " ".join(map(str, sources[:4])))
    if re.search(r"-library\s", text):
        faults.append("a driving cell names its library")
    clocks = re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", text, flags=re.M)
    delays = {}
    unreferenced = 0
    for match in re.finditer(r"^set_(input|output)_delay (.*) \[get_ports \{(\S+)\}\]$", text, flags=re.M):
        side = "-max" if " -max" in match.group(2) else "-min" if " -min" in match.group(2) else "both"
        delays.setdefault(match.group(3), set()).add((match.group(1), side))
        if "-reference_pin" not in match.group(2):
            unreferenced += 1
    if unreferenced:
        faults.append("%d port delays without a reference pin" % unreferenced)
    unset = []
    for port, direction in sorted(ports.items()):
        if port in clocks:
            continue
        kind = "input" if direction == "INPUT" else "output"
        if not {(kind, "-max"), (kind, "-min")} <= delays.get(port, set()):
            unset.append(port)
    if unset:
        faults.append("no -min and -max delay on %s" % " ".join(unset[:4]))
    if not clocks:
        faults.append("no clock")
    figures = "clocks %s, %d ports with delays, %d lines" % (" ".join(clocks), len(delays), len(lines))
    report.add("sdc %s" % mode, not faults, figures + ("; " + "; ".join(faults) if faults else ""))


def check_logs(logs, unmatched, report):
    paths = sorted(glob.glob(os.path.join(logs, "*.log")))
    if not paths:
        raise files.InputError("no log under %s" % logs)
    faults = []
    for path in paths:
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if "[ERROR" in line or line.startswith("Error") or (unmatched and unmatched.search(line)):
                faults.append("%s:%d %s" % (os.path.basename(path), number, line[:120]))
    report.add("logs", not faults, "%d sessions" % len(paths) + ("; " + "; ".join(faults[:4]) if faults else ""))


def readback_figures(logs, modes, corners, report):
    found = {}
    for mode in modes:
        for corner in corners:
            path = os.path.join(logs, "readback_%s_%s.log" % (mode, corner))
            for line in read_text(path).splitlines():
                match = READBACK.match(line)
                if match and match.group(1) == mode and match.group(2) == corner:
                    found[mode, corner] = (float(match.group(3)), float(match.group(4)), int(match.group(5)))
    missing = ["%s %s" % key for key in ((mode, corner) for mode in modes for corner in corners) if key not in found]
    report.add("readback", not missing, ", ".join("%s %s setup %.1f hold %.1f" % (key + found[key][:2])
                                                  for key in sorted(found))
               + ("; no figures for %s" % ", ".join(missing) if missing else ""))
    return found


def flow_figures(path, report):
    found = {}
    for line in read_text(path).splitlines():
        match = FLOW_FIGURE.match(line)
        if match:
            found[match.group(1), match.group(2)] = float(match.group(3))
    wanted = [("setup", "slow"), ("hold", "fast")]
    missing = [key for key in wanted if key not in found]
    report.add("final stage", not missing, "%s: %s" % (path, ", ".join(
        "%s at %s %.1f" % (key + (found[key],)) for key in wanted if key in found))
               + ("; no worst %s at %s" % missing[0] if missing else ""))
    return found


def check_agreement(readback, flow, report):
    # the written constraints must time the block as the flow's own constraints do
    faults = []
    compared = []
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        index = 0 if check == "setup" else 1
        if ("func", corner) not in readback or (check, corner) not in flow:
            faults.append("no func %s at %s to compare" % (check, corner))
            continue
        difference = readback["func", corner][index] - flow[check, corner]
        compared.append("%s %.1f against %.1f" % (check, readback["func", corner][index], flow[check, corner]))
        if abs(difference) > AGREEMENT_PS:
            faults.append("func %s at %s differs by %.1f ps" % (check, corner, difference))
    report.add("agreement", not faults, ", ".join(compared) + ("; " + "; ".join(faults) if faults else ""))


def write_report(path, top, modes, readback, flow, final_log):
    lines = ["Read-back of the hand-off views of %s" % top, "",
             "Worst slack in ps, each from a fresh session that reads the abstract, the timing model, the",
             "netlist with the cell libraries, the corner's SPEF and the mode's written SDC.", "",
             "%-8s %14s %14s" % ("mode", "setup at slow", "hold at fast")]
    for mode in modes:
        setup = readback.get((mode, "slow"), (None, None))[0]
        hold = readback.get((mode, "fast"), (None, None))[1]
        lines.append("%-8s %14s %14s" % (mode, "%.1f" % setup if setup is not None else "missing",
                                         "%.1f" % hold if hold is not None else "missing"))
    lines += ["", "Final stage of the flow (%s), func constraints in its own session:" % final_log,
              "%-8s %14s %14s" % ("func", "%.1f" % flow[("setup", "slow")] if ("setup", "slow") in flow else "missing",
                                  "%.1f" % flow[("hold", "fast")] if ("hold", "fast") in flow else "missing")]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="the hand-off views and their read-back")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--top", default="choshi_grc")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--settings", required=True, help="the flow's settings file, for the pin layers")
    parser.add_argument("--final-log", required=True, help="log of the flow's final stage")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--unmatched", help="pattern of the timer's warning for a constraint that matches nothing")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    views = arguments.views
    top = arguments.top
    logs = os.path.join(views, "logs")
    try:
        expected = ["%s.gds" % top, "%s.lef" % top, "%s.v" % top]
        expected += ["%s_%s.%s" % (top, corner, kind) for corner in arguments.corners for kind in ("lib", "spef")]
        expected += ["%s.%s.sdc" % (top, mode) for mode in arguments.modes]
        absent = [name for name in expected if not os.path.isfile(os.path.join(views, name))
                  or os.path.getsize(os.path.join(views, name)) == 0]
        report.add("files", not absent, "%d views" % len(expected) + ("; missing %s" % " ".join(absent) if absent else ""))

        library = files.Library(files.platform_lefs())
        ports = check_netlist(os.path.join(views, "%s.v" % top), top, library, report)
        check_abstract(os.path.join(views, "%s.lef" % top), top, die_of(arguments.def_file), ports,
                       read_settings(arguments.settings), report)
        for corner in arguments.corners:
            check_liberty(os.path.join(views, "%s_%s.lib" % (top, corner)), top, corner, ports, report)
        check_spef(views, top, arguments.corners, report)
        for mode in arguments.modes:
            check_sdc(os.path.join(views, "%s.%s.sdc" % (top, mode)), mode, ports, report)
        check_logs(logs, re.compile(arguments.unmatched) if arguments.unmatched else None, report)
        readback = readback_figures(logs, arguments.modes, arguments.corners, report)
        flow = flow_figures(arguments.final_log, report)
        check_agreement(readback, flow, report)
        write_report(arguments.report, top, arguments.modes, readback, flow, arguments.final_log)
    except (files.InputError, OSError, ValueError, IndexError) as error:
        print("check_views: FAIL, can't judge %s: %s" % (views, error))
        return 1

    failed = [name for name, passed in report.items if not passed]
    if failed:
        print("check_views: FAIL %s (%d of %d items: %s)" % (views, len(failed), len(report.items), ", ".join(failed)))
        return 1
    print("check_views: PASS %s (%d items), figures in %s" % (views, len(report.items), arguments.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
