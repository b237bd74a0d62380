#!/usr/bin/env python3
"""Power of the sign-off's power check by part"""

import argparse
import collections
import json
import os
import re
import sys
import threading
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
TOLERANCE_MW = 0.1

SRAM_GROUPS = [("CR", re.compile(r"^u_peel\.u_cr\d+\.")), ("BK", re.compile(r"^u_peel\.u_bk\d+\.")),
               ("BI", re.compile(r"^u_peel\.u_bi\d+\.")), ("DM", re.compile(r"^u_dense\.u_dm\d+\.")),
               ("SB", re.compile(r"^u_bank\d+\.u_sram\."))]
MACRO_CELL = re.compile(r"^fakeram")
CLOCK_GATE_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_\w*buffer)")
SYNTHESIS_NAME = re.compile(r"^_\d+_(_\d+)?$")
SCAN_TREE_NAME = re.compile(r"^scan_en_tree_")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
REPAIR_NAME = re.compile(r"^([a-z]+(_[a-z]+)*)\d+$")
GENERATE_UNIT = re.compile(r"^(g_\w+\[\d+\])\.([^.]+)\.")

CLOCK = "clock network: tree buffers and clock gates (internal and switching)"
REGISTERS = "registers: internal power, clock and data pins together"
LEAKAGE = "leakage of every cell and macro"
SYNTHESIS = "cells without hierarchy: synthesis logic (_N_)"
SCAN_TREE = "cells without hierarchy: scan enable tree"
PORT_BUFFERS = "cells without hierarchy: port buffers"
PHYSICAL = "physical and tie cells"
OTHER = "cells without hierarchy: other names"


def log(text):
    print(f"power_breakdown: {text}", flush=True)


def fail(text):
    print(f"power_breakdown: FAIL, {text}", flush=True)
    sys.exit(1)


def read_instances(path):
    """Rows of instances.tsv, each with its powers in mW"""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header) or not fields[index["instance"]] or not fields[index["cell"]]:
                raise ValueError
            row = {"instance": fields[index["instance"]], "cell": fields[index["cell"]]}
            for column in COLUMNS[2:]:
                row[column[:-2]] = float(fields[index[column]]) * 1e3
        except ValueError:
            fail(f"{path} line {number} is not understood: {line[:160]}")
        if abs(row["internal"] + row["switching"] + row["leakage"] - row["total"]) > 1e-6 + 1e-4 * abs(row["total"]):
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        rows.append(row)
    if not rows:
        fail(f"{path} holds no instance")
    names = collections.Counter(row["instance"] for row in rows)
    twice = [name for name, seen in names.items() if seen > 1]
    if twice:
        fail(f"{path} names {len(twice)} instances more than once, such as {twice[0]}")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as text:
        report = json.load(text)
    figures = dict(report.get("figures") or {})
    figures.update((report.get("checks", {}).get("power") or {}).get("figures") or {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    # A figure is a number, or an object that holds it as its value
    for name in FIGURES:
        value = figures[name].get("value") if isinstance(figures[name], dict) else figures[name]
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{path} gives {name} as {figures[name]!r}, not a number")
        figures[name] = float(value)
    notes = (report.get("checks", {}).get("power") or {}).get("notes") or []
    status = (report.get("checks", {}).get("power") or {}).get("status")
    return figures, notes, status


def read_macro_power(path):
    """Fixed mW of each macro, from the specification's limits"""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{path} gives no power.macro_mw")
    return macro_mw


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing; make activity writes it")
    with open(path) as text:
        counts = json.load(text)
    for key in ("rtl", "window", "whole_run"):
        if key not in counts:
            fail(f"{path} has no {key}")
    return counts


def unit_of_name(name):
    """Top-level instance of a hierarchical name, or None"""
    match = GENERATE_UNIT.match(name)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    if "." in name:
        return name.split(".")[0]
    return None


def sram_group(name):
    for group, pattern in SRAM_GROUPS:
        if pattern.match(name):
            return group
    return None


def classify(row):
    """Part of a cell's dynamic power, and the unit of its name"""
    name = row["instance"]
    cell = row["cell"]
    if MACRO_CELL.match(cell):
        group = sram_group(name)
        if group is None:
            fail(f"macro {name} ({cell}) belongs to no SRAM group")
        return f"SRAM {group}", None
    if CLOCK_GATE_CELL.match(cell) or CLOCK_TREE_NAME.match(name):
        return CLOCK, None
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL, None
    unit = unit_of_name(name)
    if unit:
        return f"unit {unit}", unit
    if SYNTHESIS_NAME.match(name):
        return SYNTHESIS, None
    if SCAN_TREE_NAME.match(name):
        return SCAN_TREE, None
    if PORT_BUFFER_NAME.match(name):
        return PORT_BUFFERS, None
    match = REPAIR_NAME.match(name)
    if match:
        return f"cells without hierarchy: {match.group(1)}*", None
    return OTHER, None


def read_lef_outputs(paths):
    """Output pins of each cell and macro"""
    outputs = collections.defaultdict(set)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    if not outputs:
        fail(f"no output pins in {' '.join(paths)}")
    return outputs


def read_netlist(path):
    """Instances of a flat netlist as {name: (cell, [(pin, net), ...])} and the output ports"""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    instances = {}
    outputs = set()
    for statement in source.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "output":
            outputs.update(name.lstrip("\\") for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*$", statement))
            continue
        if words[0] in ("module", "input", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = []
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", body):
            value = value.strip()
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            pins.extend((pin, net.strip().lstrip("\\")) for net in nets if net.strip())
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, outputs


def attribute(rows, parts, netlist_path, lef_paths):
    """Unit of each cell without hierarchy, by the units of the cells that its outputs drive"""
    instances, output_ports = read_netlist(netlist_path)
    outputs = read_lef_outputs(lef_paths)
    known = {row["instance"] for row in rows}
    absent = [name for name in instances if name not in known]
    if absent:
        fail(f"{len(absent)} instances of {netlist_path} are not in instances.tsv, such as {absent[0]}")
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    unknown_cells = set()
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            unknown_cells.add(cell)
        for pin, net in pins:
            if pin in outputs.get(cell, ()):
                drivers[net].append(name)
            else:
                loads[net].append(name)
    if unknown_cells:
        fail(f"no LEF gives the pins of {', '.join(sorted(unknown_cells)[:5])}")
    # A name with hierarchy ends the search, macros and clock gates of a unit included. Cells without
    # hierarchy take the unit of what they drive, through clock gates and tree buffers too.
    fixed = {name: unit_of_name(name) for name in instances if unit_of_name(name)}
    memo = {}

    def unit_of(name, seen):
        if name in fixed:
            return fixed[name]
        if name in memo:
            return memo[name]
        if name in seen:
            return None
        seen.add(name)
        votes = collections.Counter()
        cell, pins = instances.get(name, ("", []))
        for pin, net in pins:
            if pin not in outputs.get(cell, ()):
                continue
            if re.sub(r"\[\d+\]$", "", net) in output_ports:
                votes["ports"] += 1
            for load in loads.get(net, []):
                unit = unit_of(load, seen)
                if unit:
                    votes[unit] += 1
        if not votes:
            for pin, net in pins:
                if pin in outputs.get(cell, ()):
                    continue
                for driver in drivers.get(net, []):
                    unit = fixed.get(driver) or memo.get(driver)
                    if unit:
                        votes[unit] += 1
        best = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
        memo[name] = best[0][0] if best else None
        return memo[name]

    result = {}

    def walk():
        for row in rows:
            name = row["instance"]
            part, unit = parts[name]
            if unit or part == CLOCK or part.startswith("SRAM") or part in (PHYSICAL, SCAN_TREE):
                continue
            if name in instances:
                result[name] = unit_of(name, set())

    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    thread = threading.Thread(target=walk)
    thread.start()
    thread.join()
    return result


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def table(header, rows):
    """reStructuredText simple table"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def part_table(totals, power_mw):
    rows = [[part, f"{mw:.3f}", share(mw, power_mw)] for part, mw in sorted(totals.items(), key=lambda item: -item[1])]
    total = sum(totals.values())
    rows.append(["total", f"{total:.3f}", share(total, power_mw)])
    rows.append(["power_mw of the report", f"{power_mw:.3f}", "100.0%"])
    return table(["Part", "mW", "Share"], rows), total


def check_total(total, power_mw, what):
    if abs(total - power_mw) > TOLERANCE_MW:
        fail(f"{what} add up to {total:.3f} mW, and the report gives power_mw {power_mw:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", default="build/signoff/rq_decoder",
                        help="sign-off folder that holds report.json and power/instances.tsv")
    parser.add_argument("--limits", default="signoff/rq_decoder.limits.toml")
    parser.add_argument("--activity", default="build/activity/counts.json")
    parser.add_argument("--netlist", help="final netlist, to give each cell without hierarchy the unit that it drives")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs, for the pin directions of --netlist")
    parser.add_argument("--out", help="write the tables to this file too")
    args = parser.parse_args()

    report_path = os.path.join(args.power_dir, "report.json")
    tsv_path = os.path.join(args.power_dir, "power", "instances.tsv")
    figures, notes, status = read_figures(report_path)
    rows = read_instances(tsv_path)
    macro_mw = read_macro_power(args.limits)
    counts = read_activity(args.activity)
    power_mw = figures["power_mw"]
    log(f"{len(rows)} instances in {tsv_path}, power_mw {power_mw:.3f} over {figures['workload_ns']:.1f} ns"
        f" (power check {status})")

    # Compare the file's columns with the report's figures
    for column in ("internal", "switching", "leakage"):
        summed = sum(row[column] for row in rows)
        if abs(summed - figures[f"{column}_power_mw"]) > TOLERANCE_MW:
            fail(f"the {column} column adds up to {summed:.3f} mW, and the report gives {figures[f'{column}_power_mw']:.3f}")

    # Fixed macro power, added by the sign-off to each macro instance
    fixed = {}
    for row in rows:
        if MACRO_CELL.match(row["cell"]):
            if row["cell"] not in macro_mw:
                fail(f"{args.limits} gives no power.macro_mw for {row['cell']}")
            fixed[row["instance"]] = float(macro_mw[row["cell"]])
    added = power_mw - sum(row["total"] for row in rows)
    if abs(added - sum(fixed.values())) > TOLERANCE_MW:
        fail(f"power_mw is {added:.3f} mW above the instances' sum, and power.macro_mw gives {sum(fixed.values()):.3f} mW "
             f"for the {len(fixed)} macros")
    log(f"power_mw holds {sum(fixed.values()):.3f} mW of fixed macro power ({len(fixed)} macros, power.macro_mw of "
        f"{args.limits}) beside the instances' {power_mw - added:.3f} mW")

    # Parts by name and cell
    parts = {row["instance"]: classify(row) for row in rows}
    totals = collections.defaultdict(float)
    register_internal = collections.defaultdict(float)
    unit_logic = collections.defaultdict(float)
    unit_cells = collections.Counter()
    for row in rows:
        part, unit = parts[row["instance"]]
        dynamic = row["internal"] + row["switching"]
        totals[LEAKAGE] += row["leakage"]
        if part.startswith("SRAM"):
            totals[part] += dynamic + fixed[row["instance"]]
        elif REGISTER_CELL.match(row["cell"]):
            totals[REGISTERS] += row["internal"]
            totals[part] += row["switching"]
            register_internal[unit or part] += row["internal"]
            unit_logic[unit or part] += row["switching"]
        else:
            totals[part] += dynamic
            unit_logic[unit or part] += dynamic
        if unit:
            unit_cells[unit] += 1

    main_table, total = part_table(totals, power_mw)
    check_total(total, power_mw, "the parts")

    # Cross-checks against the report's groups, which count each cell's total with its leakage
    clock_total = sum(row["total"] for row in rows if parts[row["instance"]][0] == CLOCK)
    register_total = sum(row["total"] for row in rows if REGISTER_CELL.match(row["cell"]))
    macro_total = sum(row["total"] for row in rows if MACRO_CELL.match(row["cell"])) + sum(fixed.values())
    checks = table(["Group", "This script (with leakage)", "Report"], [
        ["clock (tree buffers and clock gates)", f"{clock_total:.3f}", f"{figures['clock_power_mw']:.3f}"],
        ["sequential (register cells)", f"{register_total:.3f}", f"{figures['sequential_power_mw']:.3f}"],
        ["macro (with the fixed power)", f"{macro_total:.3f}", f"{figures['macro_power_mw']:.3f}"],
    ])

    # SRAMs, with the activity of the window that the power check simulated
    window_ns = figures["workload_ns"]
    windows = {"workload markers": counts["window"], "whole run": counts["whole_run"]}
    name, window = min(windows.items(), key=lambda item: abs(item[1]["to_ns"] - item[1]["from_ns"] - window_ns))
    length = window["to_ns"] - window["from_ns"]
    if abs(length - window_ns) > 0.001 * window_ns:
        fail(f"no window of {args.activity} lasts the power check's {window_ns:.1f} ns (the nearest, {name}, "
             f"lasts {length:.1f} ns)")
    sram_rows = []
    for row in sorted((row for row in rows if MACRO_CELL.match(row["cell"])), key=lambda row: row["instance"]):
        activity = window["srams"].get(row["instance"])
        if activity is None:
            fail(f"{args.activity} has no counts of {row['instance']}")
        gated = any(other.startswith(row["instance"].rsplit(".", 1)[0] + ".u_gate.") for other in parts)
        clocked = activity["clocked"]
        if gated != (clocked < activity["cycles"]):
            fail(f"{row['instance']} has {'a' if gated else 'no'} clock gate in the layout, and the counts of RTL "
                 f"{counts['rtl']} clock it on {clocked} of {activity['cycles']} cycles: they are of another RTL")
        dynamic = row["internal"] + row["switching"]
        per_edge = f"{dynamic * window_ns / clocked:.3f}" if clocked else "n/a"
        sram_rows.append([row["instance"], sram_group(row["instance"]), f"{row['internal']:.3f}",
                          f"{row['switching']:.3f}", f"{row['leakage']:.3f}", f"{fixed[row['instance']]:.1f}",
                          f"{row['total'] + fixed[row['instance']]:.3f}", clocked, activity["accessed"],
                          share(clocked, activity["cycles"]), per_edge])
    sram_table = table(["SRAM", "Group", "Internal", "Switching", "Leakage", "Fixed", "Total mW", "Clocked",
                        "Accessed", "Clocked %", "pJ a clocked cycle"], sram_rows)

    # Units with the cells that have no hierarchy, by the units that they drive
    attributed_table = None
    driven = collections.defaultdict(float)
    driven_cells = collections.Counter()
    if args.netlist:
        attributed = attribute(rows, parts, args.netlist, args.lef)
        by_unit = collections.defaultdict(float)
        for row in rows:
            part, unit = parts[row["instance"]]
            by_unit[LEAKAGE] += row["leakage"]
            if part.startswith("SRAM"):
                by_unit[part] += row["internal"] + row["switching"] + fixed[row["instance"]]
                continue
            if REGISTER_CELL.match(row["cell"]):
                by_unit[REGISTERS] += row["internal"]
                dynamic = row["switching"]
            else:
                dynamic = row["internal"] + row["switching"]
            target = attributed.get(row["instance"])
            if target and not unit:
                part = "cells that drive output ports alone" if target == "ports" else f"unit {target}"
                driven[target] += dynamic
                driven_cells[target] += 1
            by_unit[part] += dynamic
        attributed_table, attributed_total = part_table(by_unit, power_mw)
        check_total(attributed_total, power_mw, "the parts with attributed cells")
        log(f"{len(attributed)} cells without hierarchy looked up in {args.netlist}, {sum(driven.values()):.3f} mW "
            "of them given to the units that they drive")

    # Units by name, and with the cells that drive them
    def unit_mw(unit):
        return unit_logic[unit] + register_internal[unit] + driven[unit]

    unit_rows = []
    for unit in sorted(unit_cells, key=lambda unit: -unit_mw(unit)):
        unit_rows.append([unit, unit_cells[unit], f"{unit_logic[unit]:.3f}", f"{register_internal[unit]:.3f}"]
                         + ([driven_cells[unit], f"{driven[unit]:.3f}"] if args.netlist else [])
                         + [f"{unit_mw(unit):.3f}"])
    unit_table = table(["Unit", "Named cells", "Logic and register outputs", "Register internal"]
                       + (["Driving cells", "Their mW"] if args.netlist else []) + ["mW"], unit_rows)

    sections = [
        f"Power of the workload, {power_mw:.3f} mW over {window_ns:.1f} ns",
        "",
        main_table,
        "",
        "Units (no leakage)",
        "",
        unit_table,
        "",
        f"SRAMs, each with the activity of the RTL {counts['rtl']} in its {name} window "
        f"({window['from_ns']:.3f} to {window['to_ns']:.3f} ns, {window['cycles']} cycles)",
        "",
        sram_table,
        "",
        "The report's groups",
        "",
        checks,
    ]
    if attributed_table:
        sections += ["", "Parts with the cells without hierarchy in the units that they drive", "", attributed_table]

    sections += ["", "Notes", ""]
    sections.append("* The file gives each instance's internal power, not each pin's, so the registers' clock pins "
                    "cannot be told from their data pins. The registers' internal power stands as its own part.")
    if args.netlist:
        sections.append("* A cell without hierarchy in its name joins the unit whose cells take most of its outputs, "
                        "through other such cells, clock gates and tree buffers. The crossbar has no state and no "
                        "named cell, so its logic joins the banks and engines that it feeds.")
    sections.append("* The clock network counts the cells named by the clock tree builder (clkbuf_, clkload, "
                    "clock_*buffer) and every clock gate cell.")
    sections.append(f"* Each macro counts with its fixed power of power.macro_mw in {args.limits}, as the sign-off "
                    "adds it to the instance.")
    for note in notes:
        sections.append(f"* Sign-off note: {note}")
    text = "\n".join(sections)
    print(text, flush=True)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    log(f"pass, the parts add up to {total:.3f} mW against power_mw {power_mw:.3f} mW")


if __name__ == "__main__":
    main()
