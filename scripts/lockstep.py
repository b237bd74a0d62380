#!/usr/bin/env python3
"""Lockstep of two releases on the testbench"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

BASE_PREFIX = "base_"
CURRENT_PREFIX = "current_"
REPORT_LIMIT = 20
SUMMARY = re.compile(r"^lockstep: (\d+) port differences in (\d+) settled steps", re.M)
STREAM_SUMMARY = re.compile(r"^lockstep: transfers of (\w+): (\d+) current, (\d+) base, (\d+) compared, (\d+) differ, "
                            r"(?:(\d+) cut by a core reset, )?(\d+) unmatched$")
READ_SUMMARY = re.compile(r"^lockstep: transfers of apb_after_done: (\d+) reads, (\d+) compared, (\d+) differ, "
                          r"(\d+) STATUS before DONE and (\d+) CYCLES left out$")
DECODE_SUMMARY = re.compile(r"^lockstep: decodes: (\d+) started, (\d+) with DONE read, (\d+) with CYCLES read after DONE$")
DONE_LINE = re.compile(r"^lockstep: decode (\d+) DONE read at ([\d.]+) ns, result (\S+), base result (\S+), "
                       r"beat waiting (\d+) cycles current, (\d+) base, bench follows (current|base)$")
CYCLES_LINE = re.compile(r"^lockstep: decode (\d+) CYCLES read (\d+) at ([\d.]+) ns: base (\S+), current (\S+)$")
KNOWN_LINES = [
    SUMMARY, STREAM_SUMMARY, READ_SUMMARY, DECODE_SUMMARY, DONE_LINE, CYCLES_LINE,
    re.compile(r"^lockstep: \w+ differs from [\d.]+ to [\d.]+ ns: current \S+, base \S+$"),
    re.compile(r"^lockstep: \w+ differs in \d+ steps, first at [\d.]+ ns$"),
    re.compile(r"^lockstep: (m_axis|s_axis) beat \d+ differs at [\d.]+ ns: current .*, base .*$"),
    re.compile(r"^lockstep: irq rise \d+ differs at [\d.]+ ns: current in decode \S+, base in decode \S+$"),
    re.compile(r"^lockstep: read of [0-9a-fx]+ at [\d.]+ ns differs: current \S+, base \S+$"),
    re.compile(r"^lockstep: compared up to [\d.]+ ns$"),
]
RESULTS = ["SUCCESS", "PARAMETER", "INACTIVE", "RANK", "LIST", "ABORTED", "DRAINED"]

# Interfaces that can be compared by their transfers, with the outputs that then leave the
# comparison in every cycle
INTERFACES = {
    "m_axis": ["m_axis_tvalid", "m_axis_tdata", "m_axis_tuser", "m_axis_tlast"],
    "s_axis": ["s_axis_tready"],
    "irq": ["irq"],
    "apb_after_done": ["prdata"],
}
STREAMS = {
    "m_axis": ("m_axis_tvalid", "m_axis_tready", ["m_axis_tdata", "m_axis_tuser", "m_axis_tlast"]),
    "s_axis": ("s_axis_tvalid", "s_axis_tready", ["s_axis_tdata", "s_axis_tuser", "s_axis_tlast"]),
}
APB_PORTS = ["clk", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready",
             "pslverr"]
# Outputs that the bench takes from the release that finishes later, and the ports that tell which
FOLLOWED = ["prdata", "irq"]
FOLLOW_PORTS = ["irq", "m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]
CTRL_WORD = 0x004 >> 2
STATUS_WORD = 0x008 >> 2
CYCLES_WORD = 0x054 >> 2
DECLARATION = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
PORT = re.compile(r"^(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(signed\s+)?(\[[^\]]+\]\s*)?(\w+)$")
PARAMETER = re.compile(r"^parameter\s+(?:\w+\s+)?(?:\[[^\]]+\]\s*)?(\w+)\s*=\s*(.+)$", re.S)


def log(text):
    print(f"lockstep: {text}", flush=True)


def fail(text):
    log(f"FAIL, {text}")
    sys.exit(1)


def git(*words):
    return subprocess.run(["git", *words], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)


def base_sources(base):
    """RTL of the base commit: its design.json's file list and each file's text"""
    found = git("rev-parse", "--verify", "--quiet", f"{base}^{{commit}}")
    if found.returncode != 0:
        fail(f"base commit {base} is not in this repository (git rev-parse found no commit)")
    commit = found.stdout.strip()
    listing = git("show", f"{commit}:design.json")
    if listing.returncode != 0:
        fail(f"base commit {base} has no design.json: {listing.stderr.strip()}")
    try:
        files = json.loads(listing.stdout)["files"]
    except (ValueError, KeyError) as error:
        fail(f"design.json of base commit {base} gives no file list ({error})")
    if not files:
        fail(f"design.json of base commit {base} lists no RTL files")
    sources = {}
    for path in files:
        text = git("show", f"{commit}:{path}")
        if text.returncode != 0:
            fail(f"base commit {base} has no {path}: {text.stderr.strip()}")
        sources[path] = text.stdout
    return commit, sources


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def declared(sources):
    names = set()
    for text in sources.values():
        names.update(DECLARATION.findall(strip_comments(text)))
    return names


def rename(text, names, prefix):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: prefix + match.group(1), text)


def balanced(text, start):
    """Text inside the parentheses that open at start, and the index after them"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    return None, len(text)


def split_items(text):
    items = []
    depth = 0
    item = ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(item.strip())
            item = ""
        else:
            item += char
    if item.strip():
        items.append(item.strip())
    return items


def header(sources, top, release):
    """Parameters and ports of the top module, from its ANSI header"""
    for path, text in sources.items():
        clean = strip_comments(text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*", clean)
        if not match:
            continue
        index = match.end()
        parameters = []
        if clean[index] == "#":
            inner, index = balanced(clean, clean.index("(", index))
            if inner is None:
                fail(f"unparsed parameter list of {top} in {release} {path}")
            for item in split_items(inner):
                found = PARAMETER.match(" ".join(item.split()))
                if not found:
                    fail(f"unparsed parameter of {top} in {release} {path}: {item}")
                parameters.append((found.group(1), found.group(2), " ".join(item.split())))
            index = len(clean) - len(clean[index:].lstrip())
        if index >= len(clean) or clean[index] != "(":
            fail(f"{top} in {release} {path} has no ANSI port list")
        inner, _ = balanced(clean, index)
        if inner is None:
            fail(f"unparsed port list of {top} in {release} {path}")
        ports = []
        for item in split_items(inner):
            item = " ".join(item.split())
            found = PORT.match(item)
            if found:
                direction, signed, width, name = found.groups()
            elif re.fullmatch(r"\w+", item) and ports:
                direction, signed, width, name = ports[-1][0], ports[-1][1], ports[-1][2], item
            else:
                fail(f"unparsed port of {top} in {release} {path}: {item}")
            ports.append((direction, (signed or "").strip(), "".join((width or "").split()), name))
        return parameters, ports
    fail(f"no module {top} in the {release} RTL")


def write_copy(folder, sources):
    paths = []
    for path, text in sources.items():
        copy = os.path.join(folder, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as out:
            out.write(text)
        paths.append(os.path.abspath(copy))
    return paths


def declaration(direction, signed, width, name):
    return " ".join(word for word in (direction, "logic", signed, width, name) if word)


def bits(width, name):
    """Width of a port from its range"""
    if not width:
        return 1
    found = re.fullmatch(r"\[(\d+):(\d+)\]", width)
    if not found:
        fail(f"the range of port {name} is not numeric: {width}")
    return abs(int(found.group(1)) - int(found.group(2))) + 1


def stream_lines(name, ports):
    """Beats of one stream in both releases, matched in order"""
    valid, ready, fields = STREAMS[name]
    outputs = {port[3] for port in ports if port[0] == "output"}
    widths = {port[3]: bits(port[2], port[3]) for port in ports if port[3] in fields}
    total = sum(widths[field] for field in fields)
    current_beats = f"beats_{name}_current"
    base_beats = f"beats_{name}_base"

    def seen_by_base(signal):
        return f"{signal}_base" if signal in outputs else signal

    def seen_by_current(signal):
        return f"{signal}_current" if signal in outputs else signal

    # Fields of a queued beat, from its top bit down
    slices = []
    top = total - 1
    for field in fields:
        slices.append((field.split("_")[-1], top, top - widths[field] + 1))
        top -= widths[field]
    shown = " ".join(f"{label} %h" for label, _, _ in slices)

    def fields_of(beat):
        return ", ".join(f"{beat}[{high}:{low}]" for _, high, low in slices)

    def fire(base):
        side = seen_by_base if base else seen_by_current
        return f"{side(valid)} === 1'b1 && {side(ready)} === 1'b1"

    def packed(base):
        side = seen_by_base if base else seen_by_current
        return "{" + ", ".join(side(field) for field in fields) + "}"

    return [
        f"  // Beats of {name}, matched in order",
        f"  logic [{total - 1}:0] {current_beats} [$];",
        f"  logic [{total - 1}:0] {base_beats} [$];",
        f"  longint {name}_current_count = 0;",
        f"  longint {name}_base_count = 0;",
        f"  longint {name}_compared = 0;",
        f"  longint {name}_differ = 0;",
        f"  longint {name}_cut = 0;",
        "",
        f"  task automatic match_{name}();",
        f"    logic [{total - 1}:0] current;",
        f"    logic [{total - 1}:0] base;",
        f"    while ({current_beats}.size() != 0 && {base_beats}.size() != 0) begin",
        f"      current = {current_beats}.pop_front();",
        f"      base = {base_beats}.pop_front();",
        "      if (current !== base) begin",
        f"        if ({name}_differ < {REPORT_LIMIT}) begin",
        f"          $display(\"lockstep: {name} beat %0d differs at %0.3f ns: current {shown}, base {shown}\",",
        f"                   {name}_compared, $realtime, {fields_of('current')},",
        f"                   {fields_of('base')});",
        "        end",
        f"        {name}_differ++;",
        "      end",
        f"      {name}_compared++;",
        "    end",
        "  endtask",
        "",
        "  always @(posedge clk) begin",
        f"    if ({fire(False)}) begin",
        f"      {current_beats}.push_back({packed(False)});",
        f"      {name}_current_count++;",
        "    end",
        f"    if ({fire(True)}) begin",
        f"      {base_beats}.push_back({packed(True)});",
        f"      {name}_base_count++;",
        "    end",
        f"    match_{name}();",
        "  end",
        "",
        "  // Drop the beats that only one release sent before a core reset, which ends the stream",
        "  always @(negedge rst_n) begin",
        f"    {name}_cut += {current_beats}.size() + {base_beats}.size();",
        f"    {current_beats}.delete();",
        f"    {base_beats}.delete();",
        "  end",
        "",
    ], [
        f"    $display(\"lockstep: transfers of {name}: %0d current, %0d base, %0d compared, %0d differ, "
        f"%0d cut by a core reset, %0d unmatched\",",
        f"             {name}_current_count, {name}_base_count, {name}_compared, {name}_differ, {name}_cut,",
        f"             {current_beats}.size() + {base_beats}.size());",
        f"    transfer_faults += {name}_differ + {current_beats}.size() + {base_beats}.size();",
    ]


def irq_lines():
    """Rises of irq in both releases, each with its decode, matched in order"""
    return [
        "  // Rises of irq, each with the decode that it came in, matched in order",
        "  longint irq_rises_current [$];",
        "  longint irq_rises_base [$];",
        "  longint irq_current_count = 0;",
        "  longint irq_base_count = 0;",
        "  longint irq_compared = 0;",
        "  longint irq_differ = 0;",
        "  bit irq_high = 1'b0;",
        "  bit irq_high_base = 1'b0;",
        "",
        "  task automatic match_irq();",
        "    longint current;",
        "    longint base;",
        "    while (irq_rises_current.size() != 0 && irq_rises_base.size() != 0) begin",
        "      current = irq_rises_current.pop_front();",
        "      base = irq_rises_base.pop_front();",
        "      if (current != base) begin",
        f"        if (irq_differ < {REPORT_LIMIT}) begin",
        "          $display(\"lockstep: irq rise %0d differs at %0.3f ns: current in decode %0d, base in decode %0d\",",
        "                   irq_compared, $realtime, current, base);",
        "        end",
        "        irq_differ++;",
        "      end",
        "      irq_compared++;",
        "    end",
        "  endtask",
        "",
        "  always @(irq_current) begin",
        "    if (irq_current === 1'b1 && !irq_high) begin",
        "      irq_rises_current.push_back(decodes_started);",
        "      irq_current_count++;",
        "    end",
        "    irq_high = irq_current === 1'b1;",
        "    match_irq();",
        "  end",
        "",
        "  always @(irq_base) begin",
        "    if (irq_base === 1'b1 && !irq_high_base) begin",
        "      irq_rises_base.push_back(decodes_started);",
        "      irq_base_count++;",
        "    end",
        "    irq_high_base = irq_base === 1'b1;",
        "    match_irq();",
        "  end",
        "",
    ], [
        "    $display(\"lockstep: transfers of irq: %0d current, %0d base, %0d compared, %0d differ, %0d unmatched\",",
        "             irq_current_count, irq_base_count, irq_compared, irq_differ,",
        "             irq_rises_current.size() + irq_rises_base.size());",
        "    transfer_faults += irq_differ + irq_rises_current.size() + irq_rises_base.size();",
    ]


def apb_lines(compare_reads):
    """Decodes as APB shows them, the release that the bench follows, back-pressure and CYCLES of
    each decode, and the read data compared per read"""
    lines = [
        "  // Decodes and reads on APB",
        "  // A decode opens with a START or DRAIN write that completes without pslverr. Its DONE is",
        "  // read at the first STATUS read that shows the bench DONE, and a presetn takes the result",
        "  // away again.",
        "  longint decodes_started = 0;",
        "  longint decodes_done = 0;",
        "  longint decodes_counted = 0;",
        "  bit waiting_done = 1'b0;",
        "  bit done_read = 1'b0;",
        "  longint cycles_reads = 0;",
        "  longint reads = 0;",
        "  longint reads_compared = 0;",
        "  longint reads_differ = 0;",
        "  longint status_left_out = 0;",
        "  longint cycles_left_out = 0;",
        "",
        "  // Release that the bench follows",
        "  // The bench acts on the DONE that it reads, so it must see the release that finishes later.",
        "  // Otherwise its DONE_CLEAR and next START reach the other release before that one is done.",
        "  // It follows the base from the cycle in which the current release sent a last beat that the",
        "  // base has not, or from a STATUS read with DONE in the current release only, up to the next",
        "  // START or DRAIN. STATUS shows DONE only once both releases have it. CYCLES comes from the",
        "  // release followed at the last DONE, so that the bench's own bounds and hold checks see one",
        "  // release.",
        "  bit late_base = 1'b0;",
        "  bit cycles_base = 1'b0;",
        "  bit follow_base;",
        "  longint lasts_current = 0;",
        "  longint lasts_base = 0;",
        f"  wire status_address = pwrite === 1'b0 && paddr[11:2] == 10'd{STATUS_WORD};",
        f"  wire cycles_address = pwrite === 1'b0 && paddr[11:2] == 10'd{CYCLES_WORD};",
        "",
        "  always_comb begin",
        "    follow_base = late_base;",
        "    if (status_address && prdata_current[1] === 1'b1 && prdata_base[1] !== 1'b1) begin",
        "      follow_base = 1'b1;",
        "    end",
        "    else if (status_address && prdata_base[1] === 1'b1 && prdata_current[1] !== 1'b1) begin",
        "      follow_base = 1'b0;",
        "    end",
        "  end",
        "",
        "  assign prdata = (cycles_address ? cycles_base : follow_base) ? prdata_base : prdata_current;",
        "  assign irq = late_base ? irq_base : irq_current;",
        "",
        "  // Note which release sent its last beat later",
        "  always @(posedge clk) begin",
        "    if (m_axis_tvalid_current === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast_current === 1'b1) begin",
        "      lasts_current++;",
        "    end",
        "    if (m_axis_tvalid_base === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast_base === 1'b1) begin",
        "      lasts_base++;",
        "    end",
        "    if (lasts_current > lasts_base) begin",
        "      late_base <= 1'b1;",
        "    end",
        "    else if (lasts_base > lasts_current) begin",
        "      late_base <= 1'b0;",
        "    end",
        "  end",
        "",
        "  // Drop a last beat that only one release sent before a core reset",
        "  always @(negedge rst_n) begin",
        "    lasts_current = lasts_current > lasts_base ? lasts_current : lasts_base;",
        "    lasts_base = lasts_current;",
        "  end",
        "",
        "  // Count the cycles of each decode in which a release's beat waits on m_axis_tready",
        "  longint stalled_current = 0;",
        "  longint stalled_base = 0;",
        "",
        "  always @(posedge clk) begin",
        "    stalled_current += m_axis_tvalid_current === 1'b1 && m_axis_tready !== 1'b1;",
        "    stalled_base += m_axis_tvalid_base === 1'b1 && m_axis_tready !== 1'b1;",
        "  end",
        "",
        "  always @(negedge presetn) begin",
        "    done_read = 1'b0;",
        "  end",
        "",
        "  always @(posedge pclk) begin",
        "    if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1) begin",
        "      if (pwrite === 1'b1) begin",
        f"        if (paddr[11:2] == 10'd{CTRL_WORD} && (pwdata[0] ^ pwdata[1]) === 1'b1 && pslverr === 1'b0) begin",
        "          decodes_started++;",
        "          waiting_done = 1'b1;",
        "          done_read = 1'b0;",
        "          cycles_reads = 0;",
        "          stalled_current = 0;",
        "          stalled_base = 0;",
        "          late_base <= 1'b0;",
        "        end",
        "      end",
        "      else begin",
        "        reads++;",
        "        if (status_address && prdata_current[1] !== prdata_base[1]) begin",
        "          late_base <= follow_base;",
        "        end",
        f"        if (paddr[11:2] == 10'd{CYCLES_WORD}) begin",
        "          cycles_left_out++;",
        "          if (done_read) begin",
        "            cycles_reads++;",
        "            decodes_counted += cycles_reads == 1;",
        "            $display(\"lockstep: decode %0d CYCLES read %0d at %0.3f ns: base %0d, current %0d\", decodes_started,",
        "                     cycles_reads, $realtime, prdata_base, prdata_current);",
        "          end",
        "        end",
        f"        else if (paddr[11:2] == 10'd{STATUS_WORD} && waiting_done && prdata[1] !== 1'b1) begin",
        "          status_left_out++;",
        "        end",
        "        else begin",
        f"          if (paddr[11:2] == 10'd{STATUS_WORD} && waiting_done) begin",
        "            waiting_done = 1'b0;",
        "            done_read = 1'b1;",
        "            decodes_done++;",
        "            cycles_base <= follow_base;",
        "            $display(\"lockstep: decode %0d DONE read at %0.3f ns, result %0d, base result %0d, beat waiting "
        "%0d cycles current, %0d base, bench follows %s\", decodes_started, $realtime,",
        "                     prdata_current[6:4], prdata_base[6:4], stalled_current, stalled_base,",
        "                     follow_base ? \"base\" : \"current\");",
        "          end",
    ]
    if compare_reads:
        lines += [
            "          reads_compared++;",
            "          if (prdata_current !== prdata_base) begin",
            f"            if (reads_differ < {REPORT_LIMIT}) begin",
            "              $display(\"lockstep: read of %h at %0.3f ns differs: current %h, base %h\", paddr, $realtime,",
            "                       prdata_current, prdata_base);",
            "            end",
            "            reads_differ++;",
            "          end",
        ]
    lines += [
        "        end",
        "      end",
        "    end",
        "  end",
        "",
    ]
    summary = [
        "    $display(\"lockstep: decodes: %0d started, %0d with DONE read, %0d with CYCLES read after DONE\",",
        "             decodes_started, decodes_done, decodes_counted);",
    ]
    if compare_reads:
        summary += [
            "    $display(\"lockstep: transfers of apb_after_done: %0d reads, %0d compared, %0d differ, "
            "%0d STATUS before DONE and %0d CYCLES left out\",",
            "             reads, reads_compared, reads_differ, status_left_out, cycles_left_out);",
            "    transfer_faults += reads_differ;",
        ]
    return lines, summary


def write_wrapper(path, top, parameters, base_parameters, ports, base_label, transfers):
    """Top with the design's name that runs both releases and compares their outputs"""
    outputs = [port for port in ports if port[0] == "output"]
    moved = {name for interface in transfers for name in INTERFACES[interface]}
    compared = [port for port in outputs if port[3] not in moved]
    base_names = {name for name, _, _ in base_parameters}
    lines = [f"// Lockstep of release {base_label} and the current RTL, written by scripts/lockstep.py", ""]
    if parameters:
        lines.append(f"module {top} #(")
        lines.append(",\n".join(f"  {text}" for _, _, text in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    lines.append(",\n".join(f"  {declaration(*port)}" for port in ports))
    lines += [");", ""]

    # Outputs of both releases
    lines.append("  // Outputs of both releases")
    for direction, signed, width, name in outputs:
        lines.append(f"  {declaration('', signed, width, name + '_current')};")
        lines.append(f"  {declaration('', signed, width, name + '_base')};")
    lines.append("")

    def instance(module, label, suffix, passed):
        overrides = ", ".join(f".{name}({name})" for name, _, _ in parameters if name in passed)
        head = f"  {module} #({overrides}) {label} (" if overrides else f"  {module} {label} ("
        connections = [f"    .{name}({name}{suffix if direction == 'output' else ''})"
                       for direction, _, _, name in ports]
        return [head, ",\n".join(connections), "  );", ""]

    lines.append("  // Current release, which drives the ports but prdata and irq")
    lines += instance(CURRENT_PREFIX + top, "u_current", "_current", {name for name, _, _ in parameters})
    for direction, signed, width, name in outputs:
        if name not in FOLLOWED:
            lines.append(f"  assign {name} = {name}_current;")
    lines.append("")
    lines.append("  // Base release on the same inputs")
    lines += instance(BASE_PREFIX + top, "u_base", "_base", base_names)

    # Transfers
    lines.append("  longint transfer_faults = 0;")
    lines.append("")
    apb, summaries = apb_lines("apb_after_done" in transfers)
    lines += apb
    for interface in transfers:
        if interface in STREAMS:
            monitor, summary = stream_lines(interface, ports)
        elif interface == "irq":
            monitor, summary = irq_lines()
        else:
            continue
        lines += monitor
        summaries += summary

    # Settled values
    count = len(compared)
    lines.append("  // Values of both releases at the end of the last time step that changed one")
    for direction, signed, width, name in compared:
        lines.append(f"  {declaration('', signed, width, 'held_' + name)};")
        lines.append(f"  {declaration('', signed, width, 'held_' + name + '_base')};")
    lines += [
        "  realtime held_since = 0.0;",
        "  longint steps = 0;",
        "  longint differences = 0;",
        "  longint intervals = 0;",
        f"  longint port_differences [{max(count, 1)}];",
        f"  realtime first_difference [{max(count, 1)}];",
        f"  bit open [{max(count, 1)}];",
        f"  realtime open_since [{max(count, 1)}];",
        f"  string open_current [{max(count, 1)}];",
        f"  string open_base [{max(count, 1)}];",
        "",
        "  // Print a difference once it ends or its values change",
        "  task automatic close_difference(input int index, input string name, input realtime end_time);",
        "    if (open[index]) begin",
        f"      if (intervals < {REPORT_LIMIT}) begin",
        "        $display(\"lockstep: %s differs from %0.3f to %0.3f ns: current %s, base %s\", name, open_since[index],",
        "                 end_time, open_current[index], open_base[index]);",
        "      end",
        "      intervals++;",
        "      open[index] = 1'b0;",
        "    end",
        "  endtask",
        "",
        "  task automatic note_difference(input int index, input string name, input string current, input string base);",
        "    if (port_differences[index] == 0) begin",
        "      first_difference[index] = held_since;",
        "    end",
        "    port_differences[index]++;",
        "    differences++;",
        "    if (open[index] && (current != open_current[index] || base != open_base[index])) begin",
        "      close_difference(index, name, held_since);",
        "    end",
        "    if (!open[index]) begin",
        "      open[index] = 1'b1;",
        "      open_since[index] = held_since;",
        "      open_current[index] = current;",
        "      open_base[index] = base;",
        "    end",
        "  endtask",
        "",
        "  // Compare the values held since the last change",
        "  task automatic compare_held();",
        "    steps++;",
    ]
    for index, (direction, signed, width, name) in enumerate(compared):
        lines += [
            f"    if (held_{name} !== held_{name}_base) begin",
            f"      note_difference({index}, \"{name}\", $sformatf(\"%h\", held_{name}), $sformatf(\"%h\", held_{name}_base));",
            "    end",
            "    else begin",
            f"      close_difference({index}, \"{name}\", held_since);",
            "    end",
        ]
    lines += ["  endtask", ""]

    # Sampling
    lines += [
        "  // Take the settled values of each time step",
        "  // The last wake-up in a time step reads the values that the step ends with, since any later",
        "  // change wakes this block again. The first wake-up of the next step compares them, so a",
        "  // glitch within one time step is not a difference, and one that lasts 1 ps is.",
    ]
    events = ["clk", "pclk"] + [f"{name}_current" for _, _, _, name in compared]
    events += [f"{name}_base" for _, _, _, name in compared]
    lines.append("  always @(" + " or ".join(events) + ") begin")
    lines += [
        "    if ($realtime != held_since) begin",
        "      compare_held();",
        "      held_since = $realtime;",
        "    end",
    ]
    for direction, signed, width, name in compared:
        lines.append(f"    held_{name} = {name}_current;")
        lines.append(f"    held_{name}_base = {name}_base;")
    lines += ["  end", ""]

    lines += [
        "  // Compare the last step and report",
        "  final begin",
        "    compare_held();",
    ]
    for index, (direction, signed, width, name) in enumerate(compared):
        lines += [
            f"    close_difference({index}, \"{name}\", $realtime);",
            f"    if (port_differences[{index}] != 0) begin",
            f"      $display(\"lockstep: {name} differs in %0d steps, first at %0.3f ns\", port_differences[{index}],",
            f"               first_difference[{index}]);",
            "    end",
        ]
    lines += [
        f"    $display(\"lockstep: %0d port differences in %0d settled steps, %0d intervals, {count} outputs compared\",",
        "             differences, steps, intervals);",
    ]
    lines += summaries
    lines += [
        "    $display(\"lockstep: compared up to %0.3f ns\", $realtime);",
        "    if (differences != 0 || transfer_faults != 0) begin",
        "      $error(\"lockstep: the releases differ at the ports\");",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prepare(args, design, work):
    """Both releases' RTL, renamed apart, the wrapper and the file list"""
    top = design["top"]
    base_commit, base = base_sources(args.base)
    log(f"base release: commit {base_commit[:12]}, {len(base)} RTL files")

    # Current RTL from the work tree
    current = {}
    for path in design["files"]:
        if not os.path.exists(path):
            fail(f"{path} of design.json is missing")
        with open(path) as text:
            current[path] = text.read()
    head = git("rev-parse", "--short=12", "HEAD").stdout.strip() or "unknown"
    changed = git("status", "--porcelain", "--", *design["files"]).stdout.strip()
    log(f"current release: work tree at commit {head}{', with changes to the RTL' if changed else ''}, "
        f"{len(current)} RTL files")

    # Apply a patch to the current copy
    if args.patch:
        patched_folder = os.path.join(work, "patched")
        write_copy(patched_folder, current)
        run = subprocess.run(["patch", "-d", patched_folder, "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-s",
                              "-i", os.path.abspath(args.patch)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True)
        if run.returncode != 0:
            fail(f"{args.patch} does not apply to the current RTL: {run.stdout.strip()}")
        touched = []
        for path in current:
            with open(os.path.join(patched_folder, path)) as text:
                patched = text.read()
            if patched != current[path]:
                touched.append(path)
                current[path] = patched
        if not touched:
            fail(f"{args.patch} leaves the current RTL unchanged")
        log(f"current release patched with {args.patch}, which changes {', '.join(touched)}")

    # Rename every module and package of the base, and the current top
    base_names = declared(base)
    current_names = declared(current)
    if top not in base_names or top not in current_names:
        fail(f"{top} is not declared in both releases")
    clashes = sorted(name for name in current_names if name.startswith(BASE_PREFIX) or name.startswith(CURRENT_PREFIX))
    if clashes:
        fail(f"the current RTL declares {', '.join(clashes)}, which the renamed copies would take")
    base = {path: rename(text, base_names, BASE_PREFIX) for path, text in base.items()}
    strays = set()
    only_current = current_names - base_names
    for text in base.values():
        strays.update(re.findall(r"\b(" + "|".join(sorted(only_current)) + r")\b", strip_comments(text))
                      if only_current else [])
    if strays:
        fail(f"the base RTL names {', '.join(sorted(strays))}, which only the current RTL declares")
    current = {path: re.sub(r"(\bmodule\s+)" + re.escape(top) + r"\b", r"\g<1>" + CURRENT_PREFIX + top, text)
               for path, text in current.items()}

    # Ports of both tops
    parameters, ports = header(current, CURRENT_PREFIX + top, "current")
    base_parameters, base_ports = header(base, BASE_PREFIX + top, "base")
    if ports != base_ports:
        for port in sorted(set(ports) ^ set(base_ports), key=lambda port: port[3]):
            side = "current" if port in ports else "base"
            log(f"port only in the {side} release: {declaration(*port)}")
        fail(f"the ports of {top} differ between the releases")
    outputs = [port[3] for port in ports if port[0] == "output"]
    if any(port[0] == "inout" for port in ports):
        fail(f"{top} has inout ports, which the lockstep can't drive from both releases")
    names = {port[3] for port in ports}
    if any(f"{name}_base" in names or f"{name}_current" in names or f"held_{name}" in names for name in outputs):
        fail(f"a port of {top} takes a name of the wrapper's own signals")

    # Ports of the interfaces compared by transfers, and of the decodes on APB
    needed = set(APB_PORTS + FOLLOW_PORTS)
    for interface in args.transfer:
        needed.update(INTERFACES[interface])
        if interface in STREAMS:
            valid, ready, fields = STREAMS[interface]
            needed.update([valid, ready] + fields)
    missing = sorted(needed - names)
    if missing:
        fail(f"{top} has no port {', '.join(missing)}, which the transfers and decodes are taken from")
    widths = {port[3]: port[2] for port in ports}
    if widths["paddr"] != "[11:0]" or bits(widths["prdata"], "prdata") != 32:
        fail(f"paddr of {top} is not [11:0] or prdata not 32 bits wide, as the register map has them")
    moved = {name for interface in args.transfer for name in INTERFACES[interface]}
    exact = [name for name in outputs if name not in moved]
    log(f"{len(ports)} ports equal in both releases, {len(exact)} outputs compared in every cycle: {' '.join(exact)}")
    for interface in args.transfer:
        log(f"{interface} compared by its transfers in order, in place of {' '.join(INTERFACES[interface])} "
            f"in every cycle")
    if not args.transfer:
        log("no interface compared by its transfers")

    # Sources and file list
    rtl = write_copy(os.path.join(work, "base"), base) + write_copy(os.path.join(work, "current"), current)
    wrapper = os.path.join(work, f"{top}_lockstep.sv")
    write_wrapper(wrapper, top, parameters, base_parameters, ports, base_commit[:7], args.transfer)
    models = sorted(os.path.join(args.models, name) for name in os.listdir(args.models) if name.endswith(".v"))
    if not models:
        fail(f"no models in {args.models}")
    bench = design["bench"]
    words = [f"--timescale {bench['timescale']}"] if bench.get("timescale") else []
    words += [f"-D{name}" for name in bench.get("defines", [])]
    words += [f"-I{os.path.abspath(folder)}" for folder in bench.get("inc", []) + design.get("inc", [])]
    words += [os.path.abspath(path) for path in models] + rtl + [os.path.abspath(wrapper)]
    words += [os.path.abspath(path) for path in bench["files"]]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(words) + "\n")
    return file_list, bench["top"]


def number(text):
    return int(text) if re.fullmatch(r"\d+", text) else None


def decode_table(output, cycles_added):
    """Each decode's CYCLES in both releases, from its reads after DONE, its class, and the decodes
    whose difference breaks the rule of their class"""
    decodes = {}
    for line in output.splitlines():
        found = DONE_LINE.match(line)
        if found:
            decode = decodes.setdefault(int(found.group(1)), {"reads": []})
            decode["result"] = number(found.group(3))
            decode["waiting"] = int(found.group(5)) + int(found.group(6))
            decode["follows"] = found.group(7)
            continue
        found = CYCLES_LINE.match(line)
        if found:
            decode = decodes.setdefault(int(found.group(1)), {"reads": []})
            decode["reads"].append((number(found.group(4)), number(found.group(5))))
    started = [DECODE_SUMMARY.match(line) for line in output.splitlines() if DECODE_SUMMARY.match(line)]
    count = int(started[-1].group(1)) if started else max(decodes, default=0)

    rows = []
    wrong = []
    classes = {"held": 0, "back-pressured": 0}
    for index in range(1, count + 1):
        decode = decodes.get(index, {"reads": []})
        result = decode.get("result")
        name = RESULTS[result] if result is not None and result < len(RESULTS) else "-"
        if "result" not in decode:
            rows.append((index, "no DONE read", "-", "-", "-", "-", "-", "-"))
            continue
        kind = "back-pressured" if decode["waiting"] else "held"
        classes[kind] += 1
        added = cycles_added if result == 0 else 0
        expected = f"<= {cycles_added}" if kind == "back-pressured" else str(added)
        if not decode["reads"]:
            rows.append((index, name, kind, "-", "-", "-", expected, decode["follows"]))
            continue

        # A back-pressured decode may end earlier than the base plus the cycles added, never later
        differences = set()
        for base, current in decode["reads"]:
            differences.add(None if base is None or current is None else current - base)
        base, current = decode["reads"][0]
        difference = "?" if None in differences else (str(current - base) if len(differences) == 1 else "varies")
        rows.append((index, name, kind, "-" if base is None else base, "-" if current is None else current, difference,
                     expected, decode["follows"]))
        if len(differences) != 1 or None in differences:
            wrong.append(index)
        elif kind == "back-pressured" and differences.pop() > cycles_added:
            wrong.append(index)
        elif kind == "held" and differences != {added}:
            wrong.append(index)
    return rows, wrong, classes


def print_table(rows, out):
    lines = [f"{'decode':>8} {'result':<12} {'class':<14} {'base':>10} {'current':>10} {'difference':>10} "
             f"{'expected':>8} {'follows':<8}"]
    lines += [f"{index:>8} {name:<12} {kind:<14} {base:>10} {current:>10} {difference:>10} {expected:>8} {follows:<8}"
              for index, name, kind, base, current, difference, expected, follows in rows]
    for line in lines:
        print(f"    {line}", flush=True)
        out.write(f"    {line}\n")


def judge(output, returncode, timed_out, transfers, wrong, classes):
    """Verdict of one run from its log"""
    if timed_out:
        return False, "timed out"
    lines = [line for line in output.splitlines() if line.startswith("lockstep:")]
    unparsed = [line for line in lines if not any(pattern.match(line) for pattern in KNOWN_LINES)]
    if unparsed:
        return False, f"unparsed line from the simulation: {unparsed[0]}"
    summaries = SUMMARY.findall(output)
    passes = len(re.findall(r"^BENCH PASS\b", output, re.M))
    fails = len(re.findall(r"^BENCH FAIL\b", output, re.M))
    if len(summaries) != 1:
        return False, f"{len(summaries)} lockstep summaries, simulator exit {returncode}"
    differences, steps = int(summaries[0][0]), int(summaries[0][1])
    text = f"{differences} port differences in {steps} steps"
    if steps == 0:
        return False, f"{text}, no step compared"

    # Transfers, one summary for each interface
    faults = 0
    for interface in transfers:
        pattern = READ_SUMMARY if interface == "apb_after_done" else STREAM_SUMMARY
        found = [pattern.match(line) for line in lines]
        found = [match for match in found if match and (interface == "apb_after_done" or match.group(1) == interface)]
        if len(found) != 1:
            return False, f"{text}, {len(found)} summaries of {interface}, simulator exit {returncode}"
        if interface == "apb_after_done":
            reads, compared, differ = (int(value) for value in found[0].groups()[:3])
            text += f", {compared} of {reads} reads compared, {differ} differ"
            faults += differ
        else:
            compared, differ, cut, unmatched = (int(value or 0) for value in found[0].groups()[3:])
            text += f", {interface} {compared} compared, {differ} differ"
            text += f", {cut} cut by a core reset" if cut else ""
            text += f", {unmatched} unmatched" if unmatched else ""
            faults += differ + unmatched
    decodes = [DECODE_SUMMARY.match(line) for line in lines if DECODE_SUMMARY.match(line)]
    if len(decodes) != 1:
        return False, f"{text}, {len(decodes)} decode summaries, simulator exit {returncode}"
    text += f", CYCLES of {decodes[0].group(3)} of {decodes[0].group(1)} decodes"
    text += f" ({classes['held']} held, {classes['back-pressured']} back-pressured)"
    if wrong:
        shown = " ".join(map(str, wrong[:8])) + (" ..." if len(wrong) > 8 else "")
        text += f", CYCLES difference not as expected in {len(wrong)} decodes ({shown})"

    if fails or passes != 1:
        return False, f"{text}, bench did not pass, simulator exit {returncode}"
    if differences != 0 or faults != 0 or wrong or returncode != 0:
        return False, f"{text}, bench passes, simulator exit {returncode}"
    return True, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="commit of the base release")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", default="tb/models", help="folder of the SRAM and kit cell models")
    parser.add_argument("--seeds", nargs="*", type=int, default=[], help="extra seeds of the seeded runs")
    parser.add_argument("--seeded-runs", nargs="*", default=[], help="tests that run again with each extra seed")
    parser.add_argument("--only", nargs="*", default=[], help="run only these tests")
    parser.add_argument("--patch", help="patch -p1 to apply to a copy of the current RTL")
    parser.add_argument("--seed-option", help="the simulator's own seed option, given each extra seed as well")
    parser.add_argument("--transfer", nargs="*", required=True, choices=sorted(INTERFACES),
                        help="interfaces compared by their transfers in order rather than in every cycle")
    parser.add_argument("--cycles-added", type=int, required=True,
                        help="CYCLES that the current RTL adds to each decode with output, beside the base release's")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--work", default="build/checks/lockstep")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator command")
    args = parser.parse_args()
    simulator = [word for word in args.simulator if word != "--"]
    if not simulator:
        fail("no simulator command given")
    if not shutil.which(simulator[0]):
        fail(f"simulator command {simulator[0]} not found")
    if not args.base.strip():
        fail("no base commit given")
    started = time.time()

    with open(args.design) as text:
        design = json.load(text)
    os.makedirs(args.work, exist_ok=True)
    for name in ("base", "current", "patched", "runs"):
        shutil.rmtree(os.path.join(args.work, name), ignore_errors=True)
    if os.path.exists(os.path.join(args.work, "cycles.txt")):
        os.remove(os.path.join(args.work, "cycles.txt"))
    file_list, bench_top = prepare(args, design, args.work)

    # Runs of design.json, then the extra seeds
    tests = [word.split("=", 1)[1] for word in design["bench"]["plusargs"] if word.startswith("+test=")]
    if len(tests) != len(design["bench"]["plusargs"]):
        fail("a plusarg of design.json's bench is not +test=NAME")
    unknown = sorted(set(args.seeded_runs + args.only) - set(tests))
    if unknown:
        fail(f"{', '.join(unknown)} not among the bench runs of design.json")
    runs = [(test, None) for test in tests]
    runs += [(test, seed) for seed in args.seeds for test in args.seeded_runs]
    if args.only:
        runs = [run for run in runs if run[0] in args.only]
    if not runs:
        fail("no run to make")
    log(f"{len(runs)} runs: the {len(tests)} of design.json, and seeds {' '.join(map(str, args.seeds)) or 'none'} "
        f"of {' '.join(args.seeded_runs) or 'no run'}")
    log(f"CYCLES after DONE must read the base release's count plus {args.cycles_added} in each SUCCESS decode "
        f"and the base release's count in every other decode, or at most the base release's count plus "
        f"{args.cycles_added} in a decode whose output beat waited on m_axis_tready in either release")

    os.makedirs(os.path.join(args.work, "runs"))
    tables = open(os.path.join(args.work, "cycles.txt"), "w")
    results = []
    for number, (test, seed) in enumerate(runs, 1):
        name = test if seed is None else f"{test}_seed{seed}"
        label = f"{test}, {'own seed' if seed is None else f'seed {seed}'}"
        plusargs = [f"+test={test}"]
        if seed is not None:
            plusargs += [f"+seed={seed}"] + (args.seed_option.split() + [str(seed)] if args.seed_option else [])
        start = time.time()
        timed_out = False
        try:
            run = subprocess.run(simulator + ["-f", file_list, "--top", bench_top] + plusargs,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
            output, returncode = run.stdout, run.returncode
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            returncode, timed_out = None, True
        seconds = time.time() - start
        path = os.path.join(args.work, "runs", f"{name}.log")
        with open(path, "w") as out:
            out.write(output)
        rows, wrong, classes = decode_table(output, args.cycles_added)
        passed, text = judge(output, returncode, timed_out, args.transfer, wrong, classes)
        results.append((name, passed))
        log(f"[{number}/{len(runs)}] {label}: {'pass' if passed else 'FAIL'}, {text}, {seconds:.1f} s")
        tables.write(f"{label}: {'pass' if passed else 'FAIL'}, {classes['held']} held and "
                     f"{classes['back-pressured']} back-pressured decodes\n")
        print_table(rows, tables)
        if not passed:
            lines = output.splitlines()
            differences = [line for line in lines if re.match(r"lockstep: (\w+ differs from|\w+ beat \d+ differs|"
                                                              r"irq rise \d+ differs|read of \w+ at)", line)]
            totals = [line for line in lines if line.startswith("lockstep:") and line not in differences
                      and not DONE_LINE.match(line) and not CYCLES_LINE.match(line)]
            errors = [line for line in lines if "ERROR" in line or "rror:" in line]
            verdicts = [line for line in lines if line.startswith("BENCH")]
            for line in differences[:6] + totals + errors[:6] + verdicts:
                print(f"  {line}", flush=True)
            log(f"log in {path}")

    tables.close()
    failed = [name for name, passed in results if not passed]
    log(f"{len(runs)} runs in {time.time() - started:.0f} s, CYCLES of each decode in "
        f"{os.path.join(args.work, 'cycles.txt')}")
    if failed:
        log(f"FAIL in {', '.join(failed)}")
    print(f"lockstep: {len(results) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
