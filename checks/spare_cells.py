#!/usr/bin/env python3
"""Holds the spare cell clusters of a placed or routed layout to the spare cell plan."""

import argparse
import math
import re
import sys

import numpy

from floorplan_check import (CORE_CHAINS, PCLK_CHAIN, Netlist, Outline, Unreadable, is_flop, overlaps,
                             path_parts, plain, read_chains, read_def, read_lef)

COLUMNS = 14
GRID_ROWS = 7
SAMPLE_STEP_UM = 0.5

# kind: master, and the tie net of its inputs (of a tie cell, the net it drives)
PLAN = {
    "flop_core": ("SDFHx1_ASAP7_75t_L", "lo"),
    "flop_local": ("SDFHx1_ASAP7_75t_L", "lo"),
    "nand2_0": ("NAND2x1_ASAP7_75t_L", "hi"),
    "nand2_1": ("NAND2x1_ASAP7_75t_L", "hi"),
    "nor2_0": ("NOR2x1_ASAP7_75t_L", "lo"),
    "nor2_1": ("NOR2x1_ASAP7_75t_L", "lo"),
    "aoi22_0": ("AOI22x1_ASAP7_75t_L", "hi"),
    "aoi22_1": ("AOI22x1_ASAP7_75t_L", "hi"),
    "aoi22_2": ("AOI22x1_ASAP7_75t_L", "hi"),
    "oai22_0": ("OAI22x1_ASAP7_75t_L", "lo"),
    "xor2_0": ("XOR2x1_ASAP7_75t_L", "lo"),
    "inv_0": ("INVx1_ASAP7_75t_L", "hi"),
    "inv_1": ("INVx1_ASAP7_75t_L", "hi"),
    "buf_0": ("BUFx2_ASAP7_75t_L", "lo"),
    "tielo": ("TIELOx1_ASAP7_75t_L", "lo"),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", "hi"),
}
FLOPS = ("flop_core", "flop_local")
TIES = {"lo": "tielo", "hi": "tiehi"}
GATES = [kind for kind in PLAN if kind not in FLOPS and kind not in TIES.values()]

SPARE_NAME = re.compile(r"^(.*?spare_c(\d+)_r(\d+))_([a-z0-9_]+)$")
UNGATED = "core_clk"
# Timing repair also drives scan links through clock inverters (CKINVDC), which the floorplan
# check's netlist walk does not pass, so this check walks its own way.
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
USED_PIN = re.compile(r"^([A-Za-z0-9_]+)=(\S+)$")


class Report:
    def __init__(self):
        self.faults = 0
        self.group_faults = {}

    def fault(self, group, text):
        print("FAIL %s: %s" % (group, text))
        self.faults += 1
        self.group_faults[group] = self.group_faults.get(group, 0) + 1

    def close(self, group, text):
        """Prints a group's summary when the group found no fault."""
        if not self.group_faults.get(group):
            print("PASS %s: %s" % (group, text))


def read_sites(paths):
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error))
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_used(path):
    """The spares that a metal-only change took, each with its cell and its changed pins' nets."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("used list %s: %s" % (path, error))
    used = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = "used list %s line %d" % (path, number)
        if len(words) < 3:
            raise Unreadable("%s gives no PIN=NET after the cell: %s" % (where, line.strip()))
        name = plain(words[0])
        if name in used:
            raise Unreadable("%s names %s again, first on line %d" % (where, name, used[name]["line"]))
        pins = {}
        for word in words[2:]:
            match = USED_PIN.match(word)
            if match is None:
                raise Unreadable("%s: %s is not PIN=NET" % (where, word))
            if match.group(1) in pins:
                raise Unreadable("%s gives pin %s twice" % (where, match.group(1)))
            pins[match.group(1)] = plain(match.group(2))
        used[name] = {"cell": words[1], "pins": pins, "line": number}
    if not used:
        raise Unreadable("used list %s names no spare" % path)
    return used


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def is_repeater(netlist, component):
    return component != "PIN" and REPEATER.match(netlist.master(component)) is not None


def forward(netlist, net, limit=256):
    """Loads of a net seen through buffers and inverters."""
    found = []
    frontier = [net]
    for _ in range(limit):
        following = []
        for current in frontier:
            for component, pin in netlist.loads.get(current, []):
                if is_repeater(netlist, component):
                    following.extend(netlist.net_of.get((component, output)) for output in netlist.outputs(component))
                else:
                    found.append((component, pin))
        frontier = [current for current in following if current]
        if not frontier:
            break
    return found


def back(netlist, net, limit=256):
    """The driver of a net seen through buffers and inverters, and the inversions on the way."""
    inversions = 0
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None or not is_repeater(netlist, driver[0]):
            return driver, inversions
        inversions += "INV" in netlist.master(driver[0])
        net = netlist.net_of.get((driver[0], netlist.inputs(driver[0])[0]))
    return None, inversions


def find_spares(design):
    clusters = {}
    for name in design.components:
        match = SPARE_NAME.match(name)
        if match:
            cluster, column, row, kind = match.groups()
            entry = clusters.setdefault(cluster, {"column": column, "row": row, "cells": {}})
            entry["cells"][kind] = name
    return clusters


def gate_name(cell):
    for part in path_parts(cell):
        if part.startswith("u_gate"):
            return part
    return cell


def clock_of(netlist, flop):
    """The clock gate and the root port that a clock pin reaches back through the tree."""
    net = netlist.net_of.get((flop, "CLK"))
    gate = None
    for _ in range(128):
        driver = netlist.driver.get(net) if net else None
        if driver is None:
            return gate, None
        if driver[0] == "PIN":
            return gate, driver[1]
        cell = driver[0]
        if netlist.master(cell).startswith("ICG"):
            gate = gate or gate_name(cell)
            net = netlist.net_of.get((cell, "CLK"))
            continue
        inputs = netlist.inputs(cell)
        if len(inputs) == 1:
            net = netlist.net_of.get((cell, inputs[0]))
            continue
        # the root mux: the clock port among the ports behind it
        ports = netlist.source_ports(net) & {"core_clk", "pclk"}
        return gate, ports.pop() if len(ports) == 1 else None
    return gate, None


def domain_label(gate, root):
    if root is None:
        return None
    if gate:
        return gate if root == "core_clk" else "%s (%s)" % (gate, root)
    return root


def trace_chains(report, design, netlist, chains):
    """Follows every chain from scan_in[k] through SI, QN and buffers. Returns flop: (chain, position)."""
    traced = {}
    for chain in sorted(chains):
        port = design.pins.get("scan_in[%d]" % chain)
        net = port["net"] if port else None
        if net is None:
            report.fault("chains", "scan_in[%d] has no net" % chain)
            continue
        position = 0
        while True:
            loads = [component for component, pin in forward(netlist, net)
                     if component != "PIN" and pin == "SI" and is_flop(netlist.master(component))]
            if len(loads) != 1:
                if len(loads) > 1:
                    report.fault("chains", "chain %d forks after position %d into %s"
                                 % (chain, position - 1, ", ".join(sorted(loads)[:4])))
                break
            flop = loads[0]
            if flop in traced:
                report.fault("chains", "chain %d meets %s a second time" % (chain, flop))
                break
            traced[flop] = (chain, position)
            position += 1
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                break

        # the last QN reaches scan_out[k] through the scan_mode AND
        target = ("PIN", "scan_out[%d]" % chain)
        ends = []
        for component, pin in forward(netlist, net) if net else []:
            if component == "PIN":
                ends.append((component, pin))
                continue
            for output in netlist.outputs(component):
                following = netlist.net_of.get((component, output))
                if following:
                    ends.extend(forward(netlist, following))
        if target not in ends:
            report.fault("chains", "chain %d traced from scan_in[%d] ends after %d flops without reaching scan_out[%d]"
                         % (chain, chain, position, chain))
    return traced


def check_mix(report, clusters, design):
    for cluster, entry in sorted(clusters.items()):
        column, row = entry["column"], entry["row"]
        if len(column) != 2 or len(row) != 2 or int(column) >= COLUMNS or int(row) >= GRID_ROWS:
            report.fault("mix", "%s is outside the grid of %d columns (00 to %02d) and %d rows (00 to %02d)"
                         % (cluster, COLUMNS, COLUMNS - 1, GRID_ROWS, GRID_ROWS - 1))
        cells = entry["cells"]
        missing = [kind for kind in PLAN if kind not in cells]
        extra = sorted(kind for kind in cells if kind not in PLAN)
        if missing:
            report.fault("mix", "%s lacks %s" % (cluster, ", ".join(missing)))
        if extra:
            report.fault("mix", "%s has cells outside the plan: %s" % (cluster, ", ".join(cells[kind] for kind in extra)))
        for kind, name in sorted(cells.items()):
            if kind in PLAN and design.components[name]["master"] != PLAN[kind][0]:
                report.fault("mix", "%s is a %s, not a %s" % (name, design.components[name]["master"], PLAN[kind][0]))
    report.close("mix", "%d clusters of the planned 16 cells" % len(clusters))


def check_placement(report, spares, design, masters, outline):
    # macros with their halos
    halos = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["x"] is not None:
            left, bottom, right, top = component["halo"] or (0.0, 0.0, 0.0, 0.0)
            x1, y1, x2, y2 = footprint(component, master)
            halos.append((name, (x1 - left, y1 - bottom, x2 + right, y2 + top)))

    # row spans by height
    rows = {}
    for site, x, y, x_end, count in design.rows:
        rows.setdefault(round(y, 4), []).append((x, x_end))

    for name in sorted(spares):
        component = design.components[name]
        if component["status"] != "FIXED":
            report.fault("placement", "%s is %s, not FIXED" % (name, component["status"]))
        if component["x"] is None:
            continue
        box = footprint(component, masters[component["master"]])
        if overlaps(box, outline.notch):
            report.fault("placement", "%s at (%.3f, %.3f) lies in the notch" % (name, box[0], box[1]))
        for macro, halo in halos:
            if overlaps(box, halo):
                report.fault("placement", "%s at (%.3f, %.3f) lies in the halo of %s" % (name, box[0], box[1], macro))
        spans = rows.get(round(box[1], 4), [])
        if not any(x - 1e-6 <= box[0] and box[2] <= x_end + 1e-6 for x, x_end in spans):
            report.fault("placement", "%s at (%.3f, %.3f) is not on a row" % (name, box[0], box[1]))
    report.close("placement", "%d spares FIXED on rows, none in the notch or a macro halo" % len(spares))


def check_ties(report, clusters, design, netlist, exempt=frozenset()):
    for cluster, entry in sorted(clusters.items()):
        cells = entry["cells"]
        members = set(cells.values())
        for polarity, kind in sorted(TIES.items()):
            net = "%s_%s" % (cluster, polarity)
            tie = cells.get(kind)
            # A tie cell whose output a change took leaves its net undriven, which only
            # pins of the used list may then be on.
            tie_used = tie is not None and any((tie, pin) in exempt for pin in netlist.outputs(tie))
            if net not in design.nets:
                if not tie_used:
                    report.fault("ties", "%s has no net %s" % (cluster, net))
                continue
            if tie is None or netlist.driver.get(net, ("", ""))[0] != tie:
                if not (tie_used and all(connection in exempt for connection in design.nets[net])):
                    driver = netlist.driver.get(net)
                    report.fault("ties", "%s is driven by %s, not by %s_%s"
                                 % (net, "/".join(driver) if driver else "nothing", cluster, kind))
            for component, pin in design.nets[net]:
                if component not in members and (component, pin) not in exempt:
                    report.fault("ties", "%s carries %s/%s, which is not a spare of %s" % (net, component, pin, cluster))

        for kind in GATES + list(FLOPS):
            name = cells.get(kind)
            if name is None:
                continue
            pins = ["D"] if kind in FLOPS else netlist.inputs(name)
            wanted = "%s_%s" % (cluster, PLAN[kind][1])
            for pin in pins:
                net = netlist.net_of.get((name, pin))
                if net != wanted and (name, pin) not in exempt:
                    report.fault("ties", "%s/%s is %s, not %s" % (name, pin, "on net %s" % net if net else "unconnected", wanted))
    text = "every gate input and flop D on its own cluster's tie net, %d tie nets with their own spares alone" % (2 * len(clusters))
    if exempt:
        text += ", the %d pins of the used list aside" % len(exempt)
    report.close("ties", text)


def check_outputs(report, clusters, design, netlist, exempt=frozenset()):
    open_outputs = 0
    used_outputs = 0
    for cluster, entry in sorted(clusters.items()):
        for kind in GATES:
            name = entry["cells"].get(kind)
            if name is None:
                continue
            for pin in netlist.outputs(name):
                if (name, pin) in exempt:
                    used_outputs += 1
                    continue
                net = netlist.net_of.get((name, pin))
                others = [connection for connection in design.nets.get(net, []) if connection != (name, pin)]
                if others:
                    report.fault("outputs", "%s/%s reaches %s on net %s"
                                 % (name, pin, ", ".join("/".join(other) for other in others[:4]), net))
                else:
                    open_outputs += 1
    text = "%d gate outputs open" % open_outputs
    if exempt:
        text += ", %d on the used list" % used_outputs
    report.close("outputs", text)


def flop_domains(clusters, netlist):
    domains = {}
    for entry in clusters.values():
        for kind in FLOPS:
            name = entry["cells"].get(kind)
            if name:
                domains[name] = clock_of(netlist, name)
    return domains


def check_flops(report, clusters, design, netlist, chains, traced, domains, exempt=frozenset()):
    in_chain = {}
    for chain, entries in chains.items():
        for position, name, parity in entries:
            in_chain.setdefault(name, []).append((chain, position))
    for cluster, entry in sorted(clusters.items()):
        ungated = []
        for kind in FLOPS:
            name = entry["cells"].get(kind)
            if name is None:
                continue
            se = netlist.net_of.get((name, "SE"))
            driver, inversions = back(netlist, se) if se else (None, 0)
            if (driver != ("PIN", "scan_en") or inversions % 2) and (name, "SE") not in exempt:
                report.fault("flops", "%s/SE is on %s, not on scan_en" % (name, se or "no net"))

            gate, root = domains[name]
            label = domain_label(gate, root)
            if label is None and (name, "CLK") not in exempt:
                net = netlist.net_of.get((name, "CLK"))
                report.fault("clocks", "%s/CLK (%s) reaches neither core_clk nor pclk" % (name, net or "unconnected"))
            elif label == UNGATED:
                ungated.append(name)

            places = in_chain.get(name, [])
            if not places:
                report.fault("chains", "%s is in no chain of the chain file" % name)
            elif len(places) > 1:
                report.fault("chains", "%s is in the chain file %d times" % (name, len(places)))
            else:
                chain, position = places[0]
                wanted = "core" if root == "core_clk" else "pclk" if root == "pclk" else None
                if wanted == "core" and chain not in range(CORE_CHAINS):
                    report.fault("chains", "%s is clocked from %s and sits in chain %d, not a core chain" % (name, label, chain))
                elif wanted == "pclk" and chain != PCLK_CHAIN:
                    report.fault("chains", "%s is clocked from pclk and sits in core chain %d" % (name, chain))
                if name not in traced:
                    report.fault("chains", "%s is not in any chain traced from the scan inputs" % name)
                elif traced[name] != (chain, position):
                    report.fault("chains", "%s is at chain %d position %d in the chain file, traced at chain %d position %d"
                                 % ((name, chain, position) + traced[name]))
        if (entry["cells"].get("flop_core"), "CLK") in exempt:
            continue
        if not ungated:
            flops = ", ".join("%s on %s" % (kind, domain_label(*domains[entry["cells"][kind]]) or "no clock")
                              for kind in FLOPS if kind in entry["cells"])
            report.fault("clocks", "%s has no flop on the ungated core_clk tree (%s)" % (cluster, flops or "no flop"))
        elif entry["cells"].get("flop_core") not in ungated and "flop_core" in entry["cells"]:
            report.fault("clocks", "%s_flop_core is clocked from %s, not the ungated core_clk tree"
                         % (cluster, domain_label(*domains[entry["cells"]["flop_core"]])))
    report.close("flops", "every spare flop has SE on scan_en")
    report.close("clocks", "every cluster has flop_core on the ungated core_clk tree")


def check_chain_lengths(report, chains, spares=True):
    lengths = [len(chains.get(chain, [])) for chain in range(CORE_CHAINS)]
    spread = max(lengths) - min(lengths)
    text = "core chain lengths %s, pclk chain %d" % (" ".join(str(n) for n in lengths), len(chains.get(PCLK_CHAIN, [])))
    if spread > 1:
        report.fault("chains", "%s: the core chains differ by %d flops" % (text, spread))
    elif report.group_faults.get("chains"):
        print("INFO chains: %s" % text)
    if spares:
        text += ", every spare flop in the chain of its domain, at its listed place"
    report.close("chains", text)


def check_reference(report, spares, design, reference):
    for name in sorted(set(spares) | {n for n in reference.components if SPARE_NAME.match(n)}):
        ours = design.components.get(name)
        theirs = reference.components.get(name)
        if ours is None or theirs is None:
            report.fault("reference", "%s is only in the %s layout" % (name, "reference" if ours is None else "checked"))
            continue
        for key, text in (("master", "master"), ("orient", "orientation")):
            if ours[key] != theirs[key]:
                report.fault("reference", "%s %s %s, was %s" % (name, text, ours[key], theirs[key]))
        if ours["x"] is None or theirs["x"] is None or abs(ours["x"] - theirs["x"]) > 1e-6 or abs(ours["y"] - theirs["y"]) > 1e-6:
            report.fault("reference", "%s at %s, was at %s" % (name, place(ours), place(theirs)))
    report.close("reference", "%d spares with the master, location and orientation of the reference" % len(spares))


def place(component):
    return "(%.3f, %.3f)" % (component["x"], component["y"]) if component["x"] is not None else "no place"


def pin_nets(design, names):
    pins = {name: {} for name in names}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component in pins:
                pins[component][pin] = net
    return pins


def check_used(report, spares, design, masters, reference, used):
    """Listed pins on their listed nets, and every other pin of every spare as in the reference."""
    ours = pin_nets(design, spares)
    theirs = pin_nets(reference, {name for name in reference.components if SPARE_NAME.match(name)})
    for name, entry in sorted(used.items()):
        if not SPARE_NAME.match(name):
            report.fault("used", "%s (line %d of the used list) is not a spare cell" % (name, entry["line"]))
            continue
        if name not in ours:
            report.fault("used", "%s is on the used list but not in the layout" % name)
            continue
        if name not in theirs:
            report.fault("used", "%s is on the used list but not in the reference layout" % name)
            continue
        master = design.components[name]["master"]
        if master != entry["cell"]:
            report.fault("used", "%s is a %s, the used list gives %s" % (name, master, entry["cell"]))
        signals = {pin for pin, data in masters[master]["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        for pin, net in sorted(entry["pins"].items()):
            now, before = ours[name].get(pin), theirs[name].get(pin)
            if pin not in signals:
                report.fault("used", "%s has no signal pin %s, which the used list gives" % (name, pin))
            elif now != net:
                report.fault("used", "%s/%s is on %s, not on %s as the used list gives" % (name, pin, now or "no net", net))
            elif before == net:
                report.fault("used", "%s/%s is on the used list, but was on %s in the reference as well" % (name, pin, net))

    for name in sorted(spares):
        if name not in theirs:
            continue
        listed = used[name]["pins"] if name in used else {}
        for pin in sorted(set(ours[name]) | set(theirs[name])):
            now, before = ours[name].get(pin), theirs[name].get(pin)
            if pin in listed or now == before:
                continue
            if name in used:
                report.fault("used", "%s/%s moved from %s to %s, which the used list does not give"
                             % (name, pin, before or "no net", now or "no net"))
            else:
                report.fault("used", "%s is not on the used list but its %s moved from %s to %s"
                             % (name, pin, before or "no net", now or "no net"))
    report.close("used", "%d spares rewired as listed, %s; the other %d spares with every pin as in the reference"
                 % (len(used), ", ".join("%s (%s)" % (name, " ".join(sorted(entry["pins"])))
                                         for name, entry in sorted(used.items())), len(spares) - len(used)))


def check_reach(report, centres, design, sites, bound):
    points = []
    for site, x, y, x_end, count in design.rows:
        if site not in sites:
            raise Unreadable("no SITE %s in the LEF files, needed for row heights" % site)
        samples = int(math.ceil((x_end - x) / SAMPLE_STEP_UM)) + 1
        xs = numpy.linspace(x, x_end, samples)
        points.append(numpy.column_stack((xs, numpy.full(samples, y + sites[site][1] / 2))))
    points = numpy.concatenate(points)

    # nearest cluster of every point
    names = sorted(centres)
    cluster_xy = numpy.array([centres[name] for name in names])
    best = numpy.full(len(points), numpy.inf)
    nearest = numpy.zeros(len(points), dtype=int)
    for index, (cx, cy) in enumerate(cluster_xy):
        distance = numpy.hypot(points[:, 0] - cx, points[:, 1] - cy)
        closer = distance < best
        best[closer] = distance[closer]
        nearest[closer] = index
    worst = int(numpy.argmax(best))
    beyond = int((best > bound).sum())
    text = "largest distance from a site to a cluster centre %.2f um at (%.2f, %.2f), nearest %s; mean %.2f um; " \
           "%d of %d points (%.1f%%) beyond the bound of %.1f um; points every %.1f um or less on %d rows" \
           % (best[worst], points[worst][0], points[worst][1], names[nearest[worst]], float(best.mean()),
              beyond, len(points), 100.0 * beyond / len(points), bound, SAMPLE_STEP_UM, len(design.rows))
    if beyond:
        report.fault("reach", text)
    report.close("reach", text)


def print_counts(clusters, spares, domains, design, masters, outline, centres):
    rule = "standard cells are LEF class CORE, except CORE WELLTAP (taps) and CORE SPACER (fillers and decaps)"
    all_count = 0
    all_area = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and master["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            all_count += 1
            all_area += master["width"] * master["height"]
    spare_area = sum(masters[design.components[name]["master"]]["width"] * masters[design.components[name]["master"]]["height"]
                     for name in spares)
    print("%d clusters, %d spare cells of %.1f um2: %.2f%% of %d standard cells by count, %.2f%% of %.0f um2 by area"
          % (len(clusters), len(spares), spare_area, 100.0 * len(spares) / max(all_count, 1), all_count,
             100.0 * spare_area / max(all_area, 1e-9), all_area))
    print("(%s)" % rule)
    bottom_clusters = sum(1 for name in centres if centres[name][1] < outline.notch_y)
    print("clusters by centre: %d in the bottom leg (y < %.3f um), %d in the upper leg"
          % (bottom_clusters, outline.notch_y, len(centres) - bottom_clusters))

    table = {}
    for name in spares:
        component = design.components[name]
        box = footprint(component, masters[component["master"]]) if component["x"] is not None else None
        region = "unplaced" if box is None else "bottom" if centre(box)[1] < outline.notch_y else "upper"
        counts = table.setdefault(component["master"], {"bottom": 0, "upper": 0, "unplaced": 0})
        counts[region] += 1

    # masters by leg
    print()
    print("%-22s %8s %8s %8s" % ("master", "bottom", "upper", "all"))
    for master in sorted(table):
        counts = table[master]
        print("%-22s %8d %8d %8d" % (master, counts["bottom"], counts["upper"], sum(counts.values())))
    unplaced = sum(counts["unplaced"] for counts in table.values())
    print("%-22s %8d %8d %8d%s" % ("all", sum(c["bottom"] for c in table.values()), sum(c["upper"] for c in table.values()),
                                   len(spares), ", %d unplaced" % unplaced if unplaced else ""))


    # flops by clock
    print()
    print("%-22s %8s %8s %8s" % ("flop clock", "core", "local", "all"))
    labels = {}
    for cluster, entry in clusters.items():
        for kind in FLOPS:
            name = entry["cells"].get(kind)
            if name:
                counts = labels.setdefault(domain_label(*domains[name]) or "no clock", {"core": 0, "local": 0})
                counts[kind.split("_")[1]] += 1
    for label in sorted(labels, key=lambda item: (item != UNGATED, item != "pclk", item)):
        counts = labels[label]
        shown = "ungated core_clk" if label == UNGATED else label
        print("%-22s %8d %8d %8d" % (shown, counts["core"], counts["local"], counts["core"] + counts["local"]))
    print()


def note_local_clocks(clusters, domains, design, masters, netlist, centres):
    """Compares each flop_local's clock with the most common gated or pclk clock among the
    registers nearer to its cluster than to any other (the ungated tree where none has eight)."""
    names = sorted(centres)
    if not names:
        return
    xy = numpy.array([centres[name] for name in names])
    counts = {name: {} for name in names}
    for name, component in design.components.items():
        if not is_flop(component["master"]) or component["x"] is None or SPARE_NAME.match(name):
            continue
        x, y = centre(footprint(component, masters[component["master"]]))
        label = domain_label(*clock_of(netlist, name))
        if label == UNGATED:
            continue
        cluster = names[int(numpy.argmin(numpy.hypot(xy[:, 0] - x, xy[:, 1] - y)))]
        counts[cluster][label] = counts[cluster].get(label, 0) + 1
    agree = 0
    differ = []
    locals_seen = 0
    for cluster, entry in sorted(clusters.items()):
        name = entry["cells"].get("flop_local")
        if name is None or name not in domains or cluster not in counts:
            continue
        locals_seen += 1
        votes = counts[cluster]
        common = max(votes, key=votes.get) if votes and max(votes.values()) >= 8 else UNGATED
        own = domain_label(*domains[name])
        if common == own:
            agree += 1
        else:
            differ.append("%s on %s, its registers on %s" % (name, own, common))
    print("INFO flop_local: %d of %d on the most common gated or pclk clock of the registers nearest "
          "their cluster%s" % (agree, locals_seen, (": " + "; ".join(differ[:4])) if differ else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--reference", help="earlier DEF that this one must keep the spares of: the placed one, "
                                            "or with --used the routed one before the change")
    parser.add_argument("--used", help="spares that a metal-only change took, counted from the reference")
    parser.add_argument("--max-reach-um", type=float, default=20.0,
                        help="largest allowed distance from a row site to the nearest cluster centre")
    args = parser.parse_args()
    if args.used and not args.reference:
        parser.error("--used needs --reference, the layout before the change")

    report = Report()
    try:
        # inputs
        used = read_used(args.used) if args.used else None
        exempt = frozenset((name, pin) for name, entry in (used or {}).items() for pin in entry["pins"])
        masters, _ = read_lef(args.lef)
        sites = read_sites(args.lef)
        chains = read_chains(args.chains)
        if not chains:
            raise Unreadable("chain file %s lists no flop" % args.chains)
        design = read_def(args.def_file)
        if not design.rows:
            raise Unreadable("DEF %s has no ROW statement" % args.def_file)
        missing = sorted({c["master"] for c in design.components.values() if c["master"] not in masters})
        if missing:
            raise Unreadable("no LEF for %s" % ", ".join(missing[:5]))
        reference = read_def(args.reference) if args.reference else None
        outline = Outline(design)
        netlist = Netlist(design, masters)
        print("spare check of %s%s, chains %s%s" % (args.def_file, " against %s" % args.reference if reference else "",
                                                    args.chains, ", used list %s" % args.used if used else ""))

        # what the layout holds
        clusters = find_spares(design)
        spares = {name for entry in clusters.values() for name in entry["cells"].values()}
        if not spares:
            report.fault("spares", "no spare cells (no instance named spare_cCC_rRR_KIND) in %s" % args.def_file)
            check_chain_lengths(report, chains, spares=False)
        else:
            centres = {}
            for cluster, entry in clusters.items():
                points = [centre(footprint(design.components[name], masters[design.components[name]["master"]]))
                          for name in entry["cells"].values() if design.components[name]["x"] is not None]
                if points:
                    centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                else:
                    report.fault("placement", "%s has no placed cell" % cluster)
            domains = flop_domains(clusters, netlist)
            print_counts(clusters, spares, domains, design, masters, outline, centres)

            # the plan
            check_mix(report, clusters, design)
            check_placement(report, spares, design, masters, outline)
            check_ties(report, clusters, design, netlist, exempt)
            check_outputs(report, clusters, design, netlist, exempt)

            # flops and chains
            traced = trace_chains(report, design, netlist, chains)
            check_flops(report, clusters, design, netlist, chains, traced, domains, exempt)
            check_chain_lengths(report, chains)

            if reference is not None:
                check_reference(report, spares, design, reference)
            if used is not None:
                check_used(report, spares, design, masters, reference, used)
            if centres:
                check_reach(report, centres, design, sites, args.max_reach_um)
            note_local_clocks(clusters, domains, design, masters, netlist, centres)
    except Unreadable as error:
        report.fault("input", str(error))
    except (KeyError, ValueError, IndexError) as error:
        report.fault("input", "could not be parsed: %s: %s" % (type(error).__name__, error))

    if report.faults:
        print("spare check: FAIL (%d %s)" % (report.faults, "fault" if report.faults == 1 else "faults"))
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
