#!/usr/bin/env python3
"""Hand-off views against the routed design"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from feed_points import feed_points, read_straps  # noqa: E402

# Clock-to-output is compared at the smallest clock slew of each table and at this load, in fF,
# which the stream outputs carry in the constraints.
OUTPUT_LOAD = 10.0
SHOWN_OUTPUT = "m_axis_tvalid"
INPUT_CHECKS = {"setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
                "hold": ("hold_rising", "hold_falling", "removal_rising", "removal_falling")}
OUTPUT_ARCS = ("rising_edge", "falling_edge")

# A port that reaches only a tie cell, through buffers and inverters, carries a constant.
PASSING_CELLS = ("BUF*", "INV*", "HB*")
TIE_CELLS = ("TIEHI*", "TIELO*")
DRIVING_PINS = ("Y", "H", "L")

# The supply pins are the straps of this layer that carry the feed points.
SUPPLY_LAYER = "M9"

# A timing model's port arc may be optimistic against the routed design's timing by this much, in ps.
ARC_OPTIMISM = 1.0

# Flat timing of the block inside a top reads hold up to this much worse than the block alone, in ps,
# so the hold slack inside the block must cover it at every corner.
FLAT_HOLD_LOSS = 6.0

# The hand-off constraints of mode shift hold the clock gates' test enables at 0, and the timer warns
# once a gate that this differs from the 1 of scan_en.
GATE_ENABLE_CASE = 'set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]'
GATE_ENABLE_WARNING = (r"\[WARNING STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin "
                       r"\S+/SE\.")

# Commands that would tie the hand-off constraints to a file or a procedure of our own
PROCEDURE_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival", "::env", "{*}")

failures = []


def report(ok, text):
    print(f"check_views: {'ok  ' if ok else 'FAIL'} {text}", flush=True)
    if not ok:
        failures.append(text)


def info(text):
    print(f"check_views:      {text}", flush=True)


def present(path):
    if not os.path.exists(path):
        report(False, f"{path} is missing")
        return False
    if os.path.getsize(path) == 0:
        report(False, f"{path} is empty")
        return False
    info(f"reading {path} ({os.path.getsize(path) / 1e6:.1f} MB)")
    return True


def unescape(name):
    return name.replace("\\", "")


# Routed design
def read_def(path, physical_cells):
    design = {"pins": {}, "power": set(), "cells": {}, "physical": 0, "shapes": {}}
    shape = None
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in physical_cells):
                    design["physical"] += 1
                else:
                    design["cells"][master] = design["cells"].get(master, 0) + 1
            elif section == "PINS":
                if words[0] == "-":
                    pin = unescape(words[1])
                    design["pins"][pin] = None
                    shape = None
                for key, value in zip(words, words[1:]):
                    if key == "DIRECTION":
                        design["pins"][pin] = value.lower()
                    elif key == "USE" and value in ("POWER", "GROUND"):
                        design["power"].add(pin)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if layer and shape is None:
                    shape = (layer.group(1), [int(value) for value in layer.groups()[1:]])
                if placed and shape and pin not in design["power"]:
                    x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    if orientation != "N":
                        report(False, f"DEF pin {pin} is turned {orientation}, which the check doesn't read")
                    x0, y0, x1, y1 = shape[1]
                    design["shapes"][pin] = (shape[0], (x + x0, y + y0, x + x1, y + y1))
    for name in design["power"]:
        del design["pins"][name]
    return design


# Ports that the constraints time against a clock
def read_sdc(path, ports, facts=None):
    port_names = list(ports)
    variables = {}
    clocks = set()
    timed = set()
    facts = {} if facts is None else facts

    def match(patterns):
        found = set()
        for pattern in patterns.strip("{}").split():
            pattern = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
            hits = {name for name in port_names if re.fullmatch(pattern, name)}
            if not hits:
                report(False, f"{path}: {pattern} matches no port")
            found |= hits
        return found

    def target(word, line):
        get = re.fullmatch(r"\[get_ports (\{[^}]*\}|\S+)\]", word)
        if get:
            return match(get.group(1))
        if word.startswith("$") and word[1:] in variables:
            return variables[word[1:]]
        report(False, f"{path}: unparsed port list in: {line}")
        return set()

    with open(path) as text:
        lines = text.read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.strip()
        assign = re.fullmatch(r"set (\w+) (\[get_ports .*\])", line)
        if assign:
            variables[assign.group(1)] = target(assign.group(2), line)
        elif line.startswith("create_clock") and "[get_ports" in line:
            found = target(re.search(r"(\[get_ports [^]]*\])$", line).group(1), line)
            clocks |= found
            for port in found:
                facts.setdefault(port, {})["clock port"] = re.search(r"-name (\S+)", line).group(1)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            last = re.search(r"(\[get_ports (\{[^}]*\}|[^]]*)\]|\$\w+)$", line)
            found = target(last.group(1), line) if last else target("", line)
            timed |= found
            clock = re.search(r"-clock (\S+)", line)
            budget = re.search(r"-max (\S+)", line)
            for port in found:
                if clock:
                    facts.setdefault(port, {})["clock"] = clock.group(1)
                if budget:
                    facts.setdefault(port, {})["budget"] = float(budget.group(1))
        elif line.startswith("set_case_analysis") and "[get_pins" not in line:
            value, word = re.fullmatch(r"set_case_analysis (\S+) (.*)", line).groups()
            for port in target(word, line):
                facts.setdefault(port, {})["case"] = value
        elif line.startswith("set_load"):
            value, word = re.fullmatch(r"set_load (\S+) (.*)", line).groups()
            found = set(port_names) if word == "[all_outputs]" else target(word, line)
            for port in found:
                facts.setdefault(port, {})["load"] = float(value)
        elif line.startswith("set_false_path -hold -from [get_ports"):
            for port in target(re.search(r"(\[get_ports [^]]*\])", line).group(1), line):
                facts.setdefault(port, {})["reset"] = True
    return clocks, timed


# Hand-off constraints need nothing but the views
def check_procedures(mode, path):
    with open(path) as text:
        used = [(number, line.strip()) for number, line in enumerate(text, 1)
                if not line.lstrip().startswith("#") and any(word in line for word in PROCEDURE_WORDS)]
    report(not used, f"{mode} constraints stand alone{f', not at lines {used[:3]}' if used else ''}")


# A new timer session read the constraints without a warning and timed every endpoint
def check_read_log(path, sdcs):
    if not present(path):
        return
    with open(path) as text:
        lines = text.read().splitlines()
    reading = [k for k, line in enumerate(lines) if line.startswith("read_handoff: reading ")]
    checked = [k for k, line in enumerate(lines) if line == "read_handoff: checked the setup"]
    slack = [line for line in lines if re.fullmatch(r"read_handoff: \w+ at \w+ setup slack \S+ ps, hold slack \S+ ps", line)]
    if not reading or not checked or not slack:
        report(False, f"{path} lacks the read, the setup check or the slack")
        return
    complaints = [line for line in lines[reading[0]:checked[0]]
                  if re.search(r"warning|error|unconstrained|not found|unmatched", line, re.I)]
    name = slack[0].split(": ", 1)[1].split(" setup")[0]

    # The test enables of the clock gates are held at 0 on purpose, against scan_en's 1
    held = [line for line in complaints if re.fullmatch(GATE_ENABLE_WARNING, line)]
    gates = [int(line.split()[1]) for line in lines if re.fullmatch(r"read_handoff: \d+ clock gates", line)]
    sdc = sdcs.get(name.split()[0])
    if held and gates and len(held) == gates[0] and sdc and GATE_ENABLE_CASE in open(sdc).read():
        info(f"{name}: {len(held)} warnings that the clock gates' SE is held at 0 against scan_en, as the constraints say")
        complaints = [line for line in complaints if line not in held]
    report(not complaints, f"{name} constraints read in a new session with the views alone, "
           f"without a warning or an unconstrained endpoint{f', not {complaints[:3]}' if complaints else ''}")
    info(slack[0].split(": ", 1)[1])


# Abstract
def check_lef(path, design, name, def_path):
    if not present(path):
        return
    pins = {}
    obstructions = {}
    macro = None
    size = None
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = unescape(words[1])
                pins[pin] = {"direction": None, "shapes": 0, "rects": []}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] in ("RECT", "POLYGON"):
                pins[pin]["shapes"] += 1
                if words[0] == "RECT":
                    pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
            elif in_obstruction and words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words == ["END"] and in_obstruction:
                in_obstruction = False
    report(macro == name, f"LEF macro is {macro}")
    x0, y0, x1, y1 = design["die"]
    die = ((x1 - x0) / design["units"], (y1 - y0) / design["units"])
    report(size is not None and all(abs(a - b) < 0.5 / design["units"] for a, b in zip(size, die)),
           f"LEF size {size} um against the die {die[0]} by {die[1]} um")
    expected = set(design["pins"]) | design["power"]
    missing = sorted(expected - set(pins))
    extra = sorted(set(pins) - expected)
    report(not missing and not extra, f"LEF has {len(pins)} pins of {len(expected)}"
           + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    empty = sorted(pin for pin, shapes in pins.items() if shapes["shapes"] == 0)
    report(not empty, f"every LEF pin has a shape{f', not {empty[:5]}' if empty else ''}")
    turned = sorted(pin for pin, direction in design["pins"].items()
                    if pin in pins and pins[pin]["direction"] != direction)
    report(not turned, f"LEF pin directions match the design{f', not {turned[:5]}' if turned else ''}")
    check_signal_pins(pins, design)
    check_supply_pins(pins, obstructions, design, def_path)


# Edge of the die that a box touches
def edge(box, die):
    x0, y0, x1, y1 = box
    touches = [side for side, hit in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                      ("south", y0 <= die[1]), ("north", y1 >= die[3])) if hit]
    return touches[0] if len(touches) == 1 else "inside" if not touches else "corner"


# Each signal pin of the abstract on the layer, place and edge of the routed design
def check_signal_pins(pins, design):
    scale = design["units"]
    moved = []
    edges = {}
    for pin, (layer, box) in sorted(design["shapes"].items()):
        rects = pins.get(pin, {}).get("rects", [])
        lef_box = tuple(round(value * scale) for value in rects[0][1]) if len(rects) == 1 else None
        side = edge(box, design["die"])
        if len(rects) != 1 or rects[0][0] != layer or lef_box != box or side in ("inside", "corner"):
            moved.append(f"{pin} ({rects[0][0] if rects else 'no shape'} against {layer}, {side})")
        edges.setdefault((side, layer), []).append(pin)
    report(not moved and len(design["shapes"]) == len(design["pins"]),
           f"{len(design['shapes'])} LEF signal pins on the layer, place and edge of the routed design"
           + (f", not {moved[:5]}" if moved else ""))
    info("signal pins by edge and layer: "
         + ", ".join(f"{side} {layer} {len(found)}" for (side, layer), found in sorted(edges.items())))


# Supply pins on the feed straps of the routed design, and open to the top
def check_supply_pins(pins, obstructions, design, def_path):
    scale = design["units"]
    die, straps = read_straps(def_path, SUPPLY_LAYER)
    for net in sorted(design["power"]):
        points = feed_points(die, straps.get(net, []))
        wanted = sorted({(round((x - width / 2) * scale), round(low * scale), round((x + width / 2) * scale),
                          round(high * scale)) for (x, low, high, width), _ in points})
        rects = pins.get(net, {}).get("rects", [])
        layers = {layer for layer, _ in rects}
        given = sorted(tuple(round(value * scale) for value in box) for _, box in rects)
        report(bool(points) and layers == {SUPPLY_LAYER} and given == wanted,
               f"LEF {net} is on the {len(wanted)} {SUPPLY_LAYER} straps that carry its {len(points)} feed points"
               + ("" if given == wanted else f", not on {len(given)} shapes on {sorted(layers)}; "
                  f"first differing: {sorted(set(given) ^ set(wanted))[:2]}"))
        off = [(round(x, 3), y) for (x, _, _, _), y in points
               if not any(box[0] <= x * scale <= box[2] and box[1] <= y * scale <= box[3] for box in given)]
        report(not off, f"every feed point of {net} lies on a LEF pin shape{f', not {off[:3]}' if off else ''}")
        covered = [box for box in given for other in obstructions.get(SUPPLY_LAYER, [])
                   if min(box[2], other[2] * scale) > max(box[0], other[0] * scale)
                   and min(box[3], other[3] * scale) > max(box[1], other[1] * scale)]
        report(not covered, f"no {SUPPLY_LAYER} obstruction covers a {net} pin"
               + (f", {len(covered)} covered" if covered else ""))


# Netlist
def constant_output(port, loads, depth=16):
    net = port
    for _ in range(depth):
        drivers = [(master, pins) for master, pin, pins in loads.get(net, ())
                   if pin in DRIVING_PINS and any(fnmatch.fnmatchcase(master, cell) for cell in PASSING_CELLS + TIE_CELLS)]
        if len(drivers) != 1:
            return False
        master, pins = drivers[0]
        if any(fnmatch.fnmatchcase(master, cell) for cell in TIE_CELLS):
            return True
        net = pins.get("A")
    return False


def check_netlist(path, design, name):
    if not present(path):
        return set()
    with open(path) as source:
        text = re.sub(r"\bendmodule\b", ";", source.read())
    modules = []
    ports = set()
    cells = {}
    loads = {}
    unparsed = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        words = statement.split(" ", 2)
        instance = re.fullmatch(r"([A-Za-z_]\w*) (\\\S+|[A-Za-z_][\w$]*) ?\((.*)\)", statement)
        if not statement:
            continue
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
        elif words[0] in ("input", "output", "inout"):
            bits = re.fullmatch(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
            if bits:
                low, high = sorted((int(bits.group(1)), int(bits.group(2))))
                ports |= {f"{words[2]}[{index}]" for index in range(low, high + 1)}
            else:
                ports.add(unescape(words[1]))
        elif words[0] == "wire":
            continue
        elif instance:
            master = instance.group(1)
            cells[master] = cells.get(master, 0) + 1
            pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+) ?\( ?([^()]*?) ?\)", instance.group(3))}
            for pin, net in pins.items():
                loads.setdefault(net, []).append((master, pin, pins))
        else:
            unparsed.append(statement[:80])
    report(not unparsed, f"netlist statements parsed{f', not {unparsed[:3]}' if unparsed else ''}")
    report(modules == [name], f"netlist modules {modules}")
    report(ports == set(design["pins"]), f"netlist has {len(ports)} ports of {len(design['pins'])}")
    wrong = sorted((master, cells.get(master, 0), count) for master, count in design["cells"].items()
                   if cells.get(master, 0) != count)
    wrong += sorted((master, count, 0) for master, count in cells.items() if master not in design["cells"])
    report(not wrong, f"netlist has {sum(cells.values())} cells of {len(cells)} masters against "
           f"{sum(design['cells'].values())} in the database, besides {design['physical']} physical cells"
           + (f"; differing (master, netlist, database): {wrong[:5]}" if wrong else ""))

    # Ports that no clock can time
    unread = {port for port, direction in design["pins"].items() if direction == "input" and port not in loads}
    constant = {port for port, direction in design["pins"].items()
                if direction == "output" and constant_output(port, loads)}
    info(f"netlist has {len(unread)} unread inputs and {len(constant)} constant outputs: "
         f"{', '.join(buses(unread | constant))}")
    return unread | constant


def buses(ports):
    bits = {}
    for port in ports:
        bit = re.fullmatch(r"(.*)\[(\d+)\]", port)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (port, None)
        bits.setdefault(base, []).append(index)
    names = []
    for base, indices in sorted(bits.items()):
        if indices == [None]:
            names.append(base)
            continue
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names += [f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in runs]
    return names


# Timing models
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def split_arguments(text):
    return [argument.strip().strip('"') for argument in re.findall(r'\s*("[^"]*"|[^,]+)', text)]


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", [])
    stack = [root]
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        opened = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;", line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if opened:
            group = Group(opened.group(1), split_arguments(opened.group(2)))
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}" and len(stack) > 1:
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1].complex.setdefault(complex_.group(1), []).append(split_arguments(complex_.group(2)))
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, point):
    template = templates[table.args[0]]
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        source = table if f"index_{number}" in table.complex else template
        axes.append((variable, numbers(source.complex[f"index_{number}"][0])))
    rows = [numbers([row]) for row in table.complex["values"][0]]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows],
                           point(axes[0]))
    across = [interpolate(axes[1][1], row, point(axes[1])) for row in rows]
    return interpolate(axes[0][1], across, point(axes[0]))


def clock_to_output(timings, templates, clocks):
    def point(axis):
        variable, values = axis
        return OUTPUT_LOAD if variable == "total_output_net_capacitance" else values[0]
    times = [lookup(table, templates, point)
             for timing in timings
             if timing.attributes.get("related_pin") in clocks and timing.attributes.get("timing_type") in OUTPUT_ARCS
             for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
    return (min(times), max(times)) if times else None


def check_liberty(corner, path, design, name, clocks, timed, idle):
    if not present(path):
        return None
    try:
        root = read_liberty(path)
    except ValueError as error:
        report(False, str(error))
        return None
    libraries = root.children("library")
    cells = [cell for library in libraries for cell in library.children("cell")]
    report(len(cells) == 1 and cells[0].args == [name],
           f"{corner} model has the cells {[cell.args for cell in cells]}")
    if len(cells) != 1:
        return None
    cell = cells[0]
    templates = {group.args[0]: group for group in libraries[0].children("lu_table_template")}
    pins = {}
    for pin in cell.children("pin") + [bit for bus in cell.children("bus") for bit in bus.children("pin")]:
        pins[unescape(pin.args[0])] = pin
    power = {pin.args[0] for pin in cell.children("pg_pin")}
    missing = sorted(set(design["pins"]) - set(pins))
    extra = sorted(set(pins) - set(design["pins"]))
    report(not missing and not extra, f"{corner} model has {len(pins)} pins of {len(design['pins'])}"
           + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    report(power == design["power"], f"{corner} model has the supply pins {sorted(power)}")
    turned = sorted(pin for pin, direction in design["pins"].items()
                    if pin in pins and pins[pin].attributes.get("direction") != direction)
    report(not turned, f"{corner} model pin directions match the design{f', not {turned[:5]}' if turned else ''}")
    unmarked = sorted(clock for clock in clocks if pins.get(clock) and pins[clock].attributes.get("clock") != "true")
    report(not unmarked, f"{corner} model marks the clocks {sorted(clocks)}{f', not {unmarked}' if unmarked else ''}")

    # Arcs of the timed ports
    unclocked = []
    outputs = {}
    for port in sorted(timed - idle):
        if port not in pins:
            continue
        timings = pins[port].children("timing")
        types = {timing.attributes.get("timing_type") for timing in timings
                 if timing.attributes.get("related_pin") in clocks}
        if design["pins"][port] == "input":
            lacking = [check for check, kinds in INPUT_CHECKS.items() if not types & set(kinds)]
        else:
            lacking = [] if types & set(OUTPUT_ARCS) else ["clock-to-output"]
            if not lacking:
                outputs[port] = clock_to_output(timings, templates, clocks)
        if lacking:
            unclocked.append(f"{port} ({', '.join(lacking)})")
    report(not unclocked, f"{corner} model has clock arcs on all {len(timed - idle)} timed ports that are read or driven"
           + (f", not on {len(unclocked)}: {unclocked[:5]}" if unclocked else ""))
    return outputs


# Port arcs of a timing model against the routed design's timing at the same corner
def model_arc(pin, kind, clock, templates, load):
    def point(axis):
        variable, values = axis
        return load if variable == "total_output_net_capacitance" else 0.0
    types = {"setup": ("setup_rising",), "hold": ("hold_rising",)}.get(kind, OUTPUT_ARCS)
    tables = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
    values = [lookup(table, templates, point) for timing in pin.children("timing")
              if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") in types
              for table in timing.groups if table.kind in tables]
    if not values:
        return None
    return min(values) if kind == "output_early" else max(values)


def check_arcs(corner, path, lib_path, facts):
    if not present(path) or not present(lib_path):
        return []
    try:
        root = read_liberty(lib_path)
    except ValueError as error:
        report(False, str(error))
        return []
    library = root.children("library")[0]
    cell = library.children("cell")[0]
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    pins = {unescape(pin.args[0]): pin
            for pin in cell.children("pin") + [bit for bus in cell.children("bus") for bit in bus.children("pin")]}
    timed = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 7 or words[:2] != ["read_handoff:", "arc"]:
                report(False, f"{path}: unparsed line: {line.strip()}")
                continue
            port, kind, clock, derate, value = words[2:]
            timed[(port, kind, clock, derate)] = float(value)
    rows = []
    for (port, kind, clock, derate), routed in sorted(timed.items()):
        if port not in pins:
            report(False, f"{corner} model has no pin {port}")
            continue
        load = facts.get(port, {}).get("load", 0.0) + float(pins[port].attributes.get("capacitance", 0))
        model = model_arc(pins[port], kind, clock, templates, load)
        if model is None:
            report(False, f"{corner} model has no {kind} arc of {port} against {clock}")
            continue
        rows.append((corner, port, kind, derate, model, routed))
    # Input checks hold the derates, clock-to-output takes the top's own
    for derate, kinds, label in (("derated", ("setup", "hold"), "input checks at the constraints' derates"),
                                 ("nominal", ("output_late", "output_early"), "clock-to-output without derates")):
        compared = [row for row in rows if row[3] == derate and row[2] in kinds]
        optimism = [(row[5] - row[4]) if row[2] != "output_early" else (row[4] - row[5]) for row in compared]
        worst = max(optimism, default=None)
        report(bool(compared) and worst <= ARC_OPTIMISM,
               f"{corner} model {label} on {len(compared)} arcs, at most {ARC_OPTIMISM:g} ps optimistic against the "
               f"routed design" + (f": worst {worst:+.1f} ps, most pessimistic {min(optimism):+.1f} ps"
                                   if compared else ", no arc compared"))
    for corner_name, port, kind, derate, model, routed in rows:
        info(f"arc {corner_name} {port:16} {kind:13} {derate:8} model {model:8.1f} ps, routed {routed:8.1f} ps, "
             f"difference {model - routed:+6.1f} ps")
    return rows


# Hold slack inside the block, from the sessions that wrote the timing models
def check_hold_inside(corner, path):
    if not present(path):
        return
    with open(path) as text:
        found = [re.fullmatch(r"views: \w+ hold slack inside (-?[\d.]+) ps .*", line.strip()) for line in text]
    slack = [float(match.group(1)) for match in found if match]
    report(len(slack) == 1 and slack[0] >= FLAT_HOLD_LOSS,
           f"{corner} hold slack inside the block {slack[0] if slack else 'not reported'} ps, "
           f"at least the {FLAT_HOLD_LOSS:g} ps that flat timing in a top may take")


# Pin table of the integration notes, by edge
EDGE_ORDER = ("west", "south", "east", "north")


def pin_table(design, facts):
    scale = design["units"]
    groups = {}
    for pin, (layer, box) in design["shapes"].items():
        side = edge(box, design["die"])
        along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        fact = facts.get(pin, {})
        if "clock port" in fact:
            clock, budget = fact["clock port"], "clock input"
        elif fact.get("reset"):
            clock, budget = "none", "asynchronous reset"
        elif "case" in fact:
            clock, budget = "none", f"held at {fact['case']} in func"
        else:
            clock = fact.get("clock", "none")
            budget = f"{fact['budget']:g} ps" if "budget" in fact else "none"
        bit = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin, None)
        key = (side, base, design["pins"][pin], clock, layer, budget)
        groups.setdefault(key, []).append((index, along / scale))
    rows = []
    for (side, base, direction, clock, layer, budget), bits in groups.items():
        indices = sorted(index for index, _ in bits if index is not None)
        if not indices:
            name = base
        elif indices == list(range(indices[0], indices[-1] + 1)):
            name = f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
        else:
            name = f"{base}[{','.join(str(index) for index in reversed(indices))}]"
        low, high = min(place for _, place in bits), max(place for _, place in bits)
        place = f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"
        rows.append(((EDGE_ORDER.index(side), low), (side, name, direction, clock, layer, budget, place)))
    lines = [".. Generated by scripts/check_views.py (make pin-table) from the routed DEF and the hand-off",
             "   constraints of mode func. Do not edit by hand.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for heading in ("Edge", "Port", "Direction", "Clock", "Layer", "Budget", "Along the edge (um)"):
        lines.append(f"   {'*' if heading == 'Edge' else ' '} - {heading}")
    for _, row in sorted(rows):
        lines.append(f"   * - {row[0]}")
        lines += [f"     - ``{value}``" if index == 1 else f"     - {value}" for index, value in enumerate(row[1:], 1)]
    return "\n".join(lines) + "\n"


# Parasitics
def check_spef(corner, path, design, name):
    if not present(path):
        return
    names = {}
    ports = set()
    header = {}
    nets = 0
    capacitance = 0.0
    section = None
    with open(path, "rb") as source:
        for raw in source:
            if raw.startswith(b"*D_NET"):
                nets += 1
                capacitance += float(raw.split()[2])
                continue
            if nets:
                continue
            line = raw.decode().strip()
            words = line.split()
            if not words:
                continue
            if re.fullmatch(r"\*[A-Z_]+", words[0]):
                header[words[0]] = " ".join(words[1:]).strip('"')
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = unescape(words[1])
            elif section == "*PORTS" and len(words) >= 2:
                ports.add(names.get(words[0], unescape(words[0])))
            else:
                report(False, f"{path}: unparsed line in the header: {line}")
                return
    report(header.get("*DESIGN") == name, f"{corner} parasitics are of {header.get('*DESIGN')}")
    report(ports == set(design["pins"]), f"{corner} parasitics list {len(ports)} ports of {len(design['pins'])}")
    scale, unit = header.get("*C_UNIT", "1 PF").split()
    picofarads = capacitance * float(scale) * {"FF": 1e-3, "PF": 1.0, "NF": 1e3}[unit.upper()]
    report(nets > 0, f"{corner} parasitics have {nets} nets of {picofarads:.1f} pF in all")


def pairs(values, option):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            sys.exit(f"check_views: {option} {value} is not CORNER=PATH")
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=PATH of the hand-off constraints, func first")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--physical-cells", nargs="+", default=[])
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH, slowest first")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--arcs", action="append", default=[], help="CORNER=PATH of the routed design's port arcs")
    parser.add_argument("--read-log", action="append", default=[], help="log of a new session's read of constraints")
    parser.add_argument("--views-log", action="append", default=[], help="CORNER=PATH of a timing model's log")
    parser.add_argument("--pin-table", help="pin table of the integration notes to hold against the design")
    parser.add_argument("--write-pin-table", help="write the pin table here and stop")
    args = parser.parse_args()
    sdcs = pairs(args.sdc, "--sdc")
    libs = pairs(args.lib, "--lib")
    spefs = pairs(args.spef, "--spef")
    arcs = pairs(args.arcs, "--arcs")

    if not present(args.def_path) or "func" not in sdcs or not all(present(path) for path in sdcs.values()):
        report(False, "the routed DEF and the func constraints are needed")
        sys.exit(1)
    design = read_def(args.def_path, args.physical_cells)
    info(f"design has {len(design['pins'])} signal pins, {len(design['power'])} supply pins, "
         f"{sum(design['cells'].values())} cells and {design['physical']} physical cells")
    facts = {}
    clocks, timed = read_sdc(sdcs["func"], design["pins"], facts)
    info(f"constraints time {len(timed)} ports against the clocks {sorted(clocks)}")

    # Pin table
    table = pin_table(design, facts)
    if args.write_pin_table:
        with open(args.write_pin_table, "w") as target:
            target.write(table)
        print(f"check_views: wrote {args.write_pin_table}", flush=True)
        sys.exit(1 if failures else 0)
    if args.pin_table and present(args.pin_table):
        with open(args.pin_table) as source:
            same = source.read() == table
        report(same, f"{args.pin_table} is the pin table of the routed design"
               + ("" if same else ", not the one that make pin-table writes"))

    # Constraints
    for mode, path in sdcs.items():
        check_procedures(mode, path)
        if mode != "func":
            read_sdc(path, design["pins"])
    for path in args.read_log:
        check_read_log(path, sdcs)
    report(len(args.read_log) >= 2 * len(sdcs) and len(sdcs) >= 2,
           f"{len(args.read_log)} new sessions read the constraints of {list(sdcs)}, each mode at each corner")

    check_lef(args.lef, design, args.design, args.def_path)
    idle = check_netlist(args.netlist, design, args.design)

    # Clock-to-output must fall from each corner to the next
    previous = None
    for corner, path in libs.items():
        outputs = check_liberty(corner, path, design, args.design, clocks, timed, idle)
        if outputs and SHOWN_OUTPUT in outputs:
            early, late = outputs[SHOWN_OUTPUT]
            info(f"{corner} clock-to-output of {SHOWN_OUTPUT} at {OUTPUT_LOAD:g} fF: "
                 f"{early:.1f} ps early, {late:.1f} ps late")
        if previous and outputs:
            before_corner, before = previous
            slower = sorted(port for port in outputs if port in before and outputs[port][1] >= before[port][1])
            report(not slower and len(outputs) == len(before),
                   f"{corner} clock-to-output below {before_corner}'s on {len(outputs) - len(slower)} of "
                   f"{len(before)} outputs" + (f", not on {slower[:5]}" if slower else ""))
        previous = (corner, outputs) if outputs else None
    report(len(libs) >= 2 and list(libs) == list(spefs) == list(arcs),
           f"timing models of {list(libs)}, parasitics of {list(spefs)} and port arcs of {list(arcs)}, "
           f"at least two corners each")
    for corner, path in arcs.items():
        if corner in libs:
            check_arcs(corner, path, libs[corner], facts)
    views_logs = pairs(args.views_log, "--views-log")
    report(list(views_logs) == list(libs), f"hold reports of {list(views_logs)} for the models of {list(libs)}")
    for corner, path in views_logs.items():
        check_hold_inside(corner, path)

    for corner, path in spefs.items():
        check_spef(corner, path, design, args.design)

    if failures:
        print(f"check_views: {len(failures)} failed", flush=True)
        sys.exit(1)
    print("check_views: all views pass", flush=True)


if __name__ == "__main__":
    main()
