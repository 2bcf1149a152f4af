#!/usr/bin/env python3
"""Copies a spares layout with input A of one spare NAND2 or NOR2 moved onto a nearby logic net: the first
cluster's nand2_0, or with --used the first of those gates by name that the used list does not give."""

import argparse
import re
import sys

from floorplan_check import Netlist, Unreadable, plain, read_def, read_lef
from spare_cells import SPARE_NAME, centre, find_spares, footprint, read_used

PIN = "A"
TWO_INPUT = re.compile(r"^(nand2|nor2)_\d+$")


def name_pattern(name):
    """Matches a plain name as the DEF writes it, with or without escapes."""
    return "".join(re.escape(ch) if ch.isalnum() or ch == "_" else r"\\?" + re.escape(ch) for ch in name)


def pick_net(design, masters, netlist, spare):
    """The output net of the nearest logic cell that has other loads and carries no clock."""
    x, y = centre(footprint(design.components[spare], masters[design.components[spare]["master"]]))
    candidates = []
    for name, component in design.components.items():
        master = masters[component["master"]]
        if component["x"] is None or SPARE_NAME.match(name) or master["class"] != "CORE":
            continue
        if re.match(r"(DFF|SDF|ASYNC|ICG|TIE)", component["master"]):
            continue
        for pin in netlist.outputs(name):
            net = netlist.net_of.get((name, pin))
            loads = netlist.loads.get(net, [])
            if not loads or any(load_pin in ("CLK", "GCLK") for _, load_pin in loads):
                continue
            cx, cy = centre(footprint(component, master))
            candidates.append(((cx - x) ** 2 + (cy - y) ** 2, name, pin, net))
    if not candidates:
        raise Unreadable("no logic net near %s" % spare)
    distance, driver, pin, net = min(candidates)
    return net, "%s/%s" % (driver, pin), distance ** 0.5


def rewire(text, spare, old_net, new_net):
    header = re.search(r"^\s*NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+NETS\b", text, re.M)
    if not header or not end:
        raise Unreadable("no NETS section")
    body = text[header.end():end.start()].split(";")
    connection = re.compile(r"\(\s*%s\s+%s\s*\)" % (name_pattern(spare), PIN))
    found = {}
    for index, statement in enumerate(body):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] == "-" and plain(words[1]) in (old_net, new_net):
            found[plain(words[1])] = (index, words[1])
    match = connection.search(body[found[old_net][0]]) if old_net in found else None
    if match is None or new_net not in found:
        raise Unreadable("could not move %s %s from %s to %s" % (spare, PIN, old_net, new_net))

    # the pin keeps the spelling that the DEF gave it
    index = found[old_net][0]
    body[index] = body[index][:match.start()] + body[index][match.end():]
    index, written = found[new_net]
    at = body[index].index(written, body[index].index("-")) + len(written)
    body[index] = body[index][:at] + " " + match.group(0) + body[index][at:]
    return text[:header.end()] + ";".join(body) + text[end.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF with spare cells")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--used", help="used list of a metal-only change, whose spares are left alone")
    args = parser.parse_args()
    try:
        used = read_used(args.used) if args.used else None
        masters, _ = read_lef(args.lef)
        design = read_def(args.def_file)
        netlist = Netlist(design, masters)
        clusters = find_spares(design)
        if not clusters:
            raise Unreadable("no spare cells in %s" % args.def_file)
        if used is None:
            first = min(clusters)
            spare = clusters[first]["cells"].get("nand2_0")
            if spare is None:
                raise Unreadable("%s has no nand2_0" % first)
        else:
            gates = sorted(name for entry in clusters.values() for kind, name in entry["cells"].items()
                           if TWO_INPUT.match(kind) and name not in used)
            if not gates:
                raise Unreadable("every spare NAND2 and NOR2 is on the used list")
            spare = gates[0]
        old_net = netlist.net_of.get((spare, PIN))
        if old_net is None:
            raise Unreadable("%s/%s has no net" % (spare, PIN))
        new_net, driver, distance = pick_net(design, masters, netlist, spare)
        with open(args.def_file) as handle:
            text = handle.read()
        with open(args.out, "w") as handle:
            handle.write(rewire(text, spare, old_net, new_net))
    except (Unreadable, OSError) as error:
        print("break_spare: %s" % error)
        return 1
    print("break_spare: %s/%s moved from %s to %s, driven by %s %.2f um away"
          % (spare, PIN, old_net, new_net, driver, distance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
