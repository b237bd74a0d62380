#!/usr/bin/env python3
"""SRAM and unit activity of the workload run"""

import argparse
import dataclasses
import json
import os
import re
import subprocess
import sys

WORKLOAD = "+test=workload"
ENGINES = 2

# Macro instances under their wrappers, by group
SRAMS = [
    ("CR", "u_peel.u_cr0"), ("CR", "u_peel.u_cr1"),
    ("BK", "u_peel.u_bk0"), ("BK", "u_peel.u_bk1"),
    ("BI", "u_peel.u_bi0"), ("BI", "u_peel.u_bi1"), ("BI", "u_peel.u_bi2"), ("BI", "u_peel.u_bi3"),
    ("DM", "u_dense.u_dm0"), ("DM", "u_dense.u_dm1"), ("DM", "u_dense.u_dm2"), ("DM", "u_dense.u_dm3"),
] + [("SB", f"u_bank{bank}.u_sram") for bank in range(8)]
GROUPS = ["CR", "BK", "BI", "DM", "SB"]


@dataclasses.dataclass
class Unit:
    name: str
    own: list
    served: list
    definition: str
    serves: str = ""


# Work terms in the scope of rq_decoder, read from the RTL of each unit
CORE_UNITS = [
    Unit("u_core_reset_sync", ["reset"], [], "its reset output is asserted"),
    Unit("u_apb_reset_core_sync", ["apb_reset_core"], [], "its reset output is asserted"),
    Unit("u_ctrl", ["phase != 4'd0", "u_ctrl.done_step != 3'd0"], [],
         "the decode phase is not IDLE, or the done handshake has left its idle step"),
    Unit("u_ingress", ["u_ingress.mode != 2'd0", "store_write_valid", "build_valid"], [],
         "its mode is not idle (initialising, receiving or draining), or a store write or build request is valid"),
    Unit("u_tuple",
         ["a_req_valid", "a_rsp_valid", "u_tuple.multiply_valid", "u_tuple.slot_valid", "u_tuple.a_valid",
          "u_tuple.b_valid", "u_tuple.c_valid", "u_tuple.u_modulo.valid_q != '0", "u_tuple.exit_valid",
          "u_tuple.info_count != '0", "u_tuple.job_count != '0", "u_tuple.walk_valid", "u_tuple.out_valid"],
         ["b_req_valid", "b_rsp_valid"],
         "a request or response is valid on port A or B, or a request is held in its multiply, issue, "
         "random-table, modulo, job or walk stages",
         "port B request or response valid (egress)"),
    Unit("u_peel",
         ["u_peel.build_state != '0", "u_peel.peel_state != '0", "u_peel.iter_state != '0", "u_peel.a_req_valid",
          "u_peel.held_valid", "u_peel.fifo_count != '0", "u_peel.finish_pending", "u_peel.b_valid",
          "u_peel.c_valid != '0", "u_peel.append1_valid", "u_peel.append2_valid", "u_peel.append3_valid",
          "u_peel.clear_active", "u_peel.map_pending", "u_peel.mark_pending", "u_peel.op_valid",
          "u_peel.op_spare_valid", "u_peel.dense_row_valid", "u_peel.pending_valid", "u_peel.list_wait1",
          "u_peel.list_wait2", "u_peel.scan_pending", "u_peel.candidate_valid", "u_peel.iter_row_valid"],
         ["table_cr0_valid", "table_cr1_valid", "table_bi_valid", "u_peel.u_table.cr0_valid",
          "u_peel.u_table.cr1_valid", "u_peel.u_table.bi_valid", "u_peel.u_table.cr0_capture",
          "u_peel.u_table.cr1_capture", "u_peel.u_table.bi_capture"],
         "the build or peel state is not idle, the bucket iterator runs, or a valid bit of its row, append, "
         "tuple, list, operation or dense row pipelines is set, or the table port holds a request",
         "table port request or read in flight (dense eliminator, egress)"),
    Unit("u_dense",
         ["u_dense.run != '0", "u_dense.u_gauss.state != '0", "!u_dense.u_gauss.idle", "u_dense.u_gauss.list_pending",
          "u_dense.u_gauss.list_write", "dense_row_valid && dense_row_ready", "u_dense.u_hdpc.busy",
          "u_dense.u_backsub.busy", "dense_op_valid != '0"],
         ["dm_valid", "u_dense.u_gauss.peel_valid"],
         "its run is not idle, the elimination state is not idle or its pipeline holds a word, the HDPC or "
         "back-substitution stage is busy, the dense row list is taken or written, a term waits in its queue, "
         "or it forwards a DM request",
         "forwarded DM request of the peeling unit"),
    Unit("u_dispatch", ["!dispatch_idle"], [],
         "its own idle output is low (a term offered, queued, in flight or held, or a store write)"),
] + [
    Unit(f"g_engine[{engine}].u_engine",
         [f"g_engine[{engine}].u_engine.operand_valid", f"g_engine[{engine}].u_engine.operand_loaded",
          f"g_engine[{engine}].u_engine.product_loaded", f"g_engine[{engine}].u_engine.sum_loaded"], [],
         "an operand is valid at its input or in one of its three stages")
    for engine in range(ENGINES)
] + [
    Unit("u_xbar", ["engine_valid != '0", "bank_write_load != '0"], [],
         "an engine takes its operands or a bank loads its write word (it has no state, and its selects hold "
         "their last value between uses)"),
] + [
    Unit(f"u_bank{bank}",
         [f"u_bank{bank}.request_enable", f"u_bank{bank}.enable", f"u_bank{bank}.read_returning",
          f"u_bank{bank}.write_load"], [],
         "a request at its input or in its register, a read word returning, or a write word loading")
    for bank in range(8)
] + [
    Unit("u_egress",
         ["b_req_valid", "b_rsp_valid", "u_egress.lookup_valid != '0", "u_egress.occupancy != '0",
          "u_egress.term_count != '0", "u_egress.term_valid", "egress_op_valid != '0", "u_egress.result_full != '0",
          "out_valid != '0", "egress_tvalid"], [],
         "a tuple request or response is valid, a column lookup is in flight, a term is held or offered, a "
         "result is held or arriving, or an output beat is valid"),
]

APB_UNITS = [
    Unit("u_apb",
         ["psel", "u_apb.start_request", "u_apb.start_acknowledge_seen", "u_apb.done_request_seen",
          "u_apb.done_acknowledge"], [],
         "psel is high, or a start or done handshake is in flight"),
    Unit("u_apb_reset_sync", ["apb_reset"], [], "its reset output is asserted"),
    Unit("u_core_reset_apb_sync", ["core_reset_apb"], [], "its reset output is asserted"),
]


def log(text):
    print(f"activity: {text}", flush=True)


def fail(text):
    print(f"activity: FAIL, {text}", flush=True)
    sys.exit(1)


def git(*words):
    run = subprocess.run(["git", *words], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if run.returncode != 0:
        fail(f"git {' '.join(words)}: {run.stderr.strip()}")
    return run.stdout


def concatenation(terms):
    """Bit i of the result is terms[i]"""
    return "{" + ", ".join(f"({term})" for term in reversed(terms)) + "}"


def write_bind(path):
    """Bind the probe into the decoder, one own and one served bit a unit"""
    macros = [f"{wrapper}.u_macro" for _, wrapper in SRAMS]
    work = []
    for unit in CORE_UNITS:
        work.append(" || ".join(f"({term})" for term in unit.own))
        work.append(" || ".join(f"({term})" for term in unit.served) or "1'b0")
    apb = [" || ".join(f"({term})" for term in unit.own) for unit in APB_UNITS]
    lines = [
        "// Binding of the activity probe, written by scripts/activity_counts.py",
        f"bind rq_decoder rqd_activity_probe #(.SRAMS({len(SRAMS)}), .UNITS({len(work)}), .APB_UNITS({len(apb)})) u_activity_probe (",
        "  .clk(clk),",
        "  .pclk(pclk),",
        "  .reset(reset),",
        f"  .sram_clock({concatenation([macro + '.clk' for macro in macros])}),",
        f"  .sram_enable({concatenation([macro + '.ce_in' for macro in macros])}),",
        f"  .sram_write({concatenation([macro + '.we_in' for macro in macros])}),",
        f"  .unit_work({concatenation(work)}),",
        f"  .apb_work({concatenation(apb)})",
        ");",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def rtl_files(design, commit, rtl_dir, work):
    """RTL of design.json, from another folder, or of design.json at another commit, written out of git"""
    if not commit:
        files = [os.path.abspath(os.path.join(rtl_dir, os.path.basename(path)) if rtl_dir else path)
                 for path in design["files"]]
        for path in files:
            if not os.path.exists(path):
                fail(f"{path} is missing")
        return files, design
    design = json.loads(git("show", f"{commit}:design.json"))
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in design["files"]:
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as out:
            out.write(git("show", f"{commit}:{path}"))
        files.append(os.path.abspath(target))
    return files, design


def simulate(args, design, files):
    """Run the locked bench's workload with the probe bound in, and return its log"""
    bench = design["bench"]
    models = sorted(os.path.join(args.models, name) for name in os.listdir(args.models) if name.endswith(".v"))
    if not models:
        fail(f"no models in {args.models}")
    bind = os.path.join(args.work, "activity_bind.sv")
    write_bind(bind)
    file_list = os.path.join(args.work, "files.f")
    options = [f"+define+{name}" for name in bench.get("defines", [])]
    if bench.get("timescale"):
        options.append(f"--timescale {bench['timescale']}")
    sources = models + files + [os.path.abspath(path) for path in bench["files"]]
    sources += [os.path.abspath(args.probe), os.path.abspath(bind)]
    with open(file_list, "w") as out:
        out.write("\n".join(options + sources) + "\n")

    period_ns = args.period_ns if args.period_ns else design["clocks"][0]["period_ns"]
    trace = os.path.abspath(os.path.join(args.work, "trace.txt"))
    if os.path.exists(trace):
        os.remove(trace)
    plusargs = [WORKLOAD, f"+period_ns={period_ns}", f"+activity_trace={trace}"]
    log(f"simulating {bench['top']} {' '.join(plusargs[:2])} on {len(files)} RTL files with the probe bound in")
    run = subprocess.run(args.simulator + ["-f", file_list, "--top", bench["top"]] + plusargs,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "simulation.log"), "w") as out:
        out.write(run.stdout)
    lines = [line.strip() for line in run.stdout.splitlines()]
    if run.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"the workload run did not pass (simulator exit {run.returncode}, log in {args.work}/simulation.log)")
    log("the workload run passes")
    return run.stdout, trace


def figure(text, name):
    found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
    if len(found) != 1:
        fail(f"the run prints FIGURE {name} {len(found)} times, expected once")
    return float(found[0])


def read_trace(path, units, apb_units):
    """Core cycles as (time, reset, clocked, read, write, work, unknown) and pclk cycles as (time, work, unknown)"""
    if not os.path.exists(path):
        fail(f"the probe wrote no trace ({path})")
    cycles = []
    apb_cycles = []
    header = None
    end = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            try:
                if words[0] == "H" and len(words) == 4:
                    header = tuple(int(word) for word in words[1:])
                elif words[0] == "C" and len(words) == 8:
                    cycles.append((float(words[1]), int(words[2]), *(int(word, 16) for word in words[3:7]),
                                   int(words[7])))
                elif words[0] == "P" and len(words) == 4:
                    apb_cycles.append((float(words[1]), int(words[2], 16), int(words[3])))
                elif words[0] == "E" and len(words) == 5:
                    end = (float(words[1]), int(words[2]), int(words[3]), int(words[4]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not understood: {line.rstrip()}")
    if header != (len(SRAMS), units, apb_units):
        fail(f"the trace's header {header} does not fit {len(SRAMS)} SRAMs, {units} work bits, {apb_units} APB bits")
    if end is None:
        fail(f"{path} has no end line, so the run stopped early")
    if end[3] != 0:
        fail(f"{end[3]} macro clock edges came more than once in a core cycle")
    if not cycles or end[1] - len(cycles) > 1:
        fail(f"the trace holds {len(cycles)} core cycles of the {end[1]} that the probe counted")
    return cycles, apb_cycles, end[0]


def bit(value, index):
    return (value >> index) & 1


def count(cycles, apb_cycles, start_ns, end_ns):
    """Counts of the cycles whose rising clock edge lies in (start_ns, end_ns]"""
    inside = [cycle for cycle in cycles if start_ns < cycle[0] <= end_ns]
    apb_inside = [cycle for cycle in apb_cycles if start_ns < cycle[0] <= end_ns]
    result = {"from_ns": start_ns, "to_ns": end_ns, "cycles": len(inside), "pclk_cycles": len(apb_inside),
              "reset_cycles": sum(cycle[1] for cycle in inside),
              "unknown_cycles": sum(cycle[6] for cycle in inside) + sum(cycle[2] for cycle in apb_inside),
              "srams": {}, "units": {}}
    for index, (group, wrapper) in enumerate(SRAMS):
        read = sum(bit(cycle[3], index) for cycle in inside)
        write = sum(bit(cycle[4], index) for cycle in inside)
        result["srams"][f"{wrapper}.u_macro"] = {
            "group": group, "cycles": len(inside), "clocked": sum(bit(cycle[2], index) for cycle in inside),
            "read": read, "write": write, "accessed": read + write,
            "clocked_not_accessed": sum(bit(cycle[2], index) & (1 - bit(cycle[3] | cycle[4], index)) for cycle in inside),
            "accessed_not_clocked": sum((1 - bit(cycle[2], index)) & bit(cycle[3] | cycle[4], index) for cycle in inside),
        }
    for index, unit in enumerate(CORE_UNITS):
        own = [bit(cycle[5], 2 * index) for cycle in inside]
        served = [bit(cycle[5], 2 * index + 1) for cycle in inside]
        result["units"][unit.name] = {
            "clock": "clk", "cycles": len(inside), "work": sum(a | b for a, b in zip(own, served)),
            "served": sum(served) if unit.served else None, "definition": unit.definition, "serves": unit.serves,
        }
    for index, unit in enumerate(APB_UNITS):
        result["units"][unit.name] = {
            "clock": "pclk", "cycles": len(apb_inside), "work": sum(bit(cycle[1], index) for cycle in apb_inside),
            "served": None, "definition": unit.definition, "serves": unit.serves,
        }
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


def report(counts, title):
    window = counts["window"]
    lines = [title, "=" * len(title), ""]
    lines.append(table(["Window", "From (ns)", "To (ns)", "clk cycles", "pclk cycles", "Reset cycles", "Unknown cycles"], [
        [name, f"{part['from_ns']:.3f}", f"{part['to_ns']:.3f}", part["cycles"], part["pclk_cycles"], part["reset_cycles"],
         part["unknown_cycles"]]
        for name, part in (("workload markers", window), ("whole run", counts["whole_run"]))]))
    lines.append("")
    rows = []
    for name, sram in window["srams"].items():
        rows.append([name, sram["group"], sram["cycles"], sram["clocked"], share(sram["clocked"], sram["cycles"]),
                     sram["read"], sram["write"], sram["accessed"], share(sram["accessed"], sram["cycles"])])
    lines.append(table(["SRAM", "Group", "Cycles", "Clocked", "Clocked %", "Read", "Write", "Accessed", "Accessed %"],
                       rows))
    lines.append("")
    rows = []
    for group in GROUPS:
        members = [sram for sram in window["srams"].values() if sram["group"] == group]
        cycles = sum(sram["cycles"] for sram in members)
        clocked = sum(sram["clocked"] for sram in members)
        accessed = sum(sram["accessed"] for sram in members)
        rows.append([group, len(members), clocked, share(clocked, cycles), accessed, share(accessed, cycles)])
    lines.append(table(["Group", "Macros", "Clocked", "Clocked %", "Accessed", "Accessed %"], rows))
    lines.append("")
    rows = []
    for group in GROUPS:
        members = [sram for sram in counts["whole_run"]["srams"].values() if sram["group"] == group]
        rows.append([group, sum(sram["cycles"] for sram in members), sum(sram["clocked"] for sram in members),
                     sum(sram["read"] for sram in members), sum(sram["write"] for sram in members)])
    lines.append(table(["Group (whole run)", "Macro cycles", "Clocked", "Read", "Write"], rows))
    lines.append("")
    rows = []
    for name, unit in window["units"].items():
        served = "" if unit["served"] is None else unit["served"]
        rows.append([name, unit["clock"], unit["cycles"], unit["work"], share(unit["work"], unit["cycles"]), served])
    lines.append(table(["Unit", "Clock", "Cycles", "Work", "Work %", "For another unit"], rows))
    lines.append("")
    rows = [[name, unit["definition"] + (f"; for another unit: {unit['serves']}" if unit["serves"] else "")]
            for name, unit in window["units"].items()]
    lines.append(table(["Unit", "Has work in a cycle when"], rows))
    return "\n".join(lines)


def compare(counts, other, label):
    """Rows whose counts differ from another run's"""
    rows = []
    for kind in ("srams", "units"):
        for name, part in counts["window"][kind].items():
            theirs = other["window"][kind].get(name)
            if theirs is None:
                rows.append([name, "missing in " + label, "", ""])
                continue
            for key in ("cycles", "clocked", "read", "write", "work", "served"):
                if key in part and part[key] != theirs.get(key):
                    rows.append([name, key, part[key], theirs.get(key)])
    if not rows:
        return f"Every count equals {label}'s."
    return table(["Item", "Count", "This run", label], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-commit", help="take the RTL of this commit, through git")
    parser.add_argument("--rtl-dir", help="take the RTL files of design.json from this folder instead")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--probe", default="scripts/activity_probe.sv")
    parser.add_argument("--work", default="build/activity")
    parser.add_argument("--period-ns", type=float, help="core clock period of the run, else design.json's")
    parser.add_argument("--compare", help="counts.json of another run, to list the counts that differ")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator command")
    args = parser.parse_args()
    args.simulator = [word for word in args.simulator if word != "--"]
    if not args.simulator:
        fail("no simulator command given")

    with open(args.design) as text:
        design = json.load(text)
    os.makedirs(args.work, exist_ok=True)
    if args.rtl_commit and args.rtl_dir:
        fail("give --rtl-commit or --rtl-dir, not both")
    files, design = rtl_files(design, args.rtl_commit, args.rtl_dir, args.work)
    rtl = args.rtl_commit or args.rtl_dir or git("rev-parse", "--short", "HEAD").strip()
    log(f"RTL of {rtl}, bench and models of the checkout, {len(SRAMS)} SRAMs, "
        f"{len(CORE_UNITS) + len(APB_UNITS)} units")

    text, trace = simulate(args, design, files)
    engines = re.findall(r"NUM_ENGINES (\d+)", text)
    if engines != [str(ENGINES)]:
        fail(f"the bench reports NUM_ENGINES {engines}, and the probe watches {ENGINES} engines")
    start_ns = figure(text, "workload_start_ns")
    end_ns = figure(text, "workload_end_ns")
    cycles, apb_cycles, length_ns = read_trace(trace, 2 * len(CORE_UNITS), len(APB_UNITS))
    log(f"workload window {start_ns:.3f} to {end_ns:.3f} ns of the run's {length_ns:.3f} ns")

    counts = {"rtl": rtl, "simulator": args.simulator[0], "run": WORKLOAD,
              "window": count(cycles, apb_cycles, start_ns, end_ns),
              "whole_run": count(cycles, apb_cycles, 0.0, length_ns)}
    if counts["window"]["cycles"] == 0:
        fail("no core cycle lies in the workload window")
    if counts["window"]["unknown_cycles"]:
        fail(f"{counts['window']['unknown_cycles']} cycles of the workload window sample an unknown enable or work term")
    output = os.path.join(args.work, "counts.json")
    with open(output, "w") as out:
        json.dump(counts, out, indent=1)
    text = report(counts, f"Activity of the workload run, RTL {rtl}")
    if args.compare:
        if not os.path.exists(args.compare):
            fail(f"{args.compare} is missing")
        with open(args.compare) as source:
            other = json.load(source)
        title = f"Against RTL {other['rtl']}"
        text += f"\n\n{title}\n" + "-" * len(title) + "\n\n"
        text += compare(counts, other, other["rtl"])
    with open(os.path.join(args.work, "activity.rst"), "w") as out:
        out.write(text + "\n")
    print(text, flush=True)
    log(f"counts in {output}")


if __name__ == "__main__":
    main()
