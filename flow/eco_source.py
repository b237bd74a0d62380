#!/usr/bin/env python3
"""Source of an ECO: the RTL, testbench, model and unit benches with the change applied"""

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
    parser.add_argument("--design", required=True, help="the design's description of the copy, for sign-off")
    args = parser.parse_args()

    # Copy and patch
    shutil.rmtree(args.out, ignore_errors=True)
    # The unit benches read the model and the vectors beside them
    for folder in ("rtl", "tb", "model", os.path.join("tests", "unit"), os.path.join("tests", "cases")):
        shutil.copytree(folder, os.path.join(args.out, folder))
    with open(args.patch) as patch:
        result = subprocess.run(["patch", "-p1", "-s", "-d", args.out], stdin=patch)
    if result.returncode != 0:
        sys.exit(f"eco_source: FAIL, {args.patch} does not apply")

    # Point the design's description at the copy's RTL and bench, and keep the rest. The copy
    # keeps the original beside its unit benches, which read it from the copy's root.
    shutil.copy("design.json", os.path.join(args.out, "design.json"))
    with open("design.json") as text:
        design = json.load(text)
    design["files"] = [os.path.join(args.out, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(args.out, path) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            sys.exit(f"eco_source: FAIL, {path} is missing")
    with open(args.design, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"eco_source: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
