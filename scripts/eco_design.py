"""Design description of a patched copy (an ECO or a speed grade): the project's description with its
sources moved under the copy, the extra bench runs, and for a speed grade its clock periods and
constraints."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the project's design description")
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl, model and tb")
parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add")
parser.add_argument("--file", action="append", default=[], help="a unit of the copy's rtl folder that the project lacks")
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target in ns, for a speed grade")
parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints, in place of the project's")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

moved = ("rtl/", "model/", "tb/")


def relocate(path):
    if not path.startswith(moved):
        sys.exit(f"eco_design: {path} is outside the patched folders")
    return f"{args.copy}/{path}"


design["files"] = [relocate(path) for path in design["files"]]
for path in args.file:
    if not path.startswith("rtl/"):
        sys.exit(f"eco_design: {path} is not a unit of the rtl folder")
    if relocate(path) in design["files"]:
        sys.exit(f"eco_design: {path} is already a unit")
    design["files"].append(relocate(path))
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["model"] = relocate(design["model"])
for run in args.run:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"eco_design: the bench already runs {run}")
    design["bench"]["plusargs"].append(run)

clocks = {clock["port"]: clock for clock in design["clocks"]}
for setting in args.period:
    port, _, value = setting.partition("=")
    if port not in clocks:
        sys.exit(f"eco_design: no clock at port {port}")
    clocks[port]["period_ns"] = clocks[port]["target_ns"] = float(value)
if args.sdc:
    design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
