import glob
import os
import re

FORBIDDEN_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
ROUTING_LAYERS = tuple("M%d" % index for index in range(1, 8))
BUFFER_CELL = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER_CELL = re.compile(r"^(INVx|CKINV)")
FLOP_CELL = re.compile(r"^(DFF|DFH|SDF)")
SCAN_FLOP_CELL = re.compile(r"^SDFH")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class InputError(Exception):
    pass


def platform_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise InputError("FLOW_HOME is not set, so the platform LEFs can't be found")
    files = sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lef", "*.lef")))
    if not files:
        raise InputError("no LEF under %s/platforms/asap7/lef" % home)
    return files


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.layers = []
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) >= 2 and words[1] != ";":
                if words[1] not in self.layers:
                    self.layers.append(words[1])
            elif words[0] == "MACRO":
                macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                self.cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END":
                if pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] in self.cells and self.cells[words[1]] is macro:
                    macro = None
                    pin = None

    def cell(self, name):
        if name not in self.cells:
            raise InputError("cell %s is in no LEF read" % name)
        return self.cells[name]

    def is_macro(self, name):
        return self.cell(name)["class"].startswith("BLOCK")

    def is_physical(self, name):
        kind = self.cell(name)["class"]
        return kind in PHYSICAL_CLASSES or name.startswith("DECAP")

    def is_output(self, cell, pin):
        pins = self.cell(cell)["pins"]
        return pin in pins and pins[pin]["direction"] == "OUTPUT"


class Design:
    def __init__(self):
        self.aliases = {}
        self.driver_cache = {}
        self.instances = {}
        self.connections = {}
        self.net_members = {}
        self.port_nets = {}
        self.port_directions = {}

    def connect(self, instance, pin, net):
        self.connections.setdefault(instance, {})[pin] = net
        self.net_members.setdefault(net, []).append((instance, pin))

    def connect_port(self, port, net):
        self.port_nets[port] = net
        self.net_members.setdefault(net, []).append((None, port))

    def drivers(self, net, library):
        if net in self.driver_cache:
            return self.driver_cache[net]
        found = []
        for instance, pin in self.net_members.get(net, []):
            if instance is None:
                if self.port_directions.get(pin) == "INPUT":
                    found.append((None, pin))
            elif library.is_output(self.instances[instance], pin):
                found.append((instance, pin))
        self.driver_cache[net] = found
        return found


def read_def(path, library):
    if not os.path.isfile(path):
        raise InputError("no DEF at %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text).replace("\\", "")
    tokens = text.split()
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "layer_uses": [], "design": Design()}
    section = None
    statement = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if section is None:
            if token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
                section = token
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
                continue
            statement.append(token)
            if token == ";":
                top_statement(statement, layout)
                statement = []
            continue
        if token == "END" and index < len(tokens) and tokens[index] == section:
            section = None
            index += 1
            statement = []
            continue
        statement.append(token)
        if token == ";":
            section_statement(section, statement, layout, library)
            statement = []
    if layout["units"] is None or layout["die"] is None:
        raise InputError("%s has no UNITS or DIEAREA" % path)
    return layout


def numbers_in(words):
    return [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]


def top_statement(words, layout):
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        layout["units"] = float(words[3])
    elif words[0] == "DIEAREA":
        values = numbers_in(words)
        xs = values[0::2]
        ys = values[1::2]
        layout["die"] = (min(xs), min(ys), max(xs), max(ys))
    elif words[0] == "ROW":
        x, y = float(words[3]), float(words[4])
        count_x = count_y = 1
        step_x = step_y = 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = float(words[at + 1]), float(words[at + 2])
        layout["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
    note_layers(words, layout, "top")


def note_layers(words, layout, where):
    after = ("LAYER", "LAYERS", "ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON", "SHIELD")
    for position, word in enumerate(words[:-1]):
        if word in after:
            following = words[position + 1]
            if word == "SHIELD":
                following = words[position + 2] if position + 2 < len(words) else ""
            if following in ("(", ";", "+"):
                continue
            layout["layer_uses"].append((following, where, words[1] if len(words) > 1 else ""))
            if word == "LAYERS":
                for extra in words[position + 2:position + 4]:
                    layout["layer_uses"].append((extra, where, words[1]))


def section_statement(section, words, layout, library):
    if words[0] != "-":
        raise InputError("unparsed %s statement: %s" % (section, " ".join(words[:8])))
    name = words[1]
    note_layers(words, layout, section)
    if section == "COMPONENTS":
        cell = words[2]
        place = None
        status = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                status = keyword
        layout["components"][name] = {"cell": cell, "place": place, "status": status}
        layout["design"].instances[name] = cell
    elif section == "PINS":
        pin = {"net": name, "direction": "INPUT", "use": "SIGNAL", "layers": [], "rects": [],
               "place": None}
        position = 2
        while position < len(words):
            word = words[position]
            if word == "NET":
                pin["net"] = words[position + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "LAYER":
                pin["layers"].append(words[position + 1])
                values = []
                scan = position + 2
                while len(values) < 4 and scan < len(words) and words[scan] not in ("+", ";"):
                    if words[scan] not in ("(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                        values.append(float(words[scan]))
                    scan += 1
                pin["rects"].append(tuple(values))
            elif word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                pin["place"] = (float(words[position + 2]), float(words[position + 3]),
                                words[position + 5])
            position += 1
        layout["pins"][name] = pin
        if pin["use"] not in ("POWER", "GROUND"):
            layout["design"].port_directions[name] = pin["direction"]
    elif section == "NETS":
        position = 2
        while position < len(words) and words[position] not in ("+", ";"):
            if words[position] == "(":
                close = words.index(")", position)
                member, pin = words[position + 1], words[position + 2]
                if member == "PIN":
                    layout["design"].connect_port(pin, name)
                elif member != "*":
                    layout["design"].connect(member, pin, name)
                position = close + 1
            else:
                position += 1
    elif section == "BLOCKAGES":
        kind = words[1]
        soft = "+ SOFT" in " ".join(words) or "PARTIAL" in words
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        rects = []
        for position, word in enumerate(words):
            if word == "RECT":
                values = [float(value) for value in words[position + 1:position + 9]
                          if value not in ("(", ")")]
                if len(values) < 4:
                    raise InputError("unparsed blockage: %s" % " ".join(words))
                rects.append(tuple(values[:4]))
        layout["blockages"].append({"kind": kind, "soft": soft, "layer": layer, "rects": rects})


IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_verilog(path, top, library):
    if not os.path.isfile(path):
        raise InputError("no netlist at %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = IDENTIFIER.findall(text)
    statements = []
    current = []
    inside = False
    for token in tokens:
        if token == "module":
            current = ["module"]
            inside = True
            continue
        if not inside:
            continue
        if token == "endmodule":
            statements.append(current) if current else None
            statements.append(["endmodule"])
            current = []
            inside = False
            continue
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    design = Design()
    widths = {}
    aliases = {}
    module = None
    found = False
    for words in statements:
        if words[0] == "module":
            module = words[1].lstrip("\\")
            continue
        if words[0] == "endmodule":
            module = None
            continue
        if module != top:
            continue
        found = True
        if words[0] in ("input", "output", "inout", "wire"):
            low, high, names = declared(words)
            for name in names:
                widths[name] = (low, high)
                if words[0] != "wire":
                    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[words[0]]
                    for bit in expand(name, widths):
                        design.port_directions[bit] = direction
        elif words[0] == "assign":
            equal = words.index("=")
            left = bits(words[1:equal], widths)
            right = bits(words[equal + 1:-1], widths)
            for target, source in zip(left, right):
                aliases[target] = source
        elif words[0] in library.cells or words[0].lstrip("\\") in library.cells:
            cell = words[0].lstrip("\\")
            name = words[1].lstrip("\\")
            design.instances[name] = cell
            for pin, expression in pin_expressions(words[2:]):
                nets = bits(expression, widths)
                if len(nets) == 1:
                    design.connect(name, pin, nets[0])
                else:
                    for offset, net in enumerate(reversed(nets)):
                        design.connect(name, "%s[%d]" % (pin, offset), net)
        elif words[0] in ("parameter", "localparam", "supply0", "supply1", "reg", "(", "timescale"):
            continue
        else:
            raise InputError("%s: unknown cell or statement %s" % (path, " ".join(words[:4])))
    if not found:
        raise InputError("%s holds no module %s" % (path, top))
    resolve_aliases(design, aliases)
    for port in design.port_directions:
        net = design.aliases.get(port, port)
        design.port_nets[port] = net
        design.net_members.setdefault(net, []).append((None, port))
    return design


def declared(words):
    low = high = None
    names = []
    position = 1
    while position < len(words) and words[position] != ";":
        word = words[position]
        if word == "[":
            high, low = int(words[position + 1]), int(words[position + 3])
            position += 5
            continue
        if word not in (",", "wire", "reg", "logic", "signed"):
            names.append(word.lstrip("\\"))
        position += 1
    return low, high, names


def expand(name, widths):
    low, high = widths.get(name, (None, None))
    if low is None:
        return [name]
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, index) for index in range(high, low - step, -step)]


def bits(words, widths):
    """net bits of an expression, most significant first"""
    result = []
    position = 0
    words = [word for word in words if word not in ("{", "}", "(", ")")]
    while position < len(words):
        word = words[position]
        if word == ",":
            position += 1
            continue
        if re.match(r"^\d+'[bB]", word):
            digits = word.split("'")[1][1:].replace("_", "")
            size = int(word.split("'")[0])
            digits = digits.rjust(size, "0")
            result.extend("1'b%s" % digit for digit in digits[-size:])
            position += 1
            continue
        name = word.lstrip("\\")
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = 1 if high >= low else -1
                result.extend("%s[%d]" % (name, index) for index in range(high, low - step, -step))
                position += 6
            else:
                result.append("%s[%s]" % (name, words[position + 2]))
                position += 4
            continue
        result.extend(expand(name, widths))
        position += 1
    return result


def pin_expressions(words):
    position = 0
    while position < len(words):
        if words[position] == "." and position + 2 < len(words) and words[position + 2] == "(":
            pin = words[position + 1]
            depth = 0
            start = position + 3
            scan = position + 2
            while scan < len(words):
                if words[scan] == "(":
                    depth += 1
                elif words[scan] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                scan += 1
            yield pin, words[start:scan]
            position = scan + 1
        else:
            position += 1


def resolve_aliases(design, aliases):
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # a port driven by an assign keeps its own name, so its members join the source net
    joined = {}
    for target in aliases:
        joined.setdefault(root(target), []).append(target)
    for source, targets in joined.items():
        members = design.net_members.setdefault(source, [])
        for target in targets:
            members.extend(design.net_members.pop(target, []))
    for instance, pins in design.connections.items():
        for pin, net in pins.items():
            pins[pin] = root(net)
    design.aliases = {target: root(target) for target in aliases}


def trace_chain(design, library, chain):
    """walk back from scan_out[chain] to scan_in[chain] through SDFH QN to SI"""
    target = "scan_in[%d]" % chain
    net = design.port_nets.get("scan_out[%d]" % chain)
    if net is None:
        return None, "scan_out[%d] is not in the design" % chain
    flops = []
    inverting = 0
    buffers = 0
    seen = set()
    while True:
        if net in seen:
            return None, "loop at net %s" % net
        seen.add(net)
        drivers = design.drivers(net, library)
        if len(drivers) != 1:
            return None, "net %s has %d drivers after %d flops" % (net, len(drivers), len(flops))
        instance, pin = drivers[0]
        if instance is None:
            if pin == target:
                return {"flops": list(reversed(flops)), "inverting": inverting,
                        "buffers": buffers}, None
            return None, "reaches port %s, not %s" % (pin, target)
        cell = design.instances[instance]
        pins = design.connections[instance]
        if SCAN_FLOP_CELL.match(cell) and pin == "QN":
            flops.append(instance)
            inverting += 1
            net = pins.get("SI")
        elif BUFFER_CELL.match(cell) and "A" in pins:
            buffers += 1
            net = pins["A"]
        elif INVERTER_CELL.match(cell) and "A" in pins:
            buffers += 1
            inverting += 1
            net = pins["A"]
        else:
            return None, "net %s is driven by %s (%s) pin %s after %d flops" % (
                net, instance, cell, pin, len(flops))
        if net is None:
            return None, "%s has no SI net" % instance


def clock_root(design, library, instance):
    """port that the clock pin of a flop traces back to, through buffers and clock gates"""
    net = design.connections.get(instance, {}).get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = design.drivers(net, library)
        if len(drivers) != 1:
            return None
        driver, pin = drivers[0]
        if driver is None:
            return pin
        cell = design.instances[driver]
        pins = design.connections[driver]
        if CLOCK_GATE_CELL.match(cell):
            net = pins.get("CLK")
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = pins.get("A")
        else:
            return None
    return None
