#!/usr/bin/env python3
"""Lists every flop of a netlist with its clock region, for the four-state reset testbench."""

import argparse
import collections
import pathlib
import re
import sys

import netlist

GATES = ["u_gate_lms", "u_gate_set_a", "u_gate_set_b", "u_gate_solver"]
REGIONS = ["ungated"] + GATES
RESET_KIND = re.compile(r"\$_(SDFF|DFF_[PN][PN][01]_|DFFSR)")


def clock_region(clock_net, buffers, gate_outputs):
    """Follows buffers back from a clock pin to a gate output or to the ungated root."""
    seen = set()
    while clock_net not in gate_outputs and clock_net in buffers and clock_net not in seen:
        seen.add(clock_net)
        clock_net = buffers[clock_net]
    return gate_outputs.get(clock_net, "ungated")


def escaped(name):
    return "\\" + netlist.plain(name) + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        _, instances = netlist.read(args.netlist)
    except netlist.NetlistError as error:
        print("reset_flops: FAIL %s" % error)
        return 1

    buffers = {}
    gate_outputs = {}
    gate_cells = {}
    for instance in instances:
        if re.match(r"(BUF|HB)", instance.cell) and "Y" in instance.pins:
            buffers[instance.pins["Y"]] = instance.pins.get("A", "")
        elif instance.cell.startswith("ICG"):
            gate = netlist.plain(instance.name).split(".")[0]
            if gate not in GATES:
                print("reset_flops: FAIL clock gate %s is none of %s" % (instance.name, ", ".join(GATES)))
                return 1
            gate_outputs[instance.pins.get("GCLK", "")] = gate
            gate_cells[gate] = instance.name

    missing = sorted(set(GATES) - set(gate_outputs.values()))
    if missing:
        print("reset_flops: FAIL no clock gate cell for %s" % ", ".join(missing))
        return 1

    # Synthesis names a flop after its kind: $_SDFF for a synchronous reset, $_DFF_PN0 and the
    # like for an asynchronous one.
    lines = []
    counts = collections.Counter()
    for instance in instances:
        if not netlist.is_flop(instance.cell):
            continue
        try:
            output = netlist.flop_output(instance)
        except netlist.NetlistError as error:
            print("reset_flops: FAIL %s" % error)
            return 1
        region = clock_region(instance.pins.get("CLK", ""), buffers, gate_outputs)
        has_reset = int(RESET_KIND.search(instance.name) is not None)
        counts[region, has_reset] += 1
        lines.append('check_flop(%d, %d, dut.%s.%s, "%s");'
                     % (REGIONS.index(region), has_reset, escaped(instance.name), output,
                        netlist.plain(instance.name)))

    if not lines:
        print("reset_flops: FAIL no flops in %s" % args.netlist)
        return 1
    for region in REGIONS:
        if counts[region, 0] + counts[region, 1] == 0:
            print("reset_flops: FAIL no flop is clocked by %s" % region)
            return 1
        print("%-14s %5d flops, %5d with a reset" % (region, counts[region, 0] + counts[region, 1],
                                                     counts[region, 1]))

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("localparam string REGION_NAME [%d] = '{%s};\n"
                   "wire [%d:0] gate_clock;\n%s\n"
                   "task automatic check_all_flops;\n%s\nendtask\n"
                   % (len(REGIONS), ", ".join('"%s"' % region for region in REGIONS),
                      len(GATES) - 1,
                      "\n".join("assign gate_clock[%d] = dut.%s.GCLK;" % (index, escaped(gate_cells[gate]))
                                for index, gate in enumerate(GATES)),
                      "\n".join("    " + line for line in lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
