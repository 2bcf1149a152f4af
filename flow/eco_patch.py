#!/usr/bin/env python3
"""Functional ECO: the cells and connections that take a routed layout to a new netlist.

The registers that the patch changes, adds and removes come from a comparison of the two RTL
versions (eco_registers.py). Registers keep their names in both netlists, so register outputs,
macro pins and ports are common leaves. Each changed register's input cone is copied from the
new netlist into the layout down to the first nets that the layout already carries: a net is
taken over when random simulation of both netlists gives it the same values as a layout net
and an SMT solver proves the two equal. The gates that only fed the old cones are swept. New flops join the scan chains of their own clock
next to their nearest chain neighbours, and hang on the clock net of a register of their own
region.
"""

import argparse
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|fakeram)")
CLOCK_PINS = {"CLK"}


def fail(text):
    sys.exit(f"eco patch: {text}")


# views

def lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    """A flat gate-level netlist: ports, and instances with their pin connections."""

    def __init__(self, path, directions):
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells, self.pins = {}, {}
        body = text[text.index(";", text.index("module")) + 1:]
        for cell, name, connections in re.findall(
                r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", body, re.M | re.S):
            if cell in ("input", "output", "wire", "module", "endmodule"):
                continue
            if cell not in directions:
                fail(f"no LEF view of cell {cell} ({plain(name)})")
            self.cells[plain(name)] = cell
            pins = {}
            for pin, net in re.findall(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+|[^()\s])*)\s*\)", connections):
                pin = plain(pin)
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            self.pins[plain(name)] = pins
        self.directions = directions
        self.driver, self.loads = {}, defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                direction = directions[self.cells[name]].get(pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("", port))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def registers(self):
        return {name for name, cell in self.cells.items() if cell.startswith(("DFF", "SDF"))}

    def inputs_of(self, name):
        directions = self.directions[self.cells[name]]
        return {pin: net for pin, net in self.pins[name].items() if directions.get(pin) == "input"}


# cell functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|(.))")


def parse_function(text):
    """A Liberty function as a tree: a pin name, 0 or 1, or (operator, operands)."""
    tokens = [name or mark for name, mark in TOKEN.findall(text) if name or mark.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return ("not", atom())
        if token == "(":
            tree = either()
            if take() != ")":
                raise ValueError(text)
            return tree
        if token in ("0", "1"):
            return int(token)
        if token is None or not re.match(r"^[A-Za-z_]\w*$", token):
            raise ValueError(text)
        return token

    def both():
        tree = atom()
        while peek() in ("*", "&"):
            take()
            tree = ("and", tree, atom())
        return tree

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = either()
    if peek() is not None:
        raise ValueError(text)
    return tree


def liberty_functions(paths):
    """{cell: {output pin: function tree}} for the combinational outputs of the libraries."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.match(r"^\s*I?QN?N?\s*$", text) or "IQ" in text:
                        continue
                    functions[cell][pin] = parse_function(text)
    return functions


def evaluate(tree, values, ones):
    if isinstance(tree, int):
        return ones if tree else 0
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "not":
        return ~evaluate(tree[1], values, ones) & ones
    left, right = evaluate(tree[1], values, ones), evaluate(tree[2], values, ones)
    return left & right if tree[0] == "and" else left | right if tree[0] == "or" else left ^ right


def smt(tree, names):
    if isinstance(tree, int):
        return "true" if tree else "false"
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({tree[0]} {smt(tree[1], names)} {smt(tree[2], names)})"


class Logic:
    """Random simulation and SMT cones of one netlist, on leaves shared between netlists."""

    WIDTH = 256

    def __init__(self, netlist, functions, seed=1):
        self.netlist, self.functions = netlist, functions
        self.ones = (1 << self.WIDTH) - 1
        self.seed = seed
        self.values = {}

    def leaf(self, net):
        """The leaf key of a net that no gate drives, or None."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port " + net if net in self.netlist.inputs else "open " + net
        name, pin = driver
        cell = self.netlist.cells[name]
        if pin in self.functions.get(cell, {}) and not self.netlist.sequential(name):
            return None
        return f"pin {register_key(name)} {pin}"

    def leaf_value(self, key):
        return random.Random(f"{self.seed} {key}").getrandbits(self.WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf(top)
            if key is not None:
                self.values[top] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            inputs = self.netlist.inputs_of(name)
            pending = [other for other in inputs.values() if other not in self.values]
            if pending:
                stack.extend(pending)
                continue
            tree = self.functions[self.netlist.cells[name]][pin]
            self.values[top] = evaluate(tree, {p: self.values[n] for p, n in inputs.items()}, self.ones)
            stack.pop()
        return self.values[net]

    def cone(self, net, prefix, leaves, lines):
        """SMT definitions of net's cone; leaves collects the shared leaf constants."""
        done = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in done:
                continue
            done.add(top)
            key = self.leaf(top)
            if key is not None:
                leaves.setdefault(key, "l" + str(len(leaves)))
                continue
            stack.extend(self.netlist.inputs_of(self.netlist.driver[top][0]).values())
        symbol = {}
        for other in sorted(done):
            key = self.leaf(other)
            symbol[other] = leaves[key] if key is not None else f"{prefix}{len(symbol)}"
        defined = set()

        def define(top):
            stack = [top]
            while stack:
                current = stack[-1]
                if current in defined or self.leaf(current) is not None:
                    stack.pop()
                    continue
                name, pin = self.netlist.driver[current]
                inputs = self.netlist.inputs_of(name)
                pending = [n for n in inputs.values() if n not in defined and self.leaf(n) is None]
                if pending:
                    stack.extend(pending)
                    continue
                tree = self.functions[self.netlist.cells[name]][pin]
                lines.append(f"(define-fun {symbol[current]} () Bool {smt(tree, {p: symbol[n] for p, n in inputs.items()})})")
                defined.add(current)
                stack.pop()

        define(net)
        return symbol[net]


def proved_equal(new_logic, new_net, old_logic, old_net, folder, inverted=False):
    """True when an SMT solver shows that the two nets carry the same function of the leaves
    (or, inverted, complementary ones)."""
    leaves, lines = {}, []
    a = new_logic.cone(new_net, "n", leaves, lines)
    b = old_logic.cone(old_net, "o", leaves, lines)
    b = f"(not {b})" if inverted else b
    text = "\n".join([f"(declare-const {symbol} Bool)" for symbol in leaves.values()] + lines
                     + [f"(assert (not (= {a} {b})))", "(check-sat)"]) + "\n"
    path = os.path.join(folder, "match.smt2")
    with open(path, "w") as handle:
        handle.write(text)
    result = subprocess.run(["z3", "-T:60", path], capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        fail(f"the SMT solver gave no answer on {new_net} against {old_net}: {answer or result.stderr.strip()}")
    return answer == "unsat"


def register_key(name):
    """A register's name without the suffix that synthesis gives its cell kind."""
    return name.split("$")[0]


# layout

def def_places(path):
    """{instance: (x, y)} in microns, from the COMPONENTS of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \)",
                                 section, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, parity = line.split()
        chains[int(chain)].append(name)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--registers", required=True, help="registers changed, added and removed, from the RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True, help="scan chains of the routed layout")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_L", help="cell for nets taken over inverted")
    parser.add_argument("--tcl", required=True, help="patch to write, as calls of the apply script")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = lef_pins(args.lef)
    old, new, layout = (Netlist(path, directions) for path in (args.old, args.new, args.layout))
    places = def_places(args.layout_def)

    # changed registers, from the comparison of the two RTL versions
    rows = [line.split() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    listed = {kind: sorted(name for k, name in rows if k == kind) for kind in ("changed", "added", "removed")}
    if len(rows) != sum(len(names) for names in listed.values()):
        fail(f"{args.registers} has rows that are not changed, added or removed")
    old_keys = {register_key(name): name for name in old.registers()}
    new_keys = {register_key(name): name for name in new.registers()}
    changed, added, removed = listed["changed"], listed["added"], listed["removed"]
    for key in changed:
        if key not in old_keys or key not in new_keys:
            fail(f"changed register {key} is missing from a netlist")
        if old_keys[key] != new_keys[key]:
            fail(f"register {key} changed its cell kind ({old_keys[key]} to {new_keys[key]})")
    for key in added:
        if key not in new_keys or key in old_keys:
            fail(f"added register {key} is not new in the new netlist")
    for key in removed:
        if key not in old_keys or key in new_keys:
            fail(f"removed register {key} is still in the new netlist")
    if set(new_keys) - set(old_keys) != set(added) or set(old_keys) - set(new_keys) != set(removed):
        fail("the registers that the netlists add or drop are not the ones that the RTL comparison lists")
    for name in new.cells:
        if new.sequential(name) and not new.cells[name].startswith(("DFF", "SDF")) and name not in old.cells:
            fail(f"new sequential cell {name} ({new.cells[name]}) is no register")

    # nets that the layout already carries, by their values in random simulation
    functions = liberty_functions(args.lib)
    for netlist in (new, layout):
        for name, cell in netlist.cells.items():
            if not netlist.sequential(name) and any(d == "output" and p not in functions.get(cell, {})
                                                     for p, d in netlist.directions[cell].items()):
                fail(f"no Liberty function for an output of {cell} ({name})")
    os.makedirs(args.work, exist_ok=True)
    inverter_cell = args.inverter
    new_logic, layout_logic = Logic(new, functions), Logic(layout, functions)
    known = defaultdict(list)
    for net in sorted(set(layout.driver) | layout.inputs):
        value = layout_logic.value(net)
        if value not in (0, layout_logic.ones) and not net.startswith("clknet"):
            known[value].append(net)
    proofs = {"equal": 0, "inverted": 0, "different": 0}
    inverters = {}

    # leaves in the layout
    def layout_leaf(leaf_net):
        """The layout net that carries a leaf of the new netlist, or None for a new register's output."""
        driver = new.driver.get(leaf_net)
        if driver is None:
            if leaf_net not in new.inputs:
                fail(f"net {leaf_net} has no driver in the new netlist")
            return ("port", leaf_net)
        name, pin = driver
        if register_key(name) in added:
            return None
        if name not in layout.pins:
            fail(f"register or macro {name} is not in the layout")
        return ("net", layout.pins[name][pin])

    # Port buffers of the layout, so that new loads sit behind them. Hold buffers may stand in front of a port buffer, so the chain of single buffers is followed.
    port_buffered, buffer_cells = {}, []
    for port in layout.inputs:
        net, seen = port, False
        while len(layout.loads.get(net, [])) == 1 and layout.cells[layout.loads[net][0][0]].startswith("BUF"):
            name = layout.loads[net][0][0]
            if name.startswith("port_buffer"):
                seen = True
                buffer_cells.append(layout.cells[name])
            net = layout.pins[name]["Y"]
        if seen:
            port_buffered[port] = net
    buffer_cell = max(sorted(set(buffer_cells)), key=buffer_cells.count)

    # cones to copy
    new_cells, new_nets, port_buffers = {}, {}, {}
    connect = []  # (instance, pin, net)

    def map_net(net):
        """The layout net (existing or to be made) that carries net of the new netlist."""
        if net in new_nets:
            return new_nets[net]
        driver = new.driver.get(net)
        if driver is None or new.sequential(driver[0]):
            leaf = layout_leaf(net)
            if leaf is None:
                new_nets[net] = args.prefix + "net_" + re.sub(r"[^\w]", "_", net)
            elif leaf[0] == "port":
                port = leaf[1]
                if port in port_buffered:
                    new_nets[net] = port_buffered[port]
                else:
                    buffer = args.prefix + "port_buffer_" + re.sub(r"[^\w]", "_", port)
                    output = args.prefix + "port_" + re.sub(r"[^\w]", "_", port)
                    port_buffers[port] = (buffer, output)
                    new_nets[net] = output
            else:
                new_nets[net] = leaf[1]
            return new_nets[net]
        value = new_logic.value(net)
        for candidate in known.get(value, [])[:4]:
            if proved_equal(new_logic, net, layout_logic, candidate, args.work):
                proofs["equal"] += 1
                new_nets[net] = candidate
                return candidate
            proofs["different"] += 1
        # A net whose complement the layout carries is taken through a new inverter.
        for candidate in known.get(~value & new_logic.ones, [])[:4]:
            if proved_equal(new_logic, net, layout_logic, candidate, args.work, inverted=True):
                proofs["inverted"] += 1
                inverter = args.prefix + "inv_" + re.sub(r"[^\w]", "_", net).strip("_")
                new_nets[net] = args.prefix + "net_" + re.sub(r"[^\w]", "_", net)
                inverters[inverter] = (candidate, new_nets[net])
                connect.append((inverter, "A", candidate))
                connect.append((inverter, "Y", new_nets[net]))
                return new_nets[net]
            proofs["different"] += 1
        name, pin = driver
        new_nets[net] = args.prefix + "net_" + re.sub(r"[^\w]", "_", net)
        copy_cell(name)
        return new_nets[net]

    def copy_cell(name):
        if name in new_cells:
            return
        new_cells[name] = args.prefix + re.sub(r"[^\w]", "_", name).strip("_")
        for pin, net in new.pins[name].items():
            if directions[new.cells[name]].get(pin) == "output":
                new_nets.setdefault(net, args.prefix + "net_" + re.sub(r"[^\w]", "_", net))
        for pin, net in new.inputs_of(name).items():
            connect.append((new_cells[name], pin, map_net(net)))
        for pin, net in new.pins[name].items():
            if directions[new.cells[name]].get(pin) == "output":
                connect.append((new_cells[name], pin, new_nets[net]))

    # Iterative cone walk; the recursion depth of a deep cone stays bounded this way.
    sys.setrecursionlimit(100000)

    register_inputs = []  # (register in the layout, pin, layout net)
    for key in changed + added:
        name = new_keys[key]
        for pin, net in new.inputs_of(name).items():
            if pin in CLOCK_PINS:
                continue
            register_inputs.append((name, pin, map_net(net)))

    # registers added, as scan flops; removed ones go with their loads
    twins = {}
    for key in added:
        cell = new.cells[new_keys[key]]
        match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$", cell)
        if not match:
            fail(f"new register {key} is a {cell}, which has no SDFH twin")
        twins[key] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"

    # dead gates after the old cones lose their registers
    cut_pins = {(old_keys[key], pin) for key in changed for pin in layout.inputs_of(old_keys[key]) if pin == "D"}
    gone = {old_keys[key] for key in removed}
    chains = read_chains(args.chains)
    chain_of = {name: (index, position) for index, names in chains.items() for position, name in enumerate(names)}

    # scan links around removed flops: the flop after each run of removed ones takes what fed the run
    relinks = []
    for index, names in chains.items():
        position = 0
        while position < len(names):
            if names[position] not in gone:
                position += 1
                continue
            end = position
            while end < len(names) and names[end] in gone:
                end += 1
            if end == len(names):
                fail(f"removed flop {names[position]} ends chain {index}; the patch does not move a scan output")
            relinks.append((names[end], "SI", layout.pins[names[position]]["SI"]))
            position = end
        chains[index] = [name for name in names if name not in gone]

    loads = {net: [(n, p) for n, p in entries if n not in gone and (n, p) not in cut_pins]
             for net, entries in layout.loads.items()}
    for following, pin, feed in relinks:
        old_net = layout.pins[following][pin]
        loads[old_net] = [(n, p) for n, p in loads[old_net] if (n, p) != (following, pin)]
        loads.setdefault(feed, []).append((following, pin))
    for name, pin, net in register_inputs:
        loads.setdefault(net, []).append((name, pin))
    used_by_patch = {net for _, _, net in connect}
    swept = set()
    changing = True
    while changing:
        changing = False
        for name, cell in layout.cells.items():
            if name in swept or name in gone or layout.sequential(name) or name.startswith(("clkbuf", "clkload")):
                continue
            outputs = [net for pin, net in layout.pins[name].items() if directions[cell].get(pin) == "output"]
            if not outputs:
                continue
            if all(not loads.get(net) and net not in used_by_patch and net not in layout.outputs for net in outputs):
                swept.add(name)
                for pin, net in layout.inputs_of(name).items():
                    loads[net] = [(n, p) for n, p in loads.get(net, []) if n != name]
                changing = True

    # placement: each new cell and flop moves to the mean of the pins on its nets, placed cells fixed
    qn_nets = {key: map_net(new.pins[new_keys[key]]["QN"]) for key in added}
    variable_nets = defaultdict(set)
    for instance, pin, net in connect:
        variable_nets[instance].add(net)
    for key in added:
        variable_nets[new_keys[key]].add(qn_nets[key])
    for name, pin, net in register_inputs:
        if register_key(name) in added:
            variable_nets[name].add(net)
    for port, (buffer, output) in port_buffers.items():
        variable_nets[buffer].add(output)
    members = defaultdict(set)
    for instance, nets in variable_nets.items():
        for net in nets:
            members[net].add(instance)
    fixed = {}
    for net in members:
        points = [places[name] for name, _ in loads.get(net, []) + [layout.driver.get(net, ("", ""))]
                  if name in places and name not in gone and name not in swept]
        fixed[net] = points
    pins_at = {}
    for port in port_buffers:
        pins_at[port_buffers[port][0]] = None
    position = {}
    for instance, nets in variable_nets.items():
        points = [point for net in nets for point in fixed[net]]
        if not points:
            points = [point for net_points in fixed.values() for point in net_points]
        position[instance] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(200):
        for instance in sorted(variable_nets):
            if instance in pins_at:
                continue
            targets = []
            for net in variable_nets[instance]:
                others = fixed[net] + [position[other] for other in members[net] if other != instance]
                if others:
                    targets.append((sum(p[0] for p in others) / len(others), sum(p[1] for p in others) / len(others)))
            if targets:
                position[instance] = (sum(p[0] for p in targets) / len(targets), sum(p[1] for p in targets) / len(targets))

    # Clock regions: the first clock gate above a register's clock pin and the root that the
    # clock comes from. A new flop takes the clock and scan enable nets of the nearest register
    # of the region that the RTL puts it in, so no gate and no trunk changes.
    def region(name):
        net, gate = layout.pins[name]["CLK"], None
        for _ in range(100):
            driver = layout.driver.get(net)
            if driver is None:
                return (gate, net)
            cell = layout.cells[driver[0]]
            if cell.startswith("ICG"):
                gate = gate or driver[0]
                net = layout.pins[driver[0]]["CLK"]
            elif cell.startswith(("BUF", "INV", "CKINV", "HB")) and "A" in layout.pins[driver[0]]:
                net = layout.pins[driver[0]]["A"]
            else:
                return (gate, driver[0])
        fail(f"the clock of {name} does not end at a root")

    def sibling(key):
        module = key.rsplit(".", 1)[0] if "." in key else ""
        stem = re.sub(r"\[\d+\]$", "", key)
        candidates = [name for name in layout.registers() if name not in gone and register_key(name).startswith(module + ".")]
        same_stem = [name for name in candidates if re.sub(r"\[\d+\]$", "", register_key(name)) == stem]
        pool = same_stem or candidates
        if not pool:
            fail(f"no register of module {module} to take the clock region from for {key}")
        return sorted(pool, key=lambda name: (abs(len(register_key(name)) - len(key)), name))[0]

    registers_of = defaultdict(list)
    for name in layout.registers():
        if name not in gone and name in places:
            registers_of[region(name)].append(name)
    flop_plans = {}
    for key in added:
        name = new_keys[key]
        home = region(sibling(key))
        neighbour = min(registers_of[home], key=lambda other: (math.dist(places[other], position[name]), other))
        flop_plans[key] = {"name": name, "cell": twins[key], "neighbour": neighbour, "region": " ".join(map(str, home)),
                           "clock": layout.pins[neighbour]["CLK"], "scan_enable": layout.pins[neighbour]["SE"],
                           "place": position[name], "qn_net": qn_nets[key]}

    # Scan insertion: a new flop joins a chain of its own clock root, the shortest one, so that the
    # chains stay within one flop of each other, and among equal ones the chain that passes nearest.
    # The new flops of each chain then go in one run after the link nearest to them.
    roots_of_chain = defaultdict(set)
    for index, names in chains.items():
        for name in names:
            roots_of_chain[index].add(region(name)[1])
    lengths = {index: len(names) for index, names in chains.items()}
    additions = defaultdict(list)
    for key in sorted(flop_plans):
        plan = flop_plans[key]
        root = region(plan["neighbour"])[1]
        candidates = [index for index in sorted(chains) if roots_of_chain[index] == {root}]
        if not candidates:
            fail(f"no scan chain holds only flops of the clock root of {key}")
        shortest = min(lengths[index] for index in candidates)
        chain = min((index for index in candidates if lengths[index] == shortest),
                    key=lambda index: min(math.dist(places[name], plan["place"]) for name in chains[index]))
        lengths[chain] += 1
        additions[chain].append(key)
    scan_links = []
    for chain, keys in sorted(additions.items()):
        names = chains[chain]
        centre = (sum(flop_plans[k]["place"][0] for k in keys) / len(keys),
                  sum(flop_plans[k]["place"][1] for k in keys) / len(keys))
        after = min(range(len(names) - 1), key=lambda i: math.dist(places[names[i]], centre))
        successor = names[after + 1]
        order, here = [], places[names[after]]
        left = list(keys)
        while left:
            nearest = min(left, key=lambda k: (math.dist(flop_plans[k]["place"], here), k))
            order.append(nearest)
            here = flop_plans[nearest]["place"]
            left.remove(nearest)
        feed = layout.pins[successor]["SI"]
        for key in order:
            scan_links.append((flop_plans[key]["name"], "SI", feed))
            feed = flop_plans[key]["qn_net"]
        scan_links.append((successor, "SI", feed))
        chains[chain][after + 1:after + 1] = [flop_plans[key]["name"] for key in order]

    # the patch, as calls of the apply script
    lines = [f"# functional ECO: {len(changed)} registers changed, {len(added)} added, {len(removed)} removed"]
    created_nets = sorted({net for net in new_nets.values() if net.startswith(args.prefix)}
                          | {plan["qn_net"] for plan in flop_plans.values()}
                          | {output for _, output in port_buffers.values()})
    for net in created_nets:
        lines.append(f"eco_net {{{net}}}")
    for port, (buffer, output) in sorted(port_buffers.items()):
        lines.append(f"eco_port_buffer {{{port}}} {{{buffer}}} {buffer_cell} {{{output}}}")
    for name, instance in sorted(new_cells.items(), key=lambda item: item[1]):
        lines.append(f"eco_cell {{{instance}}} {new.cells[name]}")
    for instance in sorted(inverters):
        lines.append(f"eco_cell {{{instance}}} {inverter_cell}")
    for key in added:
        plan = flop_plans[key]
        x, y = plan["place"]
        lines.append(f"eco_flop {{{plan['name']}}} {plan['cell']} {{{plan['clock']}}} {{{plan['scan_enable']}}} "
                     f"{{{plan['qn_net']}}} {x:.3f} {y:.3f}")
    for name in sorted(gone):
        lines.append(f"eco_remove {{{name}}}")
    for name in sorted(swept):
        lines.append(f"eco_remove {{{name}}}")
    for instance, pin, net in connect:
        lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
    for name, pin, net in register_inputs:
        lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    for name, pin, net in relinks + scan_links:
        lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    for instance in sorted(list(new_cells.values()) + list(inverters)):
        lines.append(f"eco_place {{{instance}}} {position[instance][0]:.3f} {position[instance][1]:.3f}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # chains after the patch, with parity from scan_in to each QN
    with open(args.chains_out, "w") as out:
        out.write("# chain position instance parity\n")
        out.write("# Written by the functional ECO from the chains of the routed layout.\n")
        for index in sorted(chains):
            for position, name in enumerate(chains[index]):
                out.write(f"{index} {position} {name} {(position + 1) % 2}\n")

    # sizes of the patch as synthesized, for the ECO's targets: the whole input cones of the
    # changed and added registers in the new netlist, and the gates of the layout that feed
    # only the changed and removed registers
    synthesized = set()
    stack = [net for key in changed + added for pin, net in new.inputs_of(new_keys[key]).items() if pin not in CLOCK_PINS]
    while stack:
        net = stack.pop()
        driver = new.driver.get(net)
        if driver is None or new.sequential(driver[0]) or driver[0] in synthesized:
            continue
        synthesized.add(driver[0])
        stack.extend(new.inputs_of(driver[0]).values())
    exclusive, bare = set(), {net: list(entries) for net, entries in layout.loads.items()}
    for net in bare:
        bare[net] = [(n, p) for n, p in bare[net] if n not in gone and (n, p) not in cut_pins]
    changing = True
    while changing:
        changing = False
        for name, cell in layout.cells.items():
            if name in exclusive or name in gone or layout.sequential(name) or name.startswith(("clkbuf", "clkload")):
                continue
            outputs = [net for pin, net in layout.pins[name].items() if directions[cell].get(pin) == "output"]
            if outputs and all(not bare.get(net) and net not in layout.outputs for net in outputs):
                exclusive.add(name)
                for pin, net in layout.inputs_of(name).items():
                    bare[net] = [(n, p) for n, p in bare.get(net, []) if n != name]
                changing = True

    summary = {"synthesized_cone_cells": len(synthesized), "synthesized_flops": len(added),
               "release_exclusive_cone_cells": len(exclusive),
               "registers_changed": changed, "registers_added": added, "registers_removed": removed,
               "cells_copied": len(new_cells), "port_buffers": sorted(port_buffers),
               "cells_swept": sorted(swept), "nets_reused": len([n for n in new_nets.values() if not n.startswith(args.prefix)]),
               "matches_proved": proofs["equal"], "matches_inverted": proofs["inverted"],
               "matches_refuted": proofs["different"], "inverters": len(inverters),
               "scan_chains": {str(k): len(v) for k, v in sorted(chains.items())},
               "new_flops": {key: {k: (v if k != "place" else [round(v[0], 3), round(v[1], 3)]) for k, v in plan.items()}
                             for key, plan in flop_plans.items()}}
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco patch: {len(changed)} registers changed, {len(added)} added, {len(removed)} removed; "
          f"{len(new_cells)} cells copied, {len(inverters)} inverters, {len(port_buffers)} port buffers, "
          f"{len(swept)} cells swept")


if __name__ == "__main__":
    main()
