#!/usr/bin/env python3
"""The changed nets' wiring from the scratch route, put into the patched DEF in place of their unrouted
statements; every other statement of the patched DEF is kept as it is."""
import argparse
import re
import sys

NETS = re.compile(r"^NETS (\d+) ;\n(.*?)^END NETS$", re.MULTILINE | re.DOTALL)


def net_statements(text, path):
    match = NETS.search(text)
    if not match:
        sys.exit("eco_splice: %s has no NETS section" % path)
    statements = [piece for piece in re.split(r"(?<= ;)\n", match.group(2).rstrip("\n")) if piece.strip()]
    if len(statements) != int(match.group(1)):
        sys.exit("eco_splice: %s lists %s nets and holds %d" % (path, match.group(1), len(statements)))
    return match, dict((piece.split()[1], piece) for piece in statements)


def pins(statement):
    head = statement.split(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF after the table was applied, changed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5", help="layers that the changed nets may use")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.patched) as handle:
        patched_text = handle.read()
    with open(arguments.routed) as handle:
        routed_text = handle.read()
    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    match, patched = net_statements(patched_text, arguments.patched)
    _, routed = net_statements(routed_text, arguments.routed)
    allowed = set(arguments.layers.split(","))

    wired = 0
    for name in changed:
        if name not in patched or name not in routed:
            sys.exit("eco_splice: net %s is missing from %s" % (
                name, arguments.patched if name not in patched else arguments.routed))
        if pins(patched[name]) != pins(routed[name]):
            sys.exit("eco_splice: net %s has other pins in the scratch route" % name)
        if " + ROUTED " in patched[name]:
            sys.exit("eco_splice: net %s still has wiring in %s" % (name, arguments.patched))
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", routed[name]))
        if layers - allowed:
            sys.exit("eco_splice: net %s uses %s" % (name, " ".join(sorted(layers - allowed))))
        if len(pins(routed[name])) > 1 and " + ROUTED " not in routed[name]:
            sys.exit("eco_splice: net %s is not routed in %s" % (name, arguments.routed))
        wired += " + ROUTED " in routed[name]
        patched[name] = routed[name]

    body = "".join(statement + "\n" for statement in patched.values())
    text = patched_text[:match.start(2)] + body + patched_text[match.end(2):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("eco_splice: %d changed nets, %d of them with wiring, written to %s" % (len(changed), wired, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
