#!/usr/bin/env python3
"""Supply pins of the abstract"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from feed_points import feed_points, read_straps  # noqa: E402

LAYER = "M9"
SUPPLIES = ("VDD", "VSS")


# Straps that carry a feed point, as rectangles in um
def feed_rectangles(def_path):
    die, straps = read_straps(def_path, LAYER)
    rectangles = {}
    for net in SUPPLIES:
        if net not in straps:
            sys.exit(f"abstract_supply: no {LAYER} straps of {net} in {def_path}")
        chosen = sorted({strap for strap, _ in feed_points(die, straps[net])})
        rectangles[net] = [(x - width / 2, low, x + width / 2, high) for x, low, high, width in chosen]
    return die, rectangles


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rectangle_line(box, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;\n"


# Obstruction on the pin layer everywhere but on the pin straps
def open_bands(die, rectangles):
    straps = sorted(box for boxes in rectangles.values() for box in boxes)
    bands = []
    left = die[0]
    for x0, _, x1, _ in straps:
        if x0 > left:
            bands.append((left, die[1], x0, die[3]))
        left = max(left, x1)
    if left < die[2]:
        bands.append((left, die[1], die[2], die[3]))
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, rectangles = feed_rectangles(args.def_path)
    with open(args.lef) as source:
        lines = source.readlines()

    # Replace each supply pin's shapes with its feed straps
    output = []
    replaced = set()
    opened = False
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in SUPPLIES:
            net = words[1]
            end = next(k for k in range(index, len(lines)) if lines[k].split()[:2] == ["END", net])
            body = lines[index:end + 1]
            header = [text for text in body if text.split()[:1] in (["DIRECTION"], ["USE"])]
            output.append(line)
            output += header
            output.append("    PORT\n")
            output.append(f"      LAYER {LAYER} ;\n")
            output += [rectangle_line(box, "        ") for box in rectangles[net]]
            output.append("    END\n")
            output.append(f"  END {net}\n")
            replaced.add(net)
            index = end + 1
            continue

        # Open the pin layer's obstruction over the feed straps
        if words[:2] == ["LAYER", LAYER] and "  OBS\n" in output:
            output.append(line)
            output += [rectangle_line(box, "     ") for box in open_bands(die, rectangles)]
            opened = True
            while index + 1 < len(lines) and lines[index + 1].split()[:1] in (["RECT"], ["POLYGON"]):
                index += 1
            index += 1
            continue
        output.append(line)
        index += 1

    if replaced != set(SUPPLIES):
        sys.exit(f"abstract_supply: {args.lef} has no pins {sorted(set(SUPPLIES) - replaced)}")
    if not opened:
        sys.exit(f"abstract_supply: {args.lef} has no {LAYER} obstruction to open")
    with open(args.out, "w") as target:
        target.writelines(output)
    for net in SUPPLIES:
        xs = ", ".join(number((box[0] + box[2]) / 2) for box in rectangles[net])
        print(f"abstract_supply: {net} on {len(rectangles[net])} {LAYER} straps at x = {xs} um")


if __name__ == "__main__":
    main()
