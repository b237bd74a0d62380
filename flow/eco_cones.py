#!/usr/bin/env python3
"""Functional patch between two synthesized netlists."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CLOCK_PINS = ("CLK", "clk")
DRIVE = re.compile(r"^([A-Z0-9]+?)x(\d+|p\d+|\d+p\d+)f?_ASAP7_75t_(R|L|SL)$")


# Function of a cell, without its drive and threshold voltage
def function(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


# Read the pin directions of every cell
def read_directions(lefs):
    directions = {}
    macro = None
    pin = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """A flat gate netlist: ports, and instances with their pin connections."""

    def __init__(self, path, directions):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.read_port(words)
                continue
            if words[0] in ("wire", "endmodule", "module"):
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement.strip()[:80]}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\").strip()
            if master not in directions:
                raise SystemExit(f"eco_cones: no LEF for {master} ({name})")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def read_port(self, words):
        names = " ".join(words[1:])
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", names)
        if bus:
            high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
        for name in [n.strip().lstrip("\\") for n in names.split(",") if n.strip()]:
            bits = [f"{name}[{i}]" for i in range(low, high + 1)] if bus else [name]
            (self.inputs if words[0] == "input" else self.outputs).update(bits)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def input_pins(self, name):
        master, pins = self.instances[name]
        return sorted(p for p in pins if self.directions[master].get(p) != "OUTPUT")


# Structural signature of every net: a register, macro or port where the cone starts, or a gate's
# master, output pin and the signatures of its inputs in pin order. Both netlists are signed into
# one table, so that equal cones get equal numbers.
def signatures(netlist, table):
    sigs = {}

    def intern(key):
        if key not in table:
            table[key] = len(table)
        return table[key]

    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        while stack:
            top = stack[-1]
            if top in sigs:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1") or top in netlist.inputs or top not in netlist.driver:
                sigs[top] = intern(("leaf", top))
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            if netlist.is_sequential(name):
                sigs[top] = intern(("seq", name, pin))
                stack.pop()
                continue
            master = function(netlist.instances[name][0])
            pins = netlist.instances[name][1]
            # A buffer passes its input's signature on, and so does a pair of inverters, which
            # repair puts in as a buffer
            if master == "BUF":
                if pins["A"] not in sigs:
                    stack.append(pins["A"])
                    continue
                sigs[top] = sigs[pins["A"]]
                stack.pop()
                continue
            inner = netlist.driver.get(pins.get("A", ""))
            if master == "INV" and inner and function(netlist.instances[inner[0]][0]) == "INV":
                source = netlist.instances[inner[0]][1]["A"]
                if source not in sigs:
                    stack.append(source)
                    continue
                sigs[top] = sigs[source]
                stack.pop()
                continue
            inputs = netlist.input_pins(name)
            waiting = [pins[p] for p in inputs if pins[p] not in sigs]
            if waiting:
                stack.extend(waiting)
                continue
            sigs[top] = intern(("gate", master, pin, tuple((p, sigs[pins[p]]) for p in inputs)))
            stack.pop()
    return sigs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the layout that the patch goes into")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state the change alters")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="patch as Tcl lists, which the ECO stage reads")
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"eco_cones: old {len(old.instances)} cells, new {len(new.instances)} cells")

    # Sign both netlists
    table = {}
    old_sigs = signatures(old, table)
    new_sigs = signatures(new, table)
    # Name each old signature by a net whose driver is not a buffer, so that the patch's loads
    # sit ahead of the layout's repair buffers, which serve loads of their own
    old_net_of = {}
    for net, sig in old_sigs.items():
        driver = old.driver.get(net)
        buffered = driver is not None and function(old.instances[driver[0]][0]) == "BUF"
        if sig not in old_net_of or (old_net_of[sig][1] and not buffered):
            old_net_of[sig] = (net, buffered)
    old_net_of = {sig: net for sig, (net, _) in old_net_of.items()}

    # Take the inputs of the changed registers whose cones differ, and every new register
    # Synthesis maps the rest of the design anew too, so cones elsewhere differ in structure
    # while their function stays. The equivalence proof of the patched layout shows that.
    def listed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)

    changed_pins = []
    new_registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_sequential(name):
            continue
        if name not in old.instances:
            if not listed(name):
                raise SystemExit(f"eco_cones: new register {name} is not in the changed list")
            new_registers.append(name)
            continue
        if not listed(name):
            continue
        # The layout holds scan twins of the flops, and keeps every clock as its tree has it
        for pin in new.input_pins(name):
            if pin in CLOCK_PINS:
                continue
            net = pins[pin]
            old_net = old.instances[name][1].get(pin)
            if old_net is None or old_sigs.get(old_net) != new_sigs[net]:
                changed_pins.append((name, pin))
    # Registers that synthesis now merges stay in the layout as they are
    kept = sorted(n for n in old.instances if old.is_sequential(n) and n not in new.instances)
    if kept:
        print(f"eco_cones: {len(kept)} registers of the layout are not in the new netlist and stay, such as {kept[0]}")

    # Collect the cones to copy, down to nets that the old netlist already has
    copied = {}
    net_source = {}

    def source_of(net):
        if net in net_source:
            return net_source[net]
        sig = new_sigs[net]
        if sig in old_net_of:
            old_net = old_net_of[sig]
            if old_net in ("1'b0", "1'b1"):
                result = {"constant": old_net}
            elif old_net in old.inputs:
                result = {"port": old_net}
            else:
                driver, pin = old.driver[old_net]
                result = {"old": driver, "pin": pin}
        elif net in new.driver and new.is_sequential(new.driver[net][0]):
            driver, pin = new.driver[net]
            result = {"old" if driver in old.instances else "new": driver, "pin": pin}
        else:
            result = {"net": args.prefix + "n" + str(len(net_source))}
        net_source[net] = result
        return result

    work = [new.instances[n][1][p] for n, p in changed_pins]
    work += [pins[p] for n in new_registers for p, pins in [(q, new.instances[n][1]) for q in new.input_pins(n)]]
    while work:
        net = work.pop()
        source = source_of(net)
        if "net" not in source or net in copied:
            continue
        driver, pin = new.driver[net]
        master, pins = new.instances[driver]
        copied[net] = driver
        work.extend(pins[p] for p in new.input_pins(driver))

    def connection(net):
        return source_of(net)

    gates = []
    for net, driver in sorted(copied.items(), key=lambda item: item[1]):
        master, pins = new.instances[driver]
        gates.append({
            "name": args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", driver.strip("_")),
            "master": master,
            "pins": {p: connection(pins[p]) for p in sorted(pins)},
        })
    # A new register takes its clock from a port, through a leaf of the tree, or from a new clock
    # gate. The layout's clock gates are named apart from the new netlist's, so none is taken.
    for name in new_registers:
        clock = source_of(new.instances[name][1]["CLK"])
        if "port" not in clock and "new" not in clock:
            raise SystemExit(f"eco_cones: new register {name} is clocked from {clock}, not from a port or a new gate")

    registers = []
    for name in new_registers:
        master, pins = new.instances[name]
        registers.append({"name": name, "master": master,
                          "pins": {p: connection(pins[p]) for p in sorted(pins)}})
    rewired = [{"inst": n, "pin": p, "source": connection(new.instances[n][1][p])} for n, p in changed_pins]

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {args.old} and {args.new}\n")
        out.write("set eco_gates {\n")
        for item in gates + registers:
            out.write(f"  {{{tcl_word(item['name'])} {item['master']} {{{tcl_pins(item['pins'])}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for item in registers:
            out.write(f"  {tcl_word(item['name'])}\n")
        out.write("}\nset eco_rewired {\n")
        for item in rewired:
            out.write(f"  {{{tcl_word(item['inst'])} {item['pin']} {{{tcl_source(item['source'])}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(registers)} new registers, {len(rewired)} changed register inputs, "
          f"{len(gates)} gates to copy")
    for item in rewired:
        print(f"eco_cones: rewired {item['inst']}/{item['pin']}")


# Tcl words for the stage script: a name in braces, and each source as kind and values
def tcl_word(text):
    return "{" + text + "}"


def tcl_source(source):
    if "net" in source:
        return f"net {tcl_word(source['net'])}"
    if "port" in source:
        return f"port {tcl_word(source['port'])}"
    if "constant" in source:
        return f"constant {source['constant'][-1]}"
    kind = "old" if "old" in source else "new"
    return f"{kind} {tcl_word(source[kind])} {source['pin']}"


def tcl_pins(pins):
    return " ".join(f"{{{pin} {tcl_source(source)}}}" for pin, source in pins.items())


if __name__ == "__main__":
    sys.exit(main())
