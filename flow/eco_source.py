#!/usr/bin/env python3
"""Source of an ECO: the RTL, testbench and unit benches with the change applied"""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    args = parser.parse_args()

    # Copy and patch
    shutil.rmtree(args.out, ignore_errors=True)
    for folder in ("rtl", "tb", os.path.join("tests", "unit")):
        shutil.copytree(folder, os.path.join(args.out, folder))
    with open(args.patch) as patch:
        result = subprocess.run(["patch", "-p1", "-s", "-d", args.out], stdin=patch)
    if result.returncode != 0:
        sys.exit(f"eco_source: FAIL, {args.patch} does not apply")

    # Point the design's description at the copy's RTL and bench, and keep the rest
    with open("design.json") as text:
        design = json.load(text)
    design["files"] = [os.path.join(args.out, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(args.out, path) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            sys.exit(f"eco_source: FAIL, {path} is missing")
    with open(os.path.join(args.out, "design.json"), "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"eco_source: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
