#!/usr/bin/env python3
"""Write the ECO's design description: the base one with its sources and
bench files taken from the patched copy, and each bench run that the patch
changes given as OLD=NEW."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="*", metavar="OLD=NEW")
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
    runs = design["bench"]["plusargs"]
    for change in args.runs:
        old, separator, new = change.partition("=+")
        if not separator or old not in runs:
            sys.exit(f"design: {change} names no run of the base design")
        runs[runs.index(old)] = "+" + new

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
