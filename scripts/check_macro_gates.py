#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

MACRO = "fakeregfile_128x64"
GATED_PINS = (("rclk", "ren_in"), ("wclk", "wen_in"))
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICGx")
TWO_INPUT_OR = re.compile(r"^OR2x")
NAME = r"\\\S+(?=\s)|[A-Za-z_][\w$]*"
INSTANCE = re.compile(r"(%s)\s+(%s)\s*\((.*)\)" % (NAME, NAME), re.S)
TOKEN = re.compile(r"\s*(\\\S+(?=\s)|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_]+|[.(){},])")
PUNCTUATION = set(".(){},")
CONSTANT = re.compile(r"^\d+'[bBhHdD][0-9a-fA-F_]+$")


def plain(name):
    """an escaped name that needs no escape is the same net as its plain spelling"""
    name = name.strip()
    return name[1:] if re.match(r"^\\[A-Za-z_][\w$]*$", name) else name


def escaped(text):
    """a net named on the command line, escaped as the netlist spells it"""
    text = plain(text)
    if text.startswith("\\") or re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", text):
        return text
    return "\\" + text


def tokens(text, where):
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        found.append(match.group(1))
        position = match.end()
    if text[position:].strip():
        raise files.InputError("%s: can't read %r" % (where, text[position:position + 40].strip()))
    return found


def connections(body, where):
    """net of every pin, a bus split into pin[msb] .. pin[0]"""
    words = tokens(body, where) + [","]
    pins = {}
    position = 0
    while position < len(words) - 1:
        if words[position:position + 3:2] != [".", "("] or words[position + 1] in PUNCTUATION:
            raise files.InputError("%s: expected .PIN(, found %s" % (where, " ".join(words[position:position + 3])))
        pin = words[position + 1]
        close = words.index(")", position)
        inside = words[position + 3:close]
        if inside[:1] == ["{"] and inside[-1:] == ["}"]:
            nets = inside[1:-1:2]
            if inside[2:-1:2] != [","] * (len(nets) - 1) or PUNCTUATION & set(nets):
                raise files.InputError("%s: can't read the bus on pin %s" % (where, pin))
            bits = [("%s[%d]" % (pin, len(nets) - 1 - index), net) for index, net in enumerate(nets)]
        elif len(inside) == 1 and inside[0] not in PUNCTUATION:
            bits = [(pin, inside[0])]
        elif not inside:
            bits = []
        else:
            raise files.InputError("%s: can't read the connection of pin %s" % (where, pin))
        if words[close + 1] != "," or pin in pins:
            raise files.InputError("%s: pin %s is repeated or not followed by a comma" % (where, pin))
        pins.update((bit, plain(net)) for bit, net in bits)
        pins.setdefault(pin, None)
        position = close + 2
    return {pin: net for pin, net in pins.items() if net is not None}


def read_netlist(path, library):
    with open(path) as handle:
        text = handle.read()
    # comments are blanked rather than cut, so that line numbers still hold
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    netlist = {"cells": {}, "pins": {}, "drivers": {}, "inputs": set(), "assigns": {}}
    modules = ends = 0
    line = 1
    for statement in text.split(";"):
        where = "%s:%d" % (path, line + statement.count("\n", 0, len(statement) - len(statement.lstrip())))
        line += statement.count("\n")
        words = statement.split()
        if words[:1] == ["endmodule"]:
            statement = statement.split("endmodule", 1)[1]
            words = words[1:]
            ends += 1
        if not words or words[0] in ("output", "inout", "wire"):
            continue
        if words[0] == "module":
            modules += 1
        elif words[0] == "input":
            names = re.sub(r"\[\d+:\d+\]", " ", statement.split(None, 1)[1]).split(",")
            netlist["inputs"].update(plain(name) for name in names)
        elif words[0] == "assign":
            match = re.fullmatch(r"\s*assign\s+(%s(?:\[\d+\])?)\s*=\s*(%s(?:\[\d+\])?|\d+'[bB][01]+)\s*" % (NAME, NAME), statement)
            if not match:
                raise files.InputError("%s: can't read the assign" % where)
            netlist["drivers"].setdefault(plain(match.group(1)), []).append((None, "an assign from %s" % plain(match.group(2))))
            netlist["assigns"][plain(match.group(1))] = plain(match.group(2))
        else:
            match = INSTANCE.fullmatch(statement.strip())
            if not match:
                raise files.InputError("%s: can't read the statement %s" % (where, " ".join(words[:3])))
            cell, name = plain(match.group(1)), plain(match.group(2)).lstrip("\\")
            if cell not in library.cells:
                raise files.InputError("%s: cell %s of %s is in no LEF read" % (where, cell, name))
            if name in netlist["cells"]:
                raise files.InputError("%s: instance %s is repeated" % (where, name))
            netlist["cells"][name] = cell
            netlist["pins"][name] = connections(match.group(3), "%s, instance %s" % (where, name))
            for pin, net in netlist["pins"][name].items():
                if pin not in library.cells[cell]["pins"]:
                    raise files.InputError("%s: %s has no pin %s" % (where, cell, pin))
                if library.is_output(cell, pin):
                    netlist["drivers"].setdefault(net, []).append((name, pin))
    # a netlist cut short at a statement's end would read as a smaller design
    if modules != 1 or ends != 1:
        raise files.InputError("%s is not one flat module (%d module and %d endmodule statements)" % (path, modules, ends))
    return netlist


def drivers(netlist, net):
    found = list(netlist["drivers"].get(net, []))
    if net in netlist["inputs"] or re.sub(r"\[\d+\]$", "", net) in netlist["inputs"]:
        found.append((None, "input port %s" % net))
    return found


def enable_source(netlist, net):
    """first net back from an enable that no buffer or inverter drives, and whether an odd number of
    inverters stands between; timing repair splits an enable net with buffers and inverter pairs"""
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        found = drivers(netlist, net)
        if len(found) != 1 or found[0][0] is None or "A" not in netlist["pins"][found[0][0]]:
            break
        cell = netlist["cells"][found[0][0]]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            break
        net = netlist["pins"][found[0][0]]["A"]
    return net, inverted


def gate_path(netlist, macro, clock, enable, clock_enable=None):
    """clock gate and buffers between a macro clock pin and its gate"""
    pins = netlist["pins"][macro]
    net = pins.get(clock)
    if net is None:
        raise files.InputError("%s is not connected" % clock)
    buffers = []
    while True:
        through = " (through buffers %s)" % " ".join(reversed(buffers)) if buffers else ""
        found = drivers(netlist, net)
        if len(found) != 1:
            raise files.InputError("net %s has %s%s" % (net, "%d drivers" % len(found) if found else "no driver", through))
        instance, pin = found[0]
        if instance is None:
            raise files.InputError("net %s is driven by %s, not a clock gate%s" % (net, pin, through))
        cell = netlist["cells"][instance]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            break
        if not BUFFER.match(cell):
            raise files.InputError("net %s is driven by %s (%s) pin %s, not a buffer or a clock gate%s" % (
                net, instance, cell, pin, through))
        if instance in buffers or "A" not in netlist["pins"][instance]:
            raise files.InputError("buffer %s is in a loop or has no input%s" % (instance, through))
        buffers.append(instance)
        net = netlist["pins"][instance]["A"]
    if clock_enable is not None:
        return instance, list(reversed(buffers)), clock_enable_error(netlist, instance, clock_enable)
    return instance, list(reversed(buffers)), enable_error(netlist, instance, pins.get(enable), enable)


def enable_error(netlist, gate, macro_enable, enable):
    gate_enable = netlist["pins"][gate].get("ENA")
    if gate_enable is None or macro_enable is None:
        return "gate %s ENA or macro pin %s is not connected" % (gate, enable)
    expected, found = enable_source(netlist, macro_enable), enable_source(netlist, gate_enable)
    if expected == found:
        return None
    return "gate %s ENA is %s, but %s is %s" % (gate, traced(gate_enable, found), enable, traced(macro_enable, expected))


def traced(net, source):
    name, inverted = source
    return net if net == name and not inverted else "%s (from %s%s)" % (net, "inverted " if inverted else "", name)


def clock_enable_error(netlist, gate, clock_enable):
    gate_enable = netlist["pins"][gate].get("ENA")
    if gate_enable is None:
        return "gate %s ENA is not connected" % gate
    expected, found = enable_source(netlist, clock_enable), enable_source(netlist, gate_enable)
    if not drivers(netlist, clock_enable):
        return "gate %s ENA is %s, and the clock enable %s has no driver" % (gate, traced(gate_enable, found), clock_enable)
    if expected == found:
        return None
    return "gate %s ENA is %s, not the clock enable %s" % (gate, traced(gate_enable, found), traced(clock_enable, expected))


def trace_back(netlist, net, inverters):
    """first net back from net that no buffer (nor inverter, where allowed) drives, its drivers, the cells
    passed on the way and whether they invert; assigns are followed as wires"""
    passed = []
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in netlist["assigns"] and len(drivers(netlist, net)) == 1:
            net = netlist["assigns"][net]
            continue
        found = drivers(netlist, net)
        if len(found) != 1 or found[0][0] is None:
            return net, found, passed, inverted
        instance = found[0][0]
        cell = netlist["cells"][instance]
        if inverters and files.INVERTER_CELL.match(cell):
            inverted = not inverted
        elif not files.BUFFER_CELL.match(cell):
            return net, found, passed, inverted
        if "A" not in netlist["pins"][instance]:
            return net, found, passed, inverted
        passed.append(instance)
        net = netlist["pins"][instance]["A"]
    return net, None, passed, inverted


def origin(netlist, net, found):
    if CONSTANT.match(net):
        return "tied to %s" % net
    if found is None:
        return "net %s, on a loop of buffers" % net
    if not found:
        return "net %s, which has no driver" % net
    if len(found) > 1:
        return "net %s, which has %d drivers" % (net, len(found))
    instance, pin = found[0]
    if instance is None:
        return pin
    return "net %s from %s (%s) pin %s" % (net, instance, netlist["cells"][instance], pin)


def through(passed):
    return " through %s" % " ".join(reversed(passed)) if passed else ""


def test_enable_error(netlist, gate, port):
    net = netlist["pins"][gate].get("SE")
    if net is None:
        return "gate %s SE is not connected" % gate
    source, found, passed, inverted = trace_back(netlist, net, inverters=True)
    if source != port or found != [(None, "input port %s" % port)]:
        return "gate %s SE is %s%s, not input port %s" % (gate, origin(netlist, source, found), through(passed), port)
    if inverted:
        return "gate %s SE is input port %s inverted%s" % (gate, port, through(passed))
    return None


def tree_error(netlist, gate, port):
    """the clock pin of a gate must hang on the clock tree alone, so every cell back to the port is a
    buffer or an inverter and the inversions cancel"""
    net = netlist["pins"][gate].get("CLK")
    if net is None:
        return "gate %s CLK is not connected" % gate
    source, found, passed, inverted = trace_back(netlist, net, inverters=True)
    if source != port or found != [(None, "input port %s" % port)]:
        return "gate %s CLK is %s%s, not the clock tree of input port %s" % (
            gate, origin(netlist, source, found), through(passed), port)
    if inverted:
        return "gate %s CLK is input port %s inverted%s" % (gate, port, through(passed))
    return None


def or_check(netlist, net, inputs):
    """net is a two-input OR of the given nets, with buffers and inverter pairs allowed on every branch"""
    source, found, passed, inverted = trace_back(netlist, net, inverters=True)
    if not found or len(found) != 1 or found[0][0] is None:
        return False, "is %s%s, not a two-input OR" % (origin(netlist, source, found), through(passed))
    instance = found[0][0]
    cell = netlist["cells"][instance]
    if not TWO_INPUT_OR.match(cell):
        return False, "is %s%s, not a two-input OR" % (origin(netlist, source, found), through(passed))
    pins = netlist["pins"][instance]
    sources = sorted(trace_back(netlist, pins[pin], inverters=True)[::3] for pin in ("A", "B") if pin in pins)
    wanted = sorted(trace_back(netlist, other, inverters=True)[::3] for other in inputs)
    names = " and ".join(name + (" inverted" if flip else "") for name, flip in sources) or "nothing"
    described = "the %sOR %s (%s)%s of %s" % ("inverse of the " if inverted else "", instance, cell, through(passed), names)
    if inverted or sources != wanted:
        return False, "is %s, not of %s" % (described, " and ".join(inputs))
    return True, "is %s" % described


def glob(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def clock_enable_rule(text):
    """PATTERN/PIN=NET, where * in the instance pattern stands for any run of characters"""
    match = re.fullmatch(r"(.+)/(\w+)=(\S+)", text)
    if not match or match.group(2) not in dict(GATED_PINS):
        raise argparse.ArgumentTypeError("expected INSTANCE/PIN=NET with PIN one of %s, got %r" % (
            " ".join(dict(GATED_PINS)), text))
    return glob(match.group(1)), match.group(2), escaped(match.group(3)), text


def or_rule(text):
    match = re.fullmatch(r"(\S+?)=(\S+),(\S+)", text)
    if not match:
        raise argparse.ArgumentTypeError("expected NET=INPUT,INPUT, got %r" % text)
    return escaped(match.group(1)), (escaped(match.group(2)), escaped(match.group(3)))


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", " ".join(key))]


def main():
    parser = argparse.ArgumentParser(description="clock gate of every %s clock pin in a flat netlist" % MACRO)
    parser.add_argument("netlist")
    parser.add_argument("--clock-enable", metavar="INSTANCE/PIN=NET", action="append", default=[],
                        type=clock_enable_rule, help="gate ENA of the matching macro clock pins is NET, "
                        "not the macro's own port enable (* matches any characters)")
    parser.add_argument("--or-of", metavar="NET=INPUT,INPUT", action="append", default=[], type=or_rule,
                        help="NET is a two-input OR of the two nets, through buffers and inverter pairs")
    parser.add_argument("--test-enable", metavar="PORT", help="every gate SE comes from PORT through buffers and inverter pairs")
    parser.add_argument("--clock", metavar="PORT", help="every gate CLK comes from PORT through buffers and inverter pairs")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.netlist):
            raise files.InputError("no file at %s" % arguments.netlist)
        netlist = read_netlist(arguments.netlist, files.Library(files.platform_lefs()))
    except (files.InputError, OSError, ValueError, IndexError) as error:
        print("gate-path check: FAIL, can't read %s: %s" % (arguments.netlist, error))
        return 1
    macros = [name for name, cell in netlist["cells"].items() if cell == MACRO]
    if not macros:
        print("gate-path check: FAIL, %s holds no instance of %s" % (arguments.netlist, MACRO))
        return 1

    clock_enables = {}
    for pattern, clock, net, text in arguments.clock_enable:
        matched = [macro for macro in macros if pattern.fullmatch(macro)]
        if not matched:
            print("gate-path check: FAIL --clock-enable %s matches no %s in %s" % (text, MACRO, arguments.netlist))
            return 1
        for macro in matched:
            if clock_enables.get((macro, clock), net) != net:
                print("gate-path check: FAIL --clock-enable gives %s %s two clock enables" % (macro, clock))
                return 1
            clock_enables[macro, clock] = net

    results = {}
    for macro in macros:
        for clock, enable in GATED_PINS:
            try:
                results[macro, clock] = gate_path(netlist, macro, clock, enable, clock_enables.get((macro, clock)))
            except files.InputError as error:
                results[macro, clock] = (None, [], str(error))

    # test enable and clock of the gates, where asked for
    for key, (gate, buffers, error) in results.items():
        if gate is None:
            continue
        errors = [error]
        if arguments.test_enable:
            errors.append(test_enable_error(netlist, gate, escaped(arguments.test_enable)))
        if arguments.clock:
            errors.append(tree_error(netlist, gate, escaped(arguments.clock)))
        results[key] = (gate, buffers, "; ".join(filter(None, errors)) or None)

    # each gated pin is a net of its own in the layout, so a gate may drive one macro pin only
    by_gate = {}
    for key, (gate, _, _) in results.items():
        if gate is not None:
            by_gate.setdefault(gate, []).append(key)
    for gate, keys in by_gate.items():
        for key in keys:
            others = ", ".join("%s %s" % other for other in sorted(keys, key=natural) if other != key)
            if others:
                shared = "gate %s also drives %s" % (gate, others)
                results[key] = (gate, results[key][1], "; ".join(filter(None, (results[key][2], shared))))

    failed = 0
    for key in sorted(results, key=natural):
        gate, buffers, error = results[key]
        if error:
            failed += 1
            print("%s %s: FAIL %s" % (key + (error,)))
        else:
            print("%s %s: PASS gate %s, buffers %s" % (key + (gate, " ".join(buffers) or "none")))

    wrong = 0
    for net, inputs in arguments.or_of:
        passed, text = or_check(netlist, net, inputs)
        wrong += not passed
        print("%s: %s %s" % (net, "PASS" if passed else "FAIL", text))
    rules = ["ENA of %d pins is the clock enable given" % len(clock_enables)] if clock_enables else []
    if arguments.test_enable:
        rules.append("every SE is %s" % escaped(arguments.test_enable))
    if arguments.clock:
        rules.append("every CLK is on the tree of %s" % escaped(arguments.clock))
    if rules:
        print("gate-path check: also checked that %s" % ", ".join(rules))
    if failed:
        print("gate-path check: FAIL %d of %d macro pins in %s" % (failed, len(results), arguments.netlist))
        return 1
    if wrong:
        print("gate-path check: FAIL %d of %d clock enables in %s" % (wrong, len(arguments.or_of), arguments.netlist))
        return 1
    print("gate-path check: PASS %d macro pins of %d %s in %s" % (len(results), len(macros), MACRO, arguments.netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
