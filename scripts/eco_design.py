# ============================================================================
# eco_design.py
# Design description of an ECO case's changed RTL
# ============================================================================
# Writes a copy of designs/LEVEL.json whose RTL paths point at the case's
# patched copy of rtl/, and whose bench runs carry the case's plusargs
# (such as +revision=1), so that sign-off reads the changed design whole.

import argparse
import json
import sys


def moved(paths, folder):
    out = []
    for path in paths:
        out.append(f"{folder}/{path}" if path.startswith("rtl/") else path)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("folder", help="the case folder that holds the patched rtl/")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    rtl = [path for path in design["files"] if path.startswith("rtl/")]
    if not rtl:
        sys.exit(f"eco_design: {args.design} names no file under rtl/")
    design["files"] = moved(design["files"], args.folder)
    bench = design.get("bench")
    if bench:
        bench["files"] = moved(bench["files"], args.folder)
        if args.plusarg:
            bench["plusargs"] = [" ".join([run] + args.plusarg) for run in bench["plusargs"]]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
