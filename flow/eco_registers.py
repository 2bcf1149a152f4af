#!/usr/bin/env python3
"""Registers whose next state differs between two versions of the RTL.

Both versions are read by Yosys the same way and mapped to single-bit gates, so logic that the
patch does not touch comes out with the same structure. Each register bit's inputs (data,
enable, reset) are hashed by structure down to register outputs, ports and macro pins. A bit
whose hash differs, or that only one version has, is listed.
"""

import argparse
import json
import os
import re
import subprocess
import sys

def fail(text):
    sys.exit(f"eco registers: {text}")


KNOWN = set()


def netlist_registers(path):
    """Register names of a synthesized netlist, without the suffix of their cell kind."""
    return {match.split("$")[0] for match in re.findall(r"^\s*(?:DFF|SDF)\w*\s+\\?(\S+)", open(path).read(), re.M)}


def elaborate(files, models, top, parameters, out, log):
    script = "; ".join([
        "read_slang -j 1 --ignore-assertions --top {} {} {} {}".format(top, " ".join(f"-G {p}" for p in parameters), " ".join(models), " ".join(files)),
        "hierarchy -top " + top,
        "proc", "flatten", "memory", "opt_clean", "techmap", "opt_clean",
        "write_json " + out,
    ])
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys failed on {files[0]} and the rest, see {log}")
    return json.load(open(out))


def register_bits(design, top):
    module = design["modules"][top]
    names = {}
    for name, wire in module["netnames"].items():
        if wire.get("hide_name"):
            continue
        bits = wire["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                label = name if len(bits) == 1 else f"{name}[{index + wire.get('offset', 0)}]"
                names.setdefault(bit, []).append(label)
    driver, registers = {}, {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or (not directions and port in ("Y", "Q")):
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = (name, kind, port, index)
        if re.match(r"^\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DFFSR)", kind):
            q = cell["connections"]["Q"][0]
            if q not in names:
                fail(f"register cell {name} drives no named net")
            # A register is known by its own name, which synthesis keeps; the others name the ports it drives.
            own = [label for label in names[q] if label in KNOWN] or sorted(names[q], key=lambda l: -l.count("."))
            registers[own[0]] = cell
    inputs = {bit: name for name, port in module["ports"].items() if port["direction"] == "input"
              for bit in port["bits"] if isinstance(bit, int)}
    return module, names, driver, registers, inputs


def hashes(design, top):
    module, names, driver, registers, inputs = register_bits(design, top)
    cells = module["cells"]
    register_name = {cell["connections"]["Q"][0]: label for label, cell in registers.items()}
    memo = {}

    def net(bit):
        if isinstance(bit, str):
            return ("const", bit)
        stack = [bit]
        while stack:
            top_bit = stack[-1]
            if top_bit in memo:
                stack.pop()
                continue
            if top_bit in inputs:
                memo[top_bit] = ("port", inputs[top_bit])
                stack.pop()
                continue
            if top_bit not in driver:
                memo[top_bit] = ("open",)
                stack.pop()
                continue
            name, kind, port, index = driver[top_bit]
            if not kind.startswith("$_") or kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF")):
                memo[top_bit] = ("leaf", register_name.get(top_bit, name) if kind.startswith("$_") else f"{kind}.{port}[{index}]")
                stack.pop()
                continue
            pins = {p: b[0] for p, b in cells[name]["connections"].items() if p not in ("Y",)}
            pending = [b for b in pins.values() if isinstance(b, int) and b not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top_bit] = (kind, hash(tuple(sorted((p, net(b)) for p, b in pins.items()))))
            stack.pop()
        return memo[bit]

    result = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                result[f"output {name}[{index}]" if len(port["bits"]) > 1 else f"output {name}"] = ("output", net(bit))
    for label, cell in registers.items():
        pins = {p: b[0] for p, b in cell["connections"].items() if p not in ("Q", "C")}
        result[label] = (cell["type"], hash(tuple(sorted((p, net(b)) for p, b in pins.items()))))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", nargs="+", required=True, help="RTL files of the routed design")
    parser.add_argument("--new", nargs="+", required=True, help="RTL files of the patched design")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros and cells, taken as black boxes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[], help="synthesized netlists whose register names to use")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for path in args.netlist:
        KNOWN.update(netlist_registers(path))

    # macros and cells as port-only stubs, so that their models add no registers
    stubs = []
    for path in args.models:
        text = open(path).read()
        header = re.search(r"^\s*module\s+\w+.*?\);", text, re.M | re.S)
        if not header:
            fail(f"no module header in {path}")
        stub = os.path.join(args.folder, "stub_" + os.path.basename(path))
        open(stub, "w").write("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
        stubs.append(stub)
    args.models = stubs
    sides = {}
    for side, files in (("old", args.old), ("new", args.new)):
        design = elaborate(files, args.models, args.top, args.parameter,
                           os.path.join(args.folder, f"{side}.json"), os.path.join(args.folder, f"{side}.log"))
        sides[side] = hashes(design, args.top)
    old, new = sides["old"], sides["new"]
    if len(old) < 100:
        fail(f"only {len(old)} register bits found in the routed design's RTL")
    outputs = [name for name in old if name.startswith("output ") and old[name] != new.get(name)]
    if outputs:
        fail(f"outputs that no register drives change: {', '.join(outputs[:5])}")
    old = {name: value for name, value in old.items() if not name.startswith("output ")}
    new = {name: value for name, value in new.items() if not name.startswith("output ")}
    rows = [("changed", name) for name in sorted(old.keys() & new.keys()) if old[name] != new[name]]
    rows += [("added", name) for name in sorted(new.keys() - old.keys())]
    rows += [("removed", name) for name in sorted(old.keys() - new.keys())]
    # Synthesis drops register bits that nothing reads; a listed bit must be one that it kept.
    if KNOWN:
        unknown = sorted(name for _, name in rows if name not in KNOWN)
        if unknown:
            fail(f"{len(unknown)} listed register bits have no register of that name in the netlists: {', '.join(unknown[:5])}")
    with open(args.out, "w") as out:
        out.write(f"# register bits: {len(old)} before, {len(new)} after\n")
        for kind, name in rows:
            out.write(f"{kind} {name}\n")
    counts = {kind: sum(1 for k, _ in rows if k == kind) for kind in ("changed", "added", "removed")}
    print(f"eco registers: {len(old)} register bits before, {len(new)} after; "
          f"{counts['changed']} changed, {counts['added']} added, {counts['removed']} removed")


if __name__ == "__main__":
    main()
