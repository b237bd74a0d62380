#!/usr/bin/env python3
"""Failing setup endpoints by unit and path class"""

import argparse
import collections
import csv
import sys


def path_class(row):
    """Class of a path: where it starts, where it ends, and what dominates its delay"""
    cell = float(row["cell_ps"])
    wire = float(row["wire_ps"])
    sram = float(row["sram_ps"])
    if row["start_kind"] == "port":
        cause = "port budget"
    elif sram > 0:
        cause = "SRAM read"
    elif wire > 0.25 * (cell + wire):
        cause = "wire"
    else:
        cause = "logic depth"
    return cause


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="TSV written by scripts/failing_paths.tcl")
    parser.add_argument("--worst", type=int, default=3, help="worst paths listed for each class")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print("failing_classes: no failing endpoint")
        return 0
    for row in rows:
        for key in ("slack", "cell_ps", "wire_ps", "sram_ps", "levels", "buffers"):
            try:
                float(row[key])
            except (TypeError, ValueError):
                sys.exit(f"failing_classes: FAIL, unparsed {key} in row {row}")

    groups = collections.defaultdict(list)
    for row in rows:
        key = (row["end_unit"], path_class(row), row["start_kind"], row["end_kind"])
        groups[key].append(row)

    total = sum(float(row["slack"]) for row in rows)
    print(f"{len(rows)} failing endpoints, worst {min(float(r['slack']) for r in rows):.1f} ps, total {total:.1f} ps")
    print()
    header = ("unit", "class", "start", "end", "endpoints", "worst ps", "total ps", "levels", "cell ps", "wire ps", "SRAM ps")
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    ordered = sorted(groups.items(), key=lambda item: min(float(r["slack"]) for r in item[1]))
    for (unit, cause, start, end), members in ordered:
        worst = min(members, key=lambda r: float(r["slack"]))
        print("| " + " | ".join([unit, cause, start, end, str(len(members)), worst["slack"],
                                 f"{sum(float(r['slack']) for r in members):.1f}", worst["levels"],
                                 worst["cell_ps"], worst["wire_ps"], worst["sram_ps"]]) + " |")
    print()
    for (unit, cause, start, end), members in ordered:
        print(f"{unit}, {cause}, {start} to {end}:")
        for row in sorted(members, key=lambda r: float(r["slack"]))[:args.worst]:
            print(f"  {row['slack']:>7} ps  {row['start']} -> {row['end']} ({row['end_cell']}, "
                  f"{row['levels']} levels, {row['buffers']} buffers, cell {row['cell_ps']}, wire {row['wire_ps']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
