"""Design description of an ECO's patched copy: the project's description with its sources moved under
the copy, and the ECO's extra bench runs."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the project's design description")
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl, model and tb")
parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add")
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
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["model"] = relocate(design["model"])
for run in args.run:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"eco_design: the bench already runs {run}")
    design["bench"]["plusargs"].append(run)

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
