#!/usr/bin/env python3
import argparse
import os
import re
import sys

# case: (file under the views folder, edit, item whose check must fail)
CASES = {
    "sdc-source": ("choshi_grc.func.sdc", "source", "sdc func"),
    "sdc-unreferenced": ("choshi_grc.shift.sdc", "unreferenced", "sdc shift"),
    "lef-pin-inside": ("choshi_grc.lef", "pin_inside", "lef"),
    "liberty-pin": ("choshi_grc_fast.lib", "drop_pin", "liberty fast"),
    "spef-nets": ("choshi_grc_fast.spef", "drop_net", "spef"),
    "logs-error": ("logs/func.log", "error", "logs"),
    "readback-figure": ("logs/readback_func_fast.log", "drop_figure", "readback"),
    "readback-slack": ("logs/readback_func_slow.log", "shift_setup", "agreement"),
}


def edit(text, kind):
    if kind == "source":
        return text + "source constraints/environment.sdc\n"
    if kind == "unreferenced":
        changed, count = re.subn(r" -reference_pin \S+", "", text, count=1)
    elif kind == "pin_inside":
        # the first signal pin's first rectangle moves to the middle of the die
        changed, count = re.subn(r"(PIN (?!VDD|VSS)\S+.*?RECT )[-\d. ]+;", r"\g<1>90.0 60.0 90.2 60.2 ;", text,
                                 count=1, flags=re.S)
    elif kind == "drop_pin":
        changed, count = re.subn(r"pin\s*\(\s*\"?lr_valid\"?\s*\)", "pin (lr_valid_gone)", text, count=1)
    elif kind == "drop_net":
        changed, count = re.subn(r"^\*D_NET .*?^\*END\n", "", text, count=1, flags=re.M | re.S)
    elif kind == "error":
        return text + "[ERROR STA-0000] planted by the fault case\n"
    elif kind == "shift_setup":
        # as if the written constraints had lost a port budget
        changed, count = re.subn(r"^(readback func slow: setup )(-?\d+\.\d+)",
                                 lambda match: "%s%.1f" % (match.group(1), float(match.group(2)) + 25.0), text, flags=re.M)
    elif kind == "drop_figure":
        changed, count = re.subn(r"^readback .*\n", "", text, flags=re.M)
    else:
        raise ValueError(kind)
    if not count:
        raise ValueError("the edit %s changes nothing" % kind)
    return changed


def main():
    parser = argparse.ArgumentParser(description="copies of the hand-off views, each with one planted fault")
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--list", action="store_true", help="print each case and the item it must fail")
    arguments = parser.parse_args()
    if arguments.list:
        for name, (_, _, item) in sorted(CASES.items()):
            print("%s %s" % (name, item.replace(" ", "_")))
        return 0
    for name, (target, kind, _) in sorted(CASES.items()):
        case = os.path.join(arguments.out, name)
        for root, _, names in os.walk(arguments.views):
            relative = os.path.relpath(root, arguments.views)
            os.makedirs(os.path.join(case, relative), exist_ok=True)
            for file in names:
                source = os.path.abspath(os.path.join(root, file))
                destination = os.path.join(case, relative, file)
                if os.path.lexists(destination):
                    os.remove(destination)
                if os.path.normpath(os.path.join(relative, file)) == target:
                    with open(source) as handle:
                        text = handle.read()
                    with open(destination, "w") as handle:
                        handle.write(edit(text, kind))
                else:
                    os.symlink(source, destination)
        if not os.path.isfile(os.path.join(case, target)) or os.path.islink(os.path.join(case, target)):
            print("views_cases: FAIL, %s has no %s to edit" % (name, target))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
