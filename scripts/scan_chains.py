#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files as files

CHAINS = 16


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist or DEF")
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--top", default="choshi_grc")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--include", required=True, help="SystemVerilog include with each chain's length")
    arguments = parser.parse_args()
    try:
        library = files.Library(files.platform_lefs() + arguments.lef)
        if arguments.design.endswith(".def"):
            design = files.read_def(arguments.design, library)["design"]
        else:
            design = files.read_verilog(arguments.design, arguments.top, library)
    except (files.InputError, OSError, ValueError, IndexError) as error:
        print("scan_chains: FAIL, can't read %s: %s" % (arguments.design, error))
        return 1

    lengths = []
    inverts = []
    faults = []
    for chain in range(CHAINS):
        result, error = files.trace_chain(design, library, chain)
        if error:
            faults.append("chain %d: %s" % (chain, error))
            continue
        lengths.append(len(result["flops"]))
        inverts.append(result["inverting"] % 2)
    if faults:
        print("scan_chains: FAIL %s: %s" % (arguments.design, "; ".join(faults[:4])))
        return 1
    with open(arguments.include, "w") as handle:
        handle.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
        handle.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inverts))))
    print("scan_chains: %d chains traced in %s, lengths %s" % (
        CHAINS, arguments.design, " ".join(map(str, lengths))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
