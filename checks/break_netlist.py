#!/usr/bin/env python3
"""Writes a copy of a netlist with one known fault, for the bad-input runs of the checks."""

import argparse
import sys

import netlist

CHAIN_FAULT_HELP = "reconnect the SI of flop POSITION in CHAIN to the flop two places up, so one flop drops out"
GATE_FAULT_HELP = "drive the gate's enable from its sequencer flop alone, without the core reset"


def replace_pin(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    old = ".%s(%s)" % (pin, instance.pins[pin])
    if statement.count(old) != 1:
        raise netlist.NetlistError("cannot find %s on %s" % (old, instance.name))
    return text[:instance.start] + statement.replace(old, ".%s(%s)" % (pin, net)) + text[instance.end:]


def skip_scan_flop(text, instances, chains_path, chain, position):
    names = {}
    with open(chains_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and int(words[0]) == chain:
                names[int(words[1])] = words[2]
    if position < 2 or position not in names:
        raise netlist.NetlistError("chain %d has no position %d to break" % (chain, position))
    cells = netlist.by_plain_name(instances)
    target = cells[names[position]]
    source = cells[names[position - 2]]
    print("break_netlist: SI of %s now from %s" % (target.plain_name, source.plain_name))
    return replace_pin(text, target, "SI", source.pins[netlist.flop_output(source)])


def drop_enable_reset(text, instances, gate):
    cells = netlist.by_plain_name(instances)
    gate_cell = next((instance for name, instance in cells.items() if name.startswith(gate + ".")
                      and instance.cell.startswith("ICG")), None)
    flop_prefix = "u_clock_sequencer.%s_clock_on" % gate.replace("u_gate_", "")
    flop = next((instance for name, instance in cells.items() if name.startswith(flop_prefix)
                 and netlist.is_flop(instance.cell)), None)
    if gate_cell is None or flop is None:
        raise netlist.NetlistError("no clock gate or enable flop for %s" % gate)
    output = netlist.flop_output(flop)
    print("break_netlist: enable of %s now from %s.%s alone" % (gate_cell.plain_name, flop.plain_name, output))
    text = replace_pin(text, gate_cell, "ENA", "fault_enable")
    cell = "INVx1_ASAP7_75t_L" if output == "QN" else "BUFx2_ASAP7_75t_L"
    extra = "  wire fault_enable;\n  %s fault_enable_driver (.A(%s), .Y(fault_enable));\n" % (cell, flop.pins[output])
    end = text.rindex("endmodule")
    return text[:end] + extra + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain file of the stitch")
    parser.add_argument("--skip-scan-flop", nargs=2, type=int, metavar=("CHAIN", "POSITION"), help=CHAIN_FAULT_HELP)
    parser.add_argument("--drop-enable-reset", metavar="GATE", help=GATE_FAULT_HELP)
    args = parser.parse_args()

    try:
        text, instances = netlist.read(args.netlist)
        if args.skip_scan_flop:
            if not args.chains:
                raise netlist.NetlistError("--skip-scan-flop needs --chains")
            text = skip_scan_flop(text, instances, args.chains, *args.skip_scan_flop)
        elif args.drop_enable_reset:
            text = drop_enable_reset(text, instances, args.drop_enable_reset)
        else:
            raise netlist.NetlistError("no fault asked for")
        with open(args.out, "w") as handle:
            handle.write(text)
    except (netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print("break_netlist: FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
