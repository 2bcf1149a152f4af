#!/usr/bin/env python3
"""Registers that a reset synchronizer reaches through logic alone and that its reset does not hold constant."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

SYNC_MODULE = "reset_sync"
SYNC_OUTPUT = "rst_n_sync"
SYNCHRONIZERS = 4
ASYNC_FLOPS = ("$adff", "$aldff", "$dffsr", "$adlatch", "$dlatchsr", "$sr")
YOSYS_TIMEOUT_S = 3600
SAT_TIMEOUT_S = 300

# cell types, by how an input bit reaches the output bits
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
CARRY = {"$add", "$sub", "$mul", "$neg"}
MUXES = {"$mux", "$pmux", "$bwmux"}
WHOLE = {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$bweqx",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$bmux", "$demux", "$lut", "$sop", "$concat", "$slice",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}
COMBINATIONAL = BITWISE | CARRY | MUXES | WHOLE
# Enables and synchronous resets are unmapped into logic ahead of D before the netlist is written,
# so every load condition is part of D, and a $dffe or $sdff left over is refused.
FLOPS = {"$dff", "$adff", "$aldff", "$dffsr", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
FINE_FLOP = re.compile(r"^\$_(DFF|DFFSR|ALDFF|DLATCH|DLATCHSR|SR)_[PN01]+_$")
MEMORIES = {"$mem_v2"}
IGNORED = {"$scopeinfo"}


class Unreadable(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise Unreadable(f"parameter value {value!r} is not a number")


def yosys(arguments, script, log, timeout):
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(arguments + ["-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except FileNotFoundError:
        raise Unreadable(f"{arguments[0]} not found")
    except subprocess.TimeoutExpired:
        raise Unreadable(f"Yosys ran past {timeout} s on {script}")
    if result.returncode != 0:
        errors = [line for line in open(log, errors="replace") if "ERROR" in line] if os.path.exists(log) else []
        raise Unreadable(f"Yosys exited with {result.returncode} on {script}"
                         + (f": {errors[-1].strip()}" if errors else "") + f", see {log}")


def clean(name):
    name = re.sub(r"^\$(flatten|memory)\\", "", name)
    name = name.replace("\\", "").replace("$driver$", "")
    return re.sub(r"\.?\$\d+$", "", name)


def ranges(indexes):
    indexes = sorted(set(indexes), reverse=True)
    parts, start = [], None
    for position, index in enumerate(indexes):
        if start is None:
            start = index
        last = position + 1 == len(indexes) or indexes[position + 1] != index - 1
        if last:
            parts.append(str(start) if start == index else f"{start}:{index}")
            start = None
    return ",".join(parts)


class Netlist:
    def __init__(self, design, top):
        if top not in design.get("modules", {}):
            raise Unreadable(f"the netlist has no module {top}")
        others = [name for name in design["modules"] if name != top]
        if others:
            raise Unreadable(f"modules left after flattening: {' '.join(sorted(others))}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.ports = module["ports"]
        self.driver = {}
        self.sinks = {}
        self.kinds = {}
        self.types = {}
        self.inputs = set()
        self.outputs = set()
        unknown = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    if port["direction"] == "input":
                        self.driver[bit] = (None, name, 0)
                        self.inputs.add(bit)
                    else:
                        self.outputs.add(bit)
        for name, cell in self.cells.items():
            kind = cell["type"]
            self.types[kind] = self.types.get(kind, 0) + 1
            if kind in IGNORED:
                continue
            if kind in COMBINATIONAL:
                self.kinds[name] = "logic"
            elif kind in FLOPS or FINE_FLOP.match(kind):
                self.kinds[name] = "flop"
            elif kind in MEMORIES:
                self.kinds[name] = "memory"
            else:
                unknown.setdefault(kind, []).append(name)
                continue
            directions = cell.get("port_directions")
            if not directions:
                raise Unreadable(f"cell {name} ({kind}) has no port directions")
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise Unreadable(f"cell {name} ({kind}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        if bit in self.driver:
                            raise Unreadable(f"net bit {self.label(bit)} has two drivers, {name} and "
                                             f"{self.driver[bit][0] or 'port ' + self.driver[bit][1]}")
                        self.driver[bit] = (name, port, index)
                    elif directions[port] == "input":
                        self.sinks.setdefault(bit, []).append((name, port, index))
                    else:
                        raise Unreadable(f"cell {name} ({kind}) has an inout port {port}")
        if unknown:
            raise Unreadable("cell types not understood: " + ", ".join(
                f"{kind} ({len(names)}, e.g. {names[0]})" for kind, names in sorted(unknown.items())))
        self.names = {}
        for name, wire in self.netnames.items():
            for bit in wire["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.top_bit = max([bit for bit in self.driver] + [bit for bit in self.sinks] + [0])

    def public(self, bit):
        return [name for name in self.names.get(bit, []) if not self.netnames[name].get("hide_name")]

    def label(self, bit):
        names = self.public(bit)
        return min(names, key=lambda name: (name.count("."), len(name), name)) if names else f"net {bit}"

    def bit_in(self, name, bit):
        """Index of a bit in the net of that name, as the RTL counts it."""
        wire = self.netnames.get(name)
        if wire is None or bit not in wire["bits"]:
            return None
        position = wire["bits"].index(bit)
        offset = wire.get("offset", 0)
        if wire.get("upto"):
            return offset + len(wire["bits"]) - 1 - position, len(wire["bits"])
        return offset + position, len(wire["bits"])

    def register(self, cell_name, bit):
        """(name, index or None) of a flop's output bit."""
        base = clean(cell_name)
        place = self.bit_in(base, bit)
        if place is None:
            scope = base.rsplit(".", 1)[0] + "." if "." in base else ""
            names = self.public(bit)
            if not names:
                return base, None
            inside = [name for name in names if scope and name.startswith(scope)] or names
            base = min(inside, key=lambda name: (-name.count("."), len(name), name))
            place = self.bit_in(base, bit)
        index, width = place
        return base, (index if width > 1 else None)

    def parameter(self, cell, name, default=None):
        value = self.cells[cell]["parameters"].get(name, default)
        if value is None:
            raise Unreadable(f"cell {cell} has no parameter {name}")
        return number(value)

    def logic_outputs(self, name, port, index):
        """Output bits of a logic cell that one input bit reaches."""
        cell = self.cells[name]
        kind = cell["type"]
        outputs = [(out, bits) for out, bits in cell["connections"].items()
                   if cell["port_directions"][out] == "output"]
        if kind in BITWISE or kind in CARRY or kind in MUXES:
            y = cell["connections"]["Y"]
            if kind in MUXES:
                width = len(y)
                if port == "S":
                    return y[index:index + 1] if kind == "$bwmux" else y
                return [y[index % width]]
            signed = any(number(cell["parameters"].get(key, 0)) for key in ("A_SIGNED", "B_SIGNED"))
            width = len(cell["connections"][port])
            if kind in CARRY:
                return y[index:]
            reached = y[index:index + 1]
            if signed and index == width - 1:
                reached = y[index:]
            return reached
        return [bit for _, bits in outputs for bit in bits]

    def memory_read_through(self, name, port, index):
        """RD_DATA bits that an address or enable bit of an asynchronous read port reaches."""
        cell = self.cells[name]
        if port not in ("RD_ADDR", "RD_EN"):
            return None
        ports = self.parameter(name, "RD_PORTS")
        clocked = str(cell["parameters"].get("RD_CLK_ENABLE", "")).rjust(ports, "0")
        width = len(cell["connections"][port]) // max(ports, 1)
        read_port = index // max(width, 1)
        if read_port >= ports or clocked[len(clocked) - 1 - read_port] == "1":
            return None
        data = cell["connections"]["RD_DATA"]
        size = len(data) // ports
        wide = str(cell["parameters"].get("RD_WIDE_CONTINUATION", "0"))
        if "1" in wide:
            return data
        return data[read_port * size:(read_port + 1) * size]


def elaborate(arguments, work):
    os.makedirs(work, exist_ok=True)
    netlist_path = os.path.join(work, "elaborated.json")
    script = os.path.join(work, "elaborate.ys")
    # Yosys writes the source paths relative to the folder that it runs in, so the models are
    # matched by file name.
    macros = [f"a:src=*{os.path.basename(model)}:*" for model in arguments.models]
    keep = " ".join(["t:$mem_v2"] + macros + ["%u"] * max(len(macros) - 1, 0) + (["%d"] if macros else []))
    parameters = " ".join(f"-G {parameter}" for parameter in arguments.parameter)
    with open(script, "w") as handle:
        handle.write("\n".join([
            f"read_slang -j 1 --ignore-assertions --best-effort-hierarchy --top {arguments.top} {parameters} "
            + " ".join(arguments.models + arguments.files),
            f"hierarchy -top {arguments.top}",
            "proc",
            f"setattr -set reset_reach_sync 1 {SYNC_MODULE}*/w:{SYNC_OUTPUT}",
            f"setattr -set reset_reach_input 1 {SYNC_MODULE}*/w:rst_n",
            f"setattr -set reset_reach_clock 1 {SYNC_MODULE}*/w:clk",
            "flatten",
            "memory -nomap",
            "",
            "# arrays of the RTL become flops, as in synthesis; the macro models stay memories",
            f"memory_map {keep}",
            "dffunmap",
            f"write_json {netlist_path}",
            "",
        ]))
    yosys([arguments.yosys], script, os.path.join(work, "elaborate.log"), YOSYS_TIMEOUT_S)
    with open(netlist_path) as handle:
        return Netlist(json.load(handle), arguments.top)


def synchronizers(netlist, expected):
    found = []
    for name, wire in netlist.netnames.items():
        attributes = wire.get("attributes", {})
        if "reset_reach_sync" not in attributes:
            continue
        path = attributes.get("hdlname", name.replace(".", " ")).split()
        instance = ".".join(path[:-1])
        if len(wire["bits"]) != 1 or not isinstance(wire["bits"][0], int):
            raise Unreadable(f"{instance}.{SYNC_OUTPUT} is not a single driven bit")
        bit = wire["bits"][0]
        driver = netlist.driver.get(bit, (None,))[0]
        if driver is None or not is_async(netlist, driver) or not clean(driver).startswith(instance + "."):
            raise Unreadable(f"{instance}.{SYNC_OUTPUT} is not driven by a flop of its own with an "
                             f"asynchronous clear")
        # Every stage falls with the reset input, not only the output, so each one is followed.
        own = sorted(name for name in netlist.cells if clean(name).startswith(instance + "."))
        stages = [name for name in own if is_async(netlist, name)]
        found.append({"instance": instance, "cells": set(own),
                      "bits": sorted({bit for name in stages for bit in netlist.cells[name]["connections"]["Q"]
                                      if isinstance(bit, int)}),
                      "stages": [clean(name)[len(instance) + 1:] for name in stages],
                      "input": pin_source(netlist, instance, "reset_reach_input"),
                      "clock": pin_source(netlist, instance, "reset_reach_clock")})
    found.sort(key=lambda sync: (sync["instance"].count("."), sync["instance"]))
    if len(found) != expected:
        raise Unreadable(f"{len(found)} {SYNC_MODULE} instances found, "
                         f"{expected} expected: {' '.join(sync['instance'] for sync in found) or 'none'}")
    return found


def is_async(netlist, name):
    kind = netlist.cells[name]["type"]
    return kind in ASYNC_FLOPS or bool(re.match(r"^\$_(DFFSR|ALDFF|DLATCHSR|SR)_|^\$_DFF_[PN][PN][01]_$", kind))


def pin_source(netlist, instance, attribute):
    for name, wire in netlist.netnames.items():
        path = wire.get("attributes", {}).get("hdlname", "").split()
        if attribute in wire.get("attributes", {}) and ".".join(path[:-1]) == instance:
            bit = wire["bits"][0]
            if not isinstance(bit, int):
                return f"constant {bit}"
            ports = [port for port in netlist.ports if bit in netlist.ports[port]["bits"]]
            return ports[0] if ports else netlist.label(bit)
    return "unknown"


def reach(netlist, sync):
    """Sequential pins outside the synchronizer that its stages reach through logic, as
    {(cell, port, index): bit}."""
    pins = {}
    seen = set(sync["bits"])
    queue = list(seen)
    while queue:
        bit = queue.pop()
        for name, port, index in netlist.sinks.get(bit, ()):
            if name in sync["cells"]:
                continue
            kind = netlist.kinds[name]
            if kind == "logic":
                after = netlist.logic_outputs(name, port, index)
            elif kind == "memory":
                after = netlist.memory_read_through(name, port, index)
                if after is None:
                    pins[(name, port, index)] = bit
                    continue
            else:
                pins[(name, port, index)] = bit
                continue
            for next_bit in after:
                if isinstance(next_bit, int) and next_bit not in seen:
                    seen.add(next_bit)
                    queue.append(next_bit)
    return pins, len(seen & netlist.outputs)


def cut_module(netlist, ties, targets, fresh):
    """Logic cone of the target bits, with the tied bits at their values and every flop output,
    memory output, input port and undefined constant as a free input."""
    cells, free = {}, set()
    seen = set()
    stack = list(targets)
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen or bit in ties:
            continue
        seen.add(bit)
        name = netlist.driver.get(bit, (None,))[0]
        if name is None or netlist.kinds[name] != "logic":
            free.add(bit)
            continue
        if name in cells:
            continue
        cell = netlist.cells[name]
        connections = {}
        for port, bits in cell["connections"].items():
            mapped = []
            for value in bits:
                if value in ties:
                    mapped.append(ties[value])
                elif isinstance(value, int) or value in ("0", "1"):
                    mapped.append(value)
                else:
                    fresh[0] += 1
                    free.add(fresh[0])
                    mapped.append(fresh[0])
            connections[port] = mapped
            if cell["port_directions"][port] == "input":
                stack.extend(bits)
        cells[name] = {"type": cell["type"], "parameters": cell["parameters"],
                       "port_directions": cell["port_directions"], "connections": connections}
    ports = {"free": {"direction": "input", "bits": sorted(free)}} if free else {}
    for which, bit in enumerate(targets):
        ports[f"pin_{which}"] = {"direction": "output", "bits": [bit]}
    return {"ports": ports, "cells": cells, "netnames": {}}


def latch_enable(netlist, name):
    """(bit, active value) of a latch's enable, or None for a flop."""
    kind = netlist.cells[name]["type"]
    if "latch" not in kind.lower():
        return None
    bit = netlist.cells[name]["connections"]["EN"][0]
    fine = re.match(r"^\$_DLATCH(SR)?_([PN])", kind)
    if fine:
        active = "1" if fine.group(2) == "P" else "0"
    else:
        active = "1" if netlist.parameter(name, "EN_POLARITY") else "0"
    return (bit, active) if isinstance(bit, int) else None


def decide(netlist, syncs, reached, work, arguments):
    """{pin: (value, how found)} per synchronizer, with its stages at 0. The value is '0', '1', 'x'
    or None for a pin that is not constant."""
    design, questions_of = {"modules": {}}, {}
    verdicts = [dict() for _ in syncs]
    fresh = [netlist.top_bit]
    for which, sync in enumerate(syncs):
        problems = {}
        for pin, bit in reached[which].items():
            # A latch's D is judged with the latch open. Proc puts a don't-care for the closed
            # phase in front of D, which would otherwise count as a free input.
            enable = latch_enable(netlist, pin[0]) if pin[1] == "D" else None
            ties = {bit: "0" for bit in sync["bits"]}
            if enable and enable[0] not in ties:
                ties[enable[0]] = enable[1]
            key = tuple(sorted(ties.items()))
            if bit in ties:
                verdicts[which][pin] = (ties[bit], "tied")
            else:
                problems.setdefault(key, {}).setdefault(bit, []).append(pin)
        for count, (key, pins_of) in enumerate(sorted(problems.items())):
            module = f"reach_{which}_{count}"
            bits = sorted(pins_of)
            design["modules"][module] = cut_module(netlist, dict(key), bits, fresh)
            questions_of[module] = (which, bits, pins_of)
    if not questions_of:
        return verdicts, 0
    cut = os.path.join(work, "reset_cones.json")
    optimized = os.path.join(work, "reset_cones_opt.json")
    with open(cut, "w") as handle:
        json.dump(design, handle)
    script = os.path.join(work, "constants.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {cut}\nopt -full\nopt_clean\nwrite_json {optimized}\n")
    yosys([arguments.yosys], script, os.path.join(work, "constants.log"), YOSYS_TIMEOUT_S)
    with open(optimized) as handle:
        result = json.load(handle)["modules"]
    questions = []
    for module, (which, bits, pins_of) in questions_of.items():
        ports = result[module]["ports"]
        free = set(ports.get("free", {}).get("bits", []))
        for position, bit in enumerate(bits):
            value = ports[f"pin_{position}"]["bits"][0]
            if value in ("0", "1"):
                verdict = (value, "folded")
            elif value in ("x", "z"):
                verdict = ("x", "folded")
            elif value in free:
                verdict = (None, "free input")
            else:
                questions.append((module, position, which, pins_of[bit]))
                continue
            for pin in pins_of[bit]:
                verdicts[which][pin] = verdict
    if questions:
        ask(questions, optimized, verdicts, work, arguments)
    return verdicts, len(questions)


def ask(questions, optimized, verdicts, work, arguments):
    """Settles the bits that folding left open, by two proofs each."""
    script = os.path.join(work, "proofs.ys")
    log = os.path.join(work, "proofs.log")
    with open(script, "w") as handle:
        handle.write(f"read_json {optimized}\n")
        for module, position, _, _ in questions:
            for value in (0, 1):
                handle.write(f"log reach-proof {module} pin_{position} {value}\n"
                             f"sat -prove pin_{position} {value} -timeout {SAT_TIMEOUT_S} "
                             f"{module}/w:pin_{position} %ci*\n")
    yosys([arguments.yosys], script, log, YOSYS_TIMEOUT_S)
    answers, current = {}, None
    with open(log, errors="replace") as handle:
        for line in handle:
            marker = re.match(r"^reach-proof (\S+) (\S+) ([01])$", line.strip())
            if marker:
                current = marker.groups()
                continue
            if current and "SAT proof finished" in line:
                if "no model found: SUCCESS" in line:
                    answers[current] = True
                elif "model found: FAIL" in line:
                    answers[current] = False
                else:
                    raise Unreadable(f"unparsed proof line in {log}: {line.strip()}")
                current = None
            elif current and ("timeout" in line.lower() or "interrupted" in line.lower()):
                raise Unreadable(f"proof {' '.join(current)} timed out, see {log}")
    for module, position, which, pins in questions:
        zero = answers.get((module, f"pin_{position}", "0"))
        one = answers.get((module, f"pin_{position}", "1"))
        if zero is None or one is None:
            raise Unreadable(f"no proof result for {module} pin_{position}, see {log}")
        for pin in pins:
            verdicts[which][pin] = ("0" if zero else "1" if one else None, "proof")


def describe(netlist, name, port, index):
    """((kind, name, pin), bit index) of a reached pin."""
    cell = netlist.cells[name]
    if netlist.kinds[name] == "memory":
        return ("memory", clean(name), port), index
    q = cell["connections"]["Q"]
    width = len(q)
    if len(cell["connections"][port]) == width and isinstance(q[index], int):
        register, bit = netlist.register(name, q[index])
    else:
        register, bit = clean(name), (index if len(cell["connections"][port]) > 1 else None)
    kind = "latch" if "LATCH" in cell["type"].upper() else "register"
    return (kind, register, port), bit


def check(arguments, out=sys.stdout):
    """Runs the check; returns the number of faults."""
    started = time.monotonic()
    work = arguments.dir
    netlist = elaborate(arguments, work)
    elaborated = time.monotonic() - started
    syncs = synchronizers(netlist, arguments.synchronizers)
    print(f"reset reach: {arguments.top}, {sum(netlist.types.values())} cells after elaboration in "
          f"{elaborated:.1f} s", file=out)
    print("cell types: " + ", ".join(f"{kind} {count}" for kind, count in sorted(netlist.types.items())), file=out)
    for sync in syncs:
        print(f"synchronizer {sync['instance']}: reset {sync['input']}, clock {sync['clock']}, "
              f"stages {', '.join(sync['stages'])}", file=out)

    # Outside the synchronizers every flop must be synchronous.
    faults = 0
    inside = set().union(*(sync["cells"] for sync in syncs))
    for name in sorted(netlist.cells):
        if name not in inside and netlist.kinds.get(name) == "flop" and is_async(netlist, name):
            print(f"FAIL async: {clean(name)} has an asynchronous clear or load outside the "
                  f"{SYNC_MODULE} instances", file=out)
            faults += 1

    reached, outputs = [], []
    for sync in syncs:
        pins, to_outputs = reach(netlist, sync)
        reached.append(pins)
        outputs.append(to_outputs)
    verdicts, proofs = decide(netlist, syncs, reached, work, arguments)

    detail = []
    summaries = []
    for which, sync in enumerate(syncs):
        groups = {}
        for name, port, index in reached[which]:
            value, how = verdicts[which][(name, port, index)]
            key, position = describe(netlist, name, port, index)
            groups.setdefault(key, []).append((position, value, how))
        passed = failed = 0
        for (kind, thing, port), bits in sorted(groups.items(), key=lambda item: item[0][1:]):
            bad = [position for position, value, _ in bits if value not in ("0", "1")]
            good = [position for position, value, _ in bits if value in ("0", "1")]
            failed += len(bad)
            passed += len(good)
            for verdict, positions in (("not constant", bad), ("constant", good)):
                if not positions:
                    continue
                values = sorted({value or "-" for position, value, _ in bits if position in positions})
                hows = sorted({how for position, value, how in bits if position in positions})
                detail.append(f"{sync['instance']}\t{kind}\t{thing}\t{port}\t{bit_text(positions)}\t"
                              f"{verdict}\t{'/'.join(values)}\t{'/'.join(hows)}")
            if bad:
                if kind == "memory":
                    print(f"FAIL reach: {sync['instance']} reaches memory {thing} pin {port}{bit_text(bad)} "
                          f"through logic, and the pin is not constant in reset", file=out)
                else:
                    print(f"FAIL reach: {sync['instance']} reaches {thing}{bit_text(bad)} through logic, "
                          f"and its {port} is not constant in reset", file=out)
            elif kind == "memory":
                print(f"memory: {sync['instance']} reaches {thing} pin {port}{bit_text(good)}, "
                      f"constant {'/'.join(sorted({value for _, value, _ in bits}))} in reset", file=out)
        faults += failed
        registers = len({thing for kind, thing, _ in groups if kind != "memory"})
        memories = len({thing for kind, thing, _ in groups if kind == "memory"})
        summaries.append(f"summary {sync['instance']}: {passed + failed} bits reached in {registers} registers "
                         f"and {memories} memories, {passed} pass, {failed} faults"
                         + (f", {outputs[which]} output port bits reached" if outputs[which] else ""))
    with open(os.path.join(work, "reached.txt"), "w") as handle:
        handle.write("synchronizer\tkind\tname\tpin\tbits\tverdict\tvalue\tfound by\n")
        handle.write("\n".join(detail) + "\n")
    for line in summaries:
        print(line, file=out)
    print(f"{proofs} bits settled by proof, every reached bit listed in {os.path.join(work, 'reached.txt')}, "
          f"{time.monotonic() - started:.1f} s in all", file=out)
    return faults


def bit_text(positions):
    if positions == [None] or not positions:
        return ""
    if None in positions:
        raise Unreadable("a register with and without bit indexes")
    return f"[{ranges(positions)}]"


def design_files(path):
    with open(path) as handle:
        design = json.load(handle)
    files = design.get("files")
    if not files:
        raise Unreadable(f"{path} lists no files")
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise Unreadable("missing source files: " + " ".join(missing))
    return files, design.get("top")


# small designs and the faults that each must give
SELF_TEST_SYNC = """
module reset_sync (input logic clk, input logic rst_n, output logic rst_n_sync, output logic rst_n_early);
    logic stage1;
    assign rst_n_early = stage1;
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            rst_n_sync <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            rst_n_sync <= stage1;
        end
    end
endmodule
"""
SELF_TEST_TOP = """
module top (input logic clk, input logic rst_n, input logic en, input logic [3:0] d, input logic [3:0] a,
            input logic [3:0] b, output logic [15:0] q, output logic held);
    logic r, e;
    reset_sync u_sync (.clk(clk), .rst_n(rst_n), .rst_n_sync(r), .rst_n_early(e));
    assign held = r;
{body}
endmodule
"""
SELF_TEST_MODELS = """
module ram (input logic clk, input logic ce, input logic we, input logic [1:0] addr, input logic [3:0] wd,
            output logic [3:0] rd);
    logic [3:0] memory [4];
    always_ff @(posedge clk) begin
        if (ce) begin
            rd <= memory[addr];
            if (we) memory[addr] <= wd;
        end
    end
endmodule

module icg (input logic CLK, input logic ENA, output logic GCLK);
    logic enable_latched;
    always_latch begin
        if (!CLK) enable_latched <= ENA;
    end
    assign GCLK = CLK & enable_latched;
endmodule
"""
SELF_TEST_CASES = [
    ("cleared register with a load enable",
     "logic [3:0] s; always_ff @(posedge clk) if (!r) s <= 4'd5; else if (en) s <= d; assign q = s;", []),
    ("registered copies",
     "logic c, n; always_ff @(posedge clk) begin c <= r; n <= !r; end assign q = {c, n};", []),
    ("load enable gated by the reset",
     "logic [3:0] s; always_ff @(posedge clk) if (r && en) s <= d; assign q = s;", [("u_sync", "s[3:0]")]),
    ("reset seen through a flop only",
     "logic f; logic [3:0] s, t; always_ff @(posedge clk) begin if (!r) f <= 1'b0; else f <= en;"
     " if (f) s <= d; t <= r ? d : {4{f}}; end assign q = {s, t};", [("u_sync", "t[3:0]")]),
    ("constant that folding misses",
     "logic [3:0] s; always_ff @(posedge clk) s <= r ? d : ((a + b) - b) ^ a; assign q = s;", []),
    ("arithmetic that is not constant",
     "logic [3:0] s; always_ff @(posedge clk) s <= r ? d : ((a + b) - a) ^ a; assign q = s;", [("u_sync", "s[3:0]")]),
    ("one bit of a word",
     "logic [3:0] s; always_ff @(posedge clk) s <= {d[3:1], r ? d[0] : a[0]}; assign q = s;", [("u_sync", "s[0]")]),
    ("register in a submodule",
     "sub u_sub (.clk(clk), .go(r && en), .d(d), .s(q[3:0]));", [("u_sync", "u_sub.s[3:0]")]),
    ("macro written only out of reset",
     "ram u_ram (.clk(clk), .ce(1'b1), .we(en && r), .addr(a[1:0]), .wd(r ? d : 4'd0), .rd(q[3:0]));", []),
    ("macro address from the reset",
     "ram u_ram (.clk(clk), .ce(b[3]), .we(en), .addr(r ? a[1:0] : b[1:0]), .wd(d), .rd(q[3:0]));",
     [("u_sync", "memory u_ram.memory pin WR_ADDR[1:0]"), ("u_sync", "u_ram.rd[3:0]")]),
    ("clock gate held on in reset",
     "icg u_icg (.CLK(clk), .ENA(!r || en), .GCLK(q[0]));", []),
    ("clock gate closed in reset only by its flop",
     "logic on; always_ff @(posedge clk) on <= r && en; icg u_icg (.CLK(clk), .ENA(on || (r && en)), .GCLK(q[0]));",
     [("u_sync", "u_icg.enable_latched")]),
    ("first stage loads a register",
     "logic [3:0] s; always_ff @(posedge clk) if (e && en) s <= d; assign q = s;", [("u_sync", "s[3:0]")]),
    ("registered copy of the first stage",
     "logic c; always_ff @(posedge clk) c <= !e; assign q = c;", []),
    ("asynchronous clear outside the synchronizer",
     "logic s; always_ff @(posedge clk or negedge rst_n) if (!rst_n) s <= 1'b0; else s <= d[0]; assign q = s;",
     [("async", "s")]),
]
SELF_TEST_SUB = """
module sub (input logic clk, input logic go, input logic [3:0] d, output logic [3:0] s);
    always_ff @(posedge clk) if (go) s <= d;
endmodule
"""


def self_test(arguments):
    base = arguments.dir
    os.makedirs(base, exist_ok=True)
    models = os.path.join(base, "models.sv")
    with open(models, "w") as handle:
        handle.write(SELF_TEST_MODELS)
    failures = 0
    cases = [(title, body, expected, 0 if not expected else 1) for title, body, expected in SELF_TEST_CASES]
    cases.append(("two synchronizers where one is expected",
                  "logic r2; reset_sync u_sync2 (.clk(clk), .rst_n(en), .rst_n_sync(r2), .rst_n_early());"
                  " assign q = {r, r2};",
                  [], 2))
    cases.append(("display task, a cell type not understood",
                  "always_ff @(posedge clk) if (r) $display(\"%d\", d);", [], 2))
    for which, (title, body, expected, status) in enumerate(cases):
        folder = os.path.join(base, f"case{which:02d}")
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "top.sv")
        with open(source, "w") as handle:
            handle.write(SELF_TEST_SYNC + SELF_TEST_SUB + SELF_TEST_TOP.format(body=body))
        case = argparse.Namespace(top="top", files=[source], models=[models], parameter=[], dir=folder,
                                  yosys=arguments.yosys, synchronizers=1)
        lines = []

        class Capture:
            def write(self, text):
                lines.append(text)

        try:
            got_status = 1 if check(case, Capture()) else 0
        except Unreadable as error:
            lines.append(f"error: {error}\n")
            got_status = 2
        text = "".join(lines)
        found = sorted(re.findall(r"^FAIL reach: (\S+) reaches (.+?) through logic", text, re.M)
                       + [("async", name) for name in re.findall(r"^FAIL async: (\S+) has", text, re.M)])
        ok = got_status == status and found == sorted(expected)
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'} self test {which:02d}: {title} (exit {got_status}, "
              f"{len(found)} fault lines)")
        if not ok:
            print("    expected exit %d and %s" % (status, expected))
            print("".join("    " + line + "\n" for line in text.splitlines()))
    print(f"reset reach self test: {len(cases) - failures} of {len(cases)} cases as expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design file whose files list is read")
    parser.add_argument("--top", help="top module, by default the design file's")
    parser.add_argument("--models", nargs="*", default=[],
                        help="simulation models; memories inside them are kept as macros")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--dir", required=True, help="work folder")
    parser.add_argument("--synchronizers", type=int, default=SYNCHRONIZERS,
                        help=f"number of {SYNC_MODULE} instances that the design must have")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--self-test", action="store_true", help="run the small cases instead of a design")
    parser.add_argument("--files", nargs="*", default=[], help="RTL sources, after those of --design")
    arguments = parser.parse_args()

    if arguments.self_test:
        try:
            return 1 if self_test(arguments) else 0
        except Unreadable as error:
            print(f"reset reach self test: error: {error}")
            return 2
    try:
        if arguments.design:
            files, top = design_files(arguments.design)
            arguments.files = files + arguments.files
            arguments.top = arguments.top or top
        if not arguments.files or not arguments.top:
            raise Unreadable("no sources or no top module given")
        missing = [name for name in arguments.models + arguments.files if not os.path.isfile(name)]
        if missing:
            raise Unreadable("missing files: " + " ".join(missing))
        faults = check(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"reset reach: error: {type(error).__name__ + ' ' if not isinstance(error, Unreadable) else ''}{error}")
        print("RESET REACH FAIL")
        return 2
    print("RESET REACH PASS" if not faults else "RESET REACH FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
