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


def write_wrapper(path, top, parameters, base_parameters, ports, base_label):
    """Top with the design's name that runs both releases and compares every output"""
    outputs = [port for port in ports if port[0] == "output"]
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

    # Outputs of the base release
    lines.append("  // Outputs of the base release")
    for direction, signed, width, name in outputs:
        lines.append(f"  {declaration('', signed, width, name + '_base')};")
    lines.append("")

    def instance(module, label, suffix, passed):
        overrides = ", ".join(f".{name}({name})" for name, _, _ in parameters if name in passed)
        head = f"  {module} #({overrides}) {label} (" if overrides else f"  {module} {label} ("
        connections = [f"    .{name}({name}{suffix if direction == 'output' else ''})"
                       for direction, _, _, name in ports]
        return [head, ",\n".join(connections), "  );", ""]

    lines.append("  // Current release, which drives the ports")
    lines += instance(CURRENT_PREFIX + top, "u_current", "", {name for name, _, _ in parameters})
    lines.append("  // Base release on the same inputs")
    lines += instance(BASE_PREFIX + top, "u_base", "_base", base_names)

    # Settled values
    count = len(outputs)
    lines.append("  // Values of both releases at the end of the last time step that changed one")
    for direction, signed, width, name in outputs:
        lines.append(f"  {declaration('', signed, width, 'held_' + name)};")
        lines.append(f"  {declaration('', signed, width, 'held_' + name + '_base')};")
    lines += [
        "  realtime held_since = 0.0;",
        "  longint steps = 0;",
        "  longint differences = 0;",
        "  longint intervals = 0;",
        f"  longint port_differences [{count}];",
        f"  realtime first_difference [{count}];",
        f"  bit open [{count}];",
        f"  realtime open_since [{count}];",
        f"  string open_current [{count}];",
        f"  string open_base [{count}];",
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
    for index, (direction, signed, width, name) in enumerate(outputs):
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
    events = ["clk", "pclk"] + [name for _, _, _, name in outputs] + [f"{name}_base" for _, _, _, name in outputs]
    lines.append("  always @(" + " or ".join(events) + ") begin")
    lines += [
        "    if ($realtime != held_since) begin",
        "      compare_held();",
        "      held_since = $realtime;",
        "    end",
    ]
    for direction, signed, width, name in outputs:
        lines.append(f"    held_{name} = {name};")
        lines.append(f"    held_{name}_base = {name}_base;")
    lines += ["  end", ""]

    lines += [
        "  // Compare the last step and report",
        "  final begin",
        "    compare_held();",
    ]
    for index, (direction, signed, width, name) in enumerate(outputs):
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
        "    $display(\"lockstep: compared up to %0.3f ns\", $realtime);",
        "    if (differences != 0) begin",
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
    if any(f"{name}_base" in names or f"held_{name}" in names for name in outputs):
        fail(f"a port of {top} takes a name of the wrapper's own signals")
    log(f"{len(ports)} ports equal in both releases, {len(outputs)} outputs compared: {' '.join(outputs)}")

    # Sources and file list
    rtl = write_copy(os.path.join(work, "base"), base) + write_copy(os.path.join(work, "current"), current)
    wrapper = os.path.join(work, f"{top}_lockstep.sv")
    write_wrapper(wrapper, top, parameters, base_parameters, ports, base_commit[:7])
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


def judge(output, returncode, timed_out):
    """Verdict of one run from its log"""
    if timed_out:
        return False, "timed out"
    summaries = SUMMARY.findall(output)
    passes = len(re.findall(r"^BENCH PASS\b", output, re.M))
    fails = len(re.findall(r"^BENCH FAIL\b", output, re.M))
    if len(summaries) != 1:
        return False, f"{len(summaries)} lockstep summaries, simulator exit {returncode}"
    differences, steps = int(summaries[0][0]), int(summaries[0][1])
    text = f"{differences} port differences in {steps} steps"
    if steps == 0:
        return False, f"{text}, no step compared"
    if fails or passes != 1:
        return False, f"{text}, bench did not pass, simulator exit {returncode}"
    if differences != 0 or returncode != 0:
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

    os.makedirs(os.path.join(args.work, "runs"))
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
        passed, text = judge(output, returncode, timed_out)
        results.append((name, passed))
        log(f"[{number}/{len(runs)}] {label}: {'pass' if passed else 'FAIL'}, {text}, {seconds:.1f} s")
        if not passed:
            lines = output.splitlines()
            differences = [line for line in lines if re.match(r"lockstep: \w+ differs from", line)]
            totals = [line for line in lines if line.startswith("lockstep:") and line not in differences]
            errors = [line for line in lines if "ERROR" in line or "rror:" in line]
            verdicts = [line for line in lines if line.startswith("BENCH")]
            for line in differences[:6] + totals + errors[:6] + verdicts:
                print(f"  {line}", flush=True)
            log(f"log in {path}")

    failed = [name for name, passed in results if not passed]
    log(f"{len(runs)} runs in {time.time() - started:.0f} s")
    if failed:
        log(f"FAIL in {', '.join(failed)}")
    print(f"lockstep: {len(results) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
