#!/usr/bin/env python3
"""Write the ECO's design description: the base one with its sources and
bench files taken from the patched copy, and the runs that the patch adds."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/") + "/"

    def moved(path):
        if not path.startswith(("rtl/", "model/", "tb/")):
            sys.exit(f"design: {path} is not under rtl/, model/ or tb/")
        return prefix + path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for run in args.runs:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"design: {run} is already a run of the base design")
        design["bench"]["plusargs"].append(run)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
