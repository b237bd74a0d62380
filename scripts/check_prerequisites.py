#!/usr/bin/env python3
"""Commands and Python packages that the build and the checks need"""

import argparse
import importlib.metadata
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commands", nargs="+", required=True)
    parser.add_argument("--requirements", nargs="+", required=True, help="pip requirement files")
    args = parser.parse_args()

    missing = []
    for command in args.commands:
        if shutil.which(command) is None:
            missing.append(f"command {command}")

    # Check each package that a requirement file names, at its pinned version where it has one
    for path in args.requirements:
        with open(path) as requirements:
            for line in requirements:
                line = line.split("#")[0].strip()
                if not line:
                    continue
                match = re.match(r"^([A-Za-z0-9_.-]+)\s*(?:==\s*([^\s;]+))?", line)
                if not match:
                    sys.exit(f"prerequisites: FAIL, unparsed line in {path}: {line}")
                name, pinned = match.groups()
                try:
                    version = importlib.metadata.version(name)
                except importlib.metadata.PackageNotFoundError:
                    missing.append(f"Python package {name} ({path}; python3 -m pip install -r {path})")
                    continue
                if pinned and version != pinned:
                    missing.append(f"Python package {name} {pinned}, found {version} ({path})")

    for item in missing:
        print(f"prerequisites: missing {item}")
    if missing:
        print(f"prerequisites: FAIL, {len(missing)} missing")
        return 1
    print(f"prerequisites: {len(args.commands)} commands and the Python packages of "
          f"{', '.join(args.requirements)} are present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
