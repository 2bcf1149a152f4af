#!/usr/bin/env python3
"""Holds a placed Apolda-SIC layout and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys

# utilization over the L, halos counted as used area
UTILIZATION = 0.53
# Placement repair and the scan output gates add a little area after the floorplan,
# so three points either way are accepted.
UTILIZATION_TOLERANCE = 0.03

EDGE_TOLERANCE_UM = 1.0
INNER_CORNER_REACH_UM = 40.0
PORT_REGISTER_REACH_UM = 20.0
ENABLE_FLOP_REACH_UM = 20.0
MIN_HALO_UM = 2.0
MACRO_TOP_REACH_UM = 5.0

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
RAIL_LAYERS = {"M1", "M2"}
POWER_LAYERS = {"M8", "M9"}

CORE_CHAINS = 7
PCLK_CHAIN = 7
GATES = ["u_gate_lms", "u_gate_set_a", "u_gate_set_b", "u_gate_solver"]
SNAPSHOT_MACRO = "fakeram7_256x32"
MATRIX_MACRO = "fakeram_256x64"

GROUPS = ["utilization", "keepout", "pins", "macros", "halos", "gates", "ports", "chains", "layers"]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def path_parts(name):
    return [re.sub(r"\[[^\]]*\]$", "", part) for part in re.split(r"[./]", plain(name))]


def is_flop(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_repeater(master):
    """Buffers and the inverter pairs that repair puts on long nets."""
    return re.match(r"(BUF|HB|INV)", master) is not None


# LEF

def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error))
        macro = pin = None
        layer = None
        in_layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                in_layer = words[1]
            elif words[0] == "TYPE" and in_layer and len(words) > 1 and words[1] == "ROUTING":
                layers.append(in_layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == in_layer:
                in_layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "width": 0.0, "height": 0.0, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(w) for w in words[1:5]]
                pin["rects"].append((layer, *numbers))
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files given")
    return masters, layers


# DEF

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.net_wires = []
        self.special_wires = []
        self.placement_blockages = []
        self.layer_blockages = []


def statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1).replace("(", " ( ").replace(")", " ) ")
    return [s.split() for s in body.split(";") if s.strip()]


def points_after(words, start):
    """Reads consecutive '( x y [extension] )' groups from words[start:]; * repeats a value."""
    points = []
    index = start
    last = [0.0, 0.0]
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = [last[position] if word == "*" else float(word)
                  for position, word in enumerate(words[index + 1:index + 3])]
        last = values
        points.append(tuple(values))
        index = end + 1
    return points, index


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error))
    design = Design()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable("DEF %s has no UNITS" % path)
    design.units = float(units.group(1))
    scale = 1.0 / design.units
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise Unreadable("DEF %s has no DIEAREA" % path)
    numbers = [float(n) * scale for n in re.findall(r"-?\d+(?:\.\d+)?", die.group(1))]
    design.die = list(zip(numbers[0::2], numbers[1::2]))
    if len(design.die) == 2:
        (x1, y1), (x2, y2) = design.die
        design.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        width = int(count_x) * int(step_x)
        design.rows.append((site, int(x) * scale, int(y) * scale, (int(x) + width) * scale, int(count_x)))

    components = statements(text, "COMPONENTS")
    if components is None:
        raise Unreadable("DEF %s has no COMPONENTS section" % path)
    for words in components:
        if words[0] != "-":
            raise Unreadable("unparsed component statement: %s" % " ".join(words[:6]))
        component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None,
                     "orient": "N", "halo": None}
        index = 3
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                component["status"] = words[index + 1]
                component["x"] = float(words[index + 3]) * scale
                component["y"] = float(words[index + 4]) * scale
                component["orient"] = words[index + 6]
                index += 7
            elif words[index] == "+" and words[index + 1] == "HALO":
                values = [w for w in words[index + 2:index + 7] if w != "SOFT"][:4]
                component["halo"] = tuple(float(v) * scale for v in values)
                index += 2
            else:
                index += 1
        design.components[plain(words[1])] = component

    pins = statements(text, "PINS")
    if pins is None:
        raise Unreadable("DEF %s has no PINS section" % path)
    for words in pins:
        if words[0] != "-":
            raise Unreadable("unparsed pin statement: %s" % " ".join(words[:6]))
        pin = {"net": None, "direction": "", "layer": None, "rect": None, "x": None, "y": None,
               "orient": "N", "use": "SIGNAL"}
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "+" and following == "NET":
                pin["net"] = plain(words[index + 2])
            elif word == "+" and following == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif word == "+" and following == "USE":
                pin["use"] = words[index + 2]
            elif word == "+" and following == "LAYER":
                pin["layer"] = words[index + 2]
                points, _ = points_after(words, index + 3)
                if len(points) >= 2:
                    pin["rect"] = [v * scale for v in (*points[0], *points[1])]
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                pin["x"] = float(words[index + 3]) * scale
                pin["y"] = float(words[index + 4]) * scale
                pin["orient"] = words[index + 6]
            index += 1
        design.pins[plain(words[1])] = pin

    nets = statements(text, "NETS")
    if nets is None:
        raise Unreadable("DEF %s has no NETS section" % path)
    for words in nets:
        if words[0] != "-":
            raise Unreadable("unparsed net statement: %s" % " ".join(words[:6]))
        name = plain(words[1])
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        design.nets[name] = connections
        read_wires(words, index, scale, design.net_wires, name)

    special = statements(text, "SPECIALNETS")
    if special is not None:
        for words in special:
            read_wires(words, 2, scale, design.special_wires, plain(words[1]))

    blockages = statements(text, "BLOCKAGES")
    for words in blockages or []:
        if words[0] != "-":
            raise Unreadable("unparsed blockage statement: %s" % " ".join(words[:6]))
        rects = []
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                points, index = points_after(words, index + 1)
                rects.append([v * scale for v in (*points[0], *points[1])])
            else:
                index += 1
        if words[1] == "PLACEMENT":
            design.placement_blockages.extend(rects)
        elif words[1] == "LAYER":
            design.layer_blockages.extend((words[2], rect) for rect in rects)
    return design


def read_wires(words, index, scale, store, net):
    """Collects (net, layer, points, via) of routed wires. A single point is a via, and so is
    the DRCFILL patch that the grid generator puts on the layers of a via stack."""
    layer = None
    shape = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            shape = None
            index += 2
            if index < len(words) and re.match(r"^\d+$", words[index]):
                index += 1
            continue
        if word == "(" and layer is not None:
            points, index = points_after(words, index)
            scaled = [(x * scale, y * scale) for x, y in points]
            store.append((net, layer, scaled, len(scaled) < 2 or shape == "DRCFILL"))
            continue
        if word == "+" and index + 2 < len(words) and words[index + 1] == "SHAPE":
            shape = words[index + 2]
            index += 3
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("USE", "SOURCE", "WEIGHT"):
            index += 2
            continue
        index += 1


# geometry

def polygon_area(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2.0


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 \
        and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def transform(orient, x, y, width, height):
    """Maps a point of a master to its placed frame, origin at the placed lower left."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


class Outline:
    """The L: its bounding box and the notch at the top right."""

    def __init__(self, design):
        xs = [x for x, _ in design.die]
        ys = [y for _, y in design.die]
        self.left, self.right, self.bottom, self.top = min(xs), max(xs), min(ys), max(ys)
        self.polygon = len(design.die) > 4
        if self.polygon:
            inner = [(x, y) for x, y in design.die
                     if self.left < x < self.right and self.bottom < y < self.top]
            if len(design.die) != 6 or len(inner) != 1:
                raise Unreadable("the DIEAREA is neither a box nor an L of six corners")
            self.notch_x, self.notch_y = inner[0]
            self.area = polygon_area(design.die)
        else:
            corner = [rect for rect in design.placement_blockages
                      if abs(rect[2] - self.right) < EDGE_TOLERANCE_UM and abs(rect[3] - self.top) < EDGE_TOLERANCE_UM]
            if not corner:
                raise Unreadable("the die is a box and no placement blockage marks the notch at its top right")
            self.notch_x = min(rect[0] for rect in corner)
            self.notch_y = min(rect[1] for rect in corner)
            self.area = (self.right - self.left) * (self.top - self.bottom) \
                - (self.right - self.notch_x) * (self.top - self.notch_y)
        self.notch = (self.notch_x, self.notch_y, self.right, self.top)
        self.width = self.right - self.left
        self.height = self.top - self.bottom


# connectivity

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    port = design.pins.get(plain(pin))
                    if port and port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", plain(pin))
                    else:
                        self.loads.setdefault(net, []).append(("PIN", plain(pin)))
                    continue
                self.net_of[(component, pin)] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))
        self.sources = {}

    def master(self, component):
        return self.design.components[component]["master"]

    def direction(self, component, pin):
        master = self.masters.get(self.master(component)) if component in self.design.components else None
        if master is None:
            raise Unreadable("no LEF for the master of %s" % component)
        if pin not in master["pins"]:
            raise Unreadable("%s has no pin %s" % (master["name"], pin))
        return master["pins"][pin]["direction"]

    def outputs(self, component):
        master = self.masters[self.master(component)]
        return [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]

    def inputs(self, component):
        master = self.masters[self.master(component)]
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]

    def source_ports(self, net, seen=None):
        """Input ports that a clock net reaches backwards through clock gates and logic."""
        if net in self.sources:
            return self.sources[net]
        self.sources[net] = set()
        ports = set()
        driver = self.driver.get(net)
        if driver and driver[0] == "PIN":
            ports.add(driver[1])
        elif driver:
            component = driver[0]
            master = self.master(component)
            if master.startswith("ICG"):
                upstream = self.net_of.get((component, "CLK"))
                if upstream:
                    ports |= self.source_ports(upstream)
            elif not is_flop(master):
                for pin in self.inputs(component):
                    upstream = self.net_of.get((component, pin))
                    if upstream:
                        ports |= self.source_ports(upstream)
        self.sources[net] = ports
        return ports

    def domain(self, component):
        net = self.net_of.get((component, "CLK"))
        if net is None:
            return None
        ports = self.source_ports(net)
        if "core_clk" in ports and "pclk" not in ports:
            return "core_clk"
        if "pclk" in ports and "core_clk" not in ports:
            return "pclk"
        return None

    def back(self, net, limit=64):
        """The driver of a net seen through buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(limit):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not is_repeater(self.master(driver[0])):
                return driver, inversions
            inversions += self.master(driver[0]).startswith("INV")
            net = self.net_of.get((driver[0], "A"))
        return None, inversions

    def forward(self, net, limit=64):
        """Loads of a net seen through buffers and inverters, each with its inversions."""
        found = []
        frontier = [(net, 0)]
        for _ in range(limit):
            following = []
            for current, inversions in frontier:
                for component, pin in self.loads.get(current, []):
                    if component != "PIN" and is_repeater(self.master(component)):
                        output = self.net_of.get((component, "Y"))
                        if output:
                            following.append((output, inversions + self.master(component).startswith("INV")))
                    else:
                        found.append(((component, pin), inversions))
            frontier = following
            if not frontier:
                break
        return found


# settings

def read_settings(paths):
    values = {}
    stripes = []
    signal_range = None
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable("settings %s: %s" % (path, error))
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*)$", line) \
                or re.match(r"set\s+(?:::env\()?([A-Z_][A-Z0-9_]*)\)?\s+(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip().strip('"{}')
            match = re.search(r"set_routing_layers\b.*-signal\s+\{?(\w+)\s*-\s*(\w+)", line)
            if match:
                signal_range = (match.group(1), match.group(2))
            match = re.search(r"add_pdn_stripe\b.*-layer\s+(\w+)", line)
            if match:
                stripes.append((match.group(1), "-followpins" in line))
            match = re.search(r"add_pdn_ring\b.*-layers?\s+\{?([\w ]+)\}?", line)
            if match:
                stripes.extend((layer, False) for layer in match.group(1).split())
    if signal_range is None and "MAX_ROUTING_LAYER" in values:
        signal_range = (values.get("MIN_ROUTING_LAYER", "M1"), values["MAX_ROUTING_LAYER"])
    return values, signal_range, stripes


# checks

class Report:
    def __init__(self):
        self.misses = 0

    def result(self, group, passed, text):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", group, text))
        if not passed:
            self.misses += 1


def check_outline(report, outline, reference):
    ours = (outline.left, outline.bottom, outline.right, outline.top, outline.notch_x, outline.notch_y)
    theirs = (reference.left, reference.bottom, reference.right, reference.top, reference.notch_x, reference.notch_y)
    passed = all(abs(a - b) < 0.0005 for a, b in zip(ours, theirs))
    report.result("utilization", passed,
                  "outline %.3f %.3f %.3f %.3f, notch from %.3f %.3f, against the frozen %.3f %.3f %.3f %.3f, notch from %.3f %.3f"
                  % (ours + theirs))


def check_utilization(report, design, masters, outline, frozen=False):
    cells = 0.0
    macros = 0.0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable("no LEF for %s (%s)" % (component["master"], name))
        if master["class"].startswith("BLOCK"):
            left, bottom, right, top = component["halo"] or (0.0, 0.0, 0.0, 0.0)
            macros += (master["width"] + left + right) * (master["height"] + bottom + top)
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            cells += master["width"] * master["height"]
    utilization = (cells + macros) / outline.area
    if frozen:
        # The outline is frozen, so the utilization is whatever the netlist gives in it.
        print("INFO utilization: %.1f%% of the L (%.0f um2): cells %.0f um2, macros with halos %.0f um2, as measured"
              % (100 * utilization, outline.area, cells, macros))
        return
    passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9
    report.result("utilization", passed,
                  "%.1f%% of the L (%.0f um2): cells %.0f um2, macros with halos %.0f um2, target %.0f%% +- %.0f"
                  % (100 * utilization, outline.area, cells, macros, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))


def check_keepout(report, design, masters, outline, routing_layers):
    notch = outline.notch
    inside = []
    for name, component in design.components.items():
        if component["x"] is None:
            continue
        master = masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if overlaps(box, notch):
            inside.append(name)
    report.result("keepout", not inside, "%d cells placed in the notch%s"
                  % (len(inside), (": " + ", ".join(inside[:5])) if inside else ""))

    rows = [row for row in design.rows if overlaps((row[1], row[2], row[3], row[2] + 0.01), notch)]
    report.result("keepout", not rows, "%d rows reach into the notch" % len(rows))

    wires = [net for net, layer, points, via in design.net_wires + design.special_wires
             if any(notch[0] < x < notch[2] and notch[1] < y < notch[3] for x, y in points)]
    report.result("keepout", not wires, "%d wires in the notch%s"
                  % (len(wires), (": " + ", ".join(sorted(set(wires))[:5])) if wires else ""))

    if outline.polygon:
        report.result("keepout", True, "the notch lies outside the L-shaped die")
        return
    placement = any(covers(rect, notch) for rect in design.placement_blockages)
    report.result("keepout", placement, "placement blockage over the whole notch")
    missing = [layer for layer in routing_layers
               if not any(name == layer and covers(rect, notch) for name, rect in design.layer_blockages)]
    report.result("keepout", not missing, "routing blockage over the notch on every layer%s"
                  % ((", missing on " + " ".join(missing)) if missing else ""))


def port_rule(name, outline):
    """The side and span of a port, from the port table of the architecture."""
    o = outline
    left = ("left", o.left)
    bottom = ("bottom", o.bottom)
    if re.match(r"tx_", name):
        return [(left, (o.bottom + o.notch_y) / 2, o.notch_y)]
    if re.match(r"rx_", name):
        return [(("bottom", o.notch_y), o.notch_x, o.notch_x + INNER_CORNER_REACH_UM),
                (("left", o.notch_x), o.notch_y, o.notch_y + INNER_CORNER_REACH_UM)]
    if re.match(r"out_", name):
        return [(bottom, o.left + 2 * o.width / 3, o.right)]
    if re.match(r"(p[a-z]+|presetn)(\[\d+\])?$", name):
        return [(left, o.bottom, o.bottom + (o.notch_y - o.bottom) / 2)]
    if name in ("core_clk", "scan_clk", "core_rst_n"):
        middle = (o.left + o.right) / 2
        return [(bottom, middle - o.width / 10, middle + o.width / 10)]
    if re.match(r"scan_(mode|en|in|out)", name):
        return [(bottom, o.left, (o.left + o.right) / 2)]
    return None


def pin_centre(pin):
    x, y = pin["x"], pin["y"]
    if pin["rect"]:
        x1, y1, x2, y2 = pin["rect"]
        dx, dy = (x1 + x2) / 2, (y1 + y2) / 2
        dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
                  "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[pin["orient"]]
        x, y = x + dx, y + dy
    return x, y


def check_pins(report, design, outline):
    wrong = []
    unplaced = []
    unknown = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rules = port_rule(name, outline)
        if rules is None:
            unknown.append(name)
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x, y = pin_centre(pin)
        fits = False
        for (side, line), low, high in rules:
            if side == "left":
                fits |= abs(x - line) <= EDGE_TOLERANCE_UM and low - EDGE_TOLERANCE_UM <= y <= high + EDGE_TOLERANCE_UM
            else:
                fits |= abs(y - line) <= EDGE_TOLERANCE_UM and low - EDGE_TOLERANCE_UM <= x <= high + EDGE_TOLERANCE_UM
        if not fits:
            wrong.append("%s at (%.1f, %.1f)" % (name, x, y))
    report.result("pins", not unknown, "%d ports outside the port table%s"
                  % (len(unknown), (": " + ", ".join(unknown[:8])) if unknown else ""))
    report.result("pins", not unplaced, "%d ports without a placed pin%s"
                  % (len(unplaced), (": " + ", ".join(unplaced[:8])) if unplaced else ""))
    report.result("pins", not wrong, "%d pins off their side%s"
                  % (len(wrong), (": " + ", ".join(wrong[:8])) if wrong else ""))


def pin_side(master):
    """The edge of a master (in its own frame) that most signal pins touch."""
    counts = {"left": 0, "right": 0, "bottom": 0, "top": 0}
    for data in master["pins"].values():
        if data["use"] in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in data["rects"]:
            distances = {"left": x1, "right": master["width"] - x2,
                         "bottom": y1, "top": master["height"] - y2}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


def placed_side(side, orient):
    flip_x = orient in ("FN", "S")
    flip_y = orient in ("FS", "S")
    if side in ("left", "right") and flip_x:
        return "right" if side == "left" else "left"
    if side in ("bottom", "top") and flip_y:
        return "top" if side == "bottom" else "bottom"
    return side


def macro_region(netlist, name):
    """The clock gate that drives a macro's clock pin, seen through buffers."""
    master = netlist.masters[netlist.master(name)]
    clock_pins = [pin for pin in master["pins"] if pin.lower() in ("clk", "clock", "ck")]
    for pin in clock_pins:
        net = netlist.net_of.get((name, pin))
        driver = netlist.back(net)[0] if net else None
        if driver and driver[0] != "PIN":
            for gate in GATES:
                if gate in path_parts(driver[0]):
                    return gate
    return None


def check_macros(report, design, masters, outline, netlist):
    macros = []
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            macros.append((name, component, master))
    counts = {SNAPSHOT_MACRO: 0, MATRIX_MACRO: 0}
    for name, component, master in macros:
        counts[master["name"]] = counts.get(master["name"], 0) + 1
    report.result("macros", counts.get(SNAPSHOT_MACRO) == 8 and counts.get(MATRIX_MACRO) == 1 and len(macros) == 9,
                  "%d macros: %s" % (len(macros), ", ".join("%d %s" % (v, k) for k, v in sorted(counts.items()))))
    unplaced = [name for name, component, master in macros if component["status"] not in ("PLACED", "FIXED")]
    if unplaced:
        report.result("macros", False, "unplaced macros: " + ", ".join(unplaced))
        return
    if len(macros) != 9:
        return

    row = sorted(macros, key=lambda item: item[1]["x"])
    tops = [component["y"] + master["height"] for name, component, master in row]
    upper = all(component["y"] >= outline.notch_y and component["x"] + master["width"] <= outline.notch_x + 1e-6
                for name, component, master in row)
    report.result("macros", upper, "every macro in the upper leg")
    report.result("macros", max(tops) - min(tops) <= EDGE_TOLERANCE_UM and outline.top - max(tops) <= MACRO_TOP_REACH_UM,
                  "one row along the top edge, tops from %.2f to %.2f um, die top %.2f um"
                  % (min(tops), max(tops), outline.top))

    regions = [macro_region(netlist, name) for name, component, master in row]
    expected = ["u_gate_set_a"] * 4 + ["u_gate_set_b"] * 4 + ["u_gate_solver"]
    report.result("macros", regions == expected and row[-1][2]["name"] == MATRIX_MACRO,
                  "row order from the left: %s" % ", ".join(
                      "%s (%s)" % (name, (region or "no gate").replace("u_gate_", "")) for (name, _, _), region in zip(row, regions)))

    sides = [placed_side(pin_side(master), component["orient"]) for name, component, master in row]
    for index in range(0, 8, 2):
        (left_name, left, _), (right_name, right, _) = row[index], row[index + 1]
        facing = sides[index] == "right" and sides[index + 1] == "left"
        report.result("macros", facing, "%s (%s, pins %s) and %s (%s, pins %s) face each other"
                      % (left_name, left["orient"], sides[index], right_name, right["orient"], sides[index + 1]))
    report.result("macros", sides[8] != "right", "the matrix macro's pins (%s) do not face the notch" % sides[8])


def check_halos(report, design, masters):
    for name, component in sorted(design.components.items()):
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        halo = component["halo"]
        if halo is None:
            report.result("halos", False, "%s has no halo" % name)
            continue
        sides = dict(zip(("left", "bottom", "right", "top"), halo))
        pins = pin_side(master)
        others = [value for side, value in sides.items() if side != pins]
        passed = min(halo) >= MIN_HALO_UM - 1e-6 and sides[pins] > max(others)
        report.result("halos", passed, "%s halo %s um, widest on its pin side (%s)"
                      % (name, " ".join("%.1f" % value for value in halo), pins))


def enable_flop(netlist, gate):
    frontier = [netlist.net_of.get((gate, "ENA"))]
    seen = set()
    for _ in range(6):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net) if net else None
            if driver is None or driver[0] == "PIN" or driver[0] in seen:
                continue
            seen.add(driver[0])
            if is_flop(netlist.master(driver[0])):
                if "u_clock_sequencer" in path_parts(driver[0]):
                    return driver[0]
                continue
            following.extend(netlist.net_of.get((driver[0], pin)) for pin in netlist.inputs(driver[0]))
        frontier = following
    return None


def check_gates(report, design, netlist):
    for gate in GATES:
        cells = [name for name, component in design.components.items()
                 if component["master"].startswith("ICG") and gate in path_parts(name)]
        if len(cells) != 1:
            report.result("gates", False, "%d clock gate cells under %s" % (len(cells), gate))
            continue
        cell = cells[0]
        flop = enable_flop(netlist, cell)
        if flop is None:
            report.result("gates", False, "no u_clock_sequencer flop drives the enable of %s" % gate)
            continue
        a, b = design.components[cell], design.components[flop]
        if a["x"] is None or b["x"] is None:
            report.result("gates", False, "%s or its enable flop is not placed" % gate)
            continue
        distance = abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])
        report.result("gates", distance <= ENABLE_FLOP_REACH_UM and a["status"] == "FIXED" and b["status"] == "FIXED",
                      "%s %s, its enable flop %s %.1f um away" % (gate, a["status"].lower(), b["status"].lower(), distance))


def port_registers(netlist, port, design):
    """Flops that a port reaches through buffers and at most two other cells."""
    pin = design.pins[port]
    found = set()
    if pin["net"] is None:
        return found
    if pin["direction"] == "INPUT":
        frontier = [pin["net"]]
        for depth in range(3):
            following = []
            for net in frontier:
                for (component, pin_name), _ in netlist.forward(net):
                    if component == "PIN":
                        continue
                    if is_flop(netlist.master(component)):
                        if pin_name == "D":
                            found.add(component)
                    elif depth < 2:
                        following.extend(netlist.net_of.get((component, output))
                                         for output in netlist.outputs(component))
            frontier = [net for net in following if net]
            if found or not frontier:
                break
    else:
        frontier = [pin["net"]]
        for depth in range(3):
            following = []
            for net in frontier:
                driver = netlist.back(net)[0]
                if driver is None or driver[0] == "PIN":
                    continue
                if is_flop(netlist.master(driver[0])):
                    found.add(driver[0])
                elif depth < 2:
                    following.extend(netlist.net_of.get((driver[0], p)) for p in netlist.inputs(driver[0]))
            if found or not following:
                break
            frontier = [net for net in following if net]
    return found


def check_ports(report, design, netlist):
    far = []
    unregistered = []
    for port in sorted(design.pins):
        if not re.match(r"(rx_|tx_|out_)", port):
            continue
        pin = design.pins[port]
        if pin["x"] is None:
            continue
        px, py = pin_centre(pin)
        registers = port_registers(netlist, port, design)
        if not registers:
            unregistered.append(port)
        for register in registers:
            component = design.components[register]
            if component["x"] is None:
                far.append("%s (unplaced)" % register)
                continue
            distance = abs(component["x"] - px) + abs(component["y"] - py)
            if distance > PORT_REGISTER_REACH_UM:
                far.append("%s %.0f um from %s" % (register, distance, port))
    report.result("ports", not unregistered, "%d receive, transmit and output ports without a port register%s"
                  % (len(unregistered), (": " + ", ".join(unregistered[:8])) if unregistered else ""))
    report.result("ports", not far, "%d port registers farther than %.0f um from their pin%s"
                  % (len(far), PORT_REGISTER_REACH_UM, (": " + ", ".join(far[:8])) if far else ""))


def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split()
                if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("0", "1"):
                    raise Unreadable("%s line %d: %s" % (path, number, line.strip()))
                chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], int(words[3])))
    except OSError as error:
        raise Unreadable("chain file %s: %s" % (path, error))
    return chains


def is_first_stage(netlist, flop, domain):
    net = netlist.net_of.get((flop, "D"))
    driver = netlist.back(net)[0] if net else None
    if driver is None or driver[0] == "PIN":
        return False
    other = netlist.domain(driver[0]) if is_flop(netlist.master(driver[0])) else None
    return other is not None and other != domain


def check_chains(report, design, netlist, chains):
    expected = list(range(CORE_CHAINS)) + [PCLK_CHAIN]
    report.result("chains", sorted(chains) == expected, "chains %s" % " ".join(str(c) for c in sorted(chains)))
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    listed = {}
    for chain, entries in sorted(chains.items()):
        domain = "pclk" if chain == PCLK_CHAIN else "core_clk"
        entries.sort()
        names = [name for _, name, _ in entries]
        problems = []
        if [position for position, _, _ in entries] != list(range(len(entries))):
            problems.append("positions are not 0 to %d" % (len(entries) - 1))
        for position, name, parity in entries:
            listed[name] = listed.get(name, 0) + 1
            if name not in design.components:
                problems.append("%s is not in the layout" % name)
                continue
            if name not in scan_flops:
                problems.append("%s is not a scan flop" % name)
                continue
            if netlist.domain(name) != domain:
                problems.append("%s is clocked from %s" % (name, netlist.domain(name)))
            if parity != (position + 1) % 2:
                problems.append("%s has parity %d at position %d" % (name, parity, position))
            se = netlist.net_of.get((name, "SE"))
            driver, inversions = netlist.back(se) if se else (None, 0)
            if driver != ("PIN", "scan_en") or inversions % 2:
                problems.append("%s has SE off scan_en" % name)
        if problems:
            report.result("chains", False, "chain %d: %s" % (chain, "; ".join(problems[:6])))
            continue

        links = []
        source = design.pins.get("scan_in[%d]" % chain, {}).get("net")
        for position, name in enumerate(names):
            loads = netlist.forward(source) if source else []
            if ((name, "SI"), 0) not in [(load, inversions % 2) for load, inversions in loads]:
                links.append("SI of %s (position %d) is not on %s" % (name, position,
                             "scan_in[%d]" % chain if position == 0 else "the QN of " + names[position - 1]))
            source = netlist.net_of.get((name, "QN"))
        tail = [load for load, inversions in netlist.forward(source) if inversions % 2 == 0] if source else []
        out_net = design.pins.get("scan_out[%d]" % chain, {}).get("net")
        gate, inversions = netlist.back(out_net) if out_net else (None, 0)
        gated = False
        if gate and gate[0] != "PIN" and netlist.master(gate[0]).startswith("AND2") and inversions % 2 == 0:
            pins = {pin: netlist.net_of.get((gate[0], pin)) for pin in ("A", "B")}
            for mode_pin, tail_pin in (("A", "B"), ("B", "A")):
                mode = netlist.back(pins[mode_pin]) if pins[mode_pin] else (None, 0)
                if mode == (("PIN", "scan_mode"), 0) and (gate[0], tail_pin) in tail:
                    gated = True
        if not gated:
            links.append("the QN of %s does not reach scan_out[%d] through an AND with scan_mode" % (names[-1], chain))
        if is_first_stage(netlist, names[-1], domain):
            links.append("the chain ends on %s, a synchronizer's first stage" % names[-1])
        report.result("chains", not links, "chain %d (%s): %d flops%s"
                      % (chain, domain, len(names), (", " + "; ".join(links[:4])) if links else ", stitched in order"))

    core_lengths = [len(chains.get(chain, [])) for chain in range(CORE_CHAINS)]
    report.result("chains", max(core_lengths) - min(core_lengths) <= 1,
                  "core_clk chain lengths %s" % " ".join(str(n) for n in core_lengths))
    missing = sorted(scan_flops - set(listed))
    repeated = sorted(name for name, count in listed.items() if count > 1)
    report.result("chains", not missing and not repeated, "%d scan flops in no chain, %d in more than one%s"
                  % (len(missing), len(repeated), (": " + ", ".join((missing + repeated)[:5])) if missing or repeated else ""))


def check_layers(report, design, signal_range, stripes, routing_layers):
    if signal_range is None:
        raise Unreadable("the settings give no signal routing layers (MAX_ROUTING_LAYER or set_routing_layers -signal)")
    low, high = signal_range
    within = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.result("layers", within, "signals routed on %s to %s, allowed M1 to M7" % (low, high))
    wrong = sorted({layer for layer, followpins in stripes
                    if not (layer in POWER_LAYERS or (layer in RAIL_LAYERS and followpins))})
    report.result("layers", not wrong, "power stripes in the settings on %s%s"
                  % (" ".join(sorted({layer for layer, _ in stripes})) or "no layer",
                     (", not allowed: " + " ".join(wrong)) if wrong else ""))
    signal = sorted({layer for net, layer, points, via in design.net_wires
                     if not via and layer not in SIGNAL_LAYERS})
    report.result("layers", not signal, "signal wires in the layout above M7%s"
                  % ((": " + " ".join(signal)) if signal else ": none"))
    power = sorted({layer for net, layer, points, via in design.special_wires
                    if not via and layer in routing_layers and layer not in POWER_LAYERS | RAIL_LAYERS})
    used = sorted({layer for net, layer, points, via in design.special_wires if not via})
    report.result("layers", not power, "power wires in the layout on %s%s"
                  % (" ".join(used) or "no layer", (", not allowed: " + " ".join(power)) if power else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF after the scan stitch")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--settings", action="append", default=[], help="flow settings and stage scripts")
    parser.add_argument("--chains", help="chain description from the stitch")
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated groups: " + ", ".join(GROUPS))
    parser.add_argument("--outline-of", help="DEF whose outline is frozen: the utilization group then holds the layout "
                        "to that outline and reports its utilization as measured")
    args = parser.parse_args()
    groups = [group for group in args.only.split(",") if group]
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error("unknown group %s" % ", ".join(unknown))

    report = Report()
    try:
        masters, routing_layers = read_lef(args.lef)
        design = read_def(args.def_file)
        outline = Outline(design)
        netlist = Netlist(design, masters)
        print("floorplan check of %s: L of %.1f x %.1f um, notch from x %.1f and y %.1f"
              % (args.def_file, outline.width, outline.height, outline.notch_x, outline.notch_y))
        for group in GROUPS:
            if group not in groups:
                print("NOT RUN %s" % group)
                continue
            if group == "utilization":
                if args.outline_of:
                    check_outline(report, outline, Outline(read_def(args.outline_of)))
                check_utilization(report, design, masters, outline, frozen=bool(args.outline_of))
            elif group == "keepout":
                check_keepout(report, design, masters, outline, routing_layers)
            elif group == "pins":
                check_pins(report, design, outline)
            elif group == "macros":
                check_macros(report, design, masters, outline, netlist)
            elif group == "halos":
                check_halos(report, design, masters)
            elif group == "gates":
                check_gates(report, design, netlist)
            elif group == "ports":
                check_ports(report, design, netlist)
            elif group == "chains":
                if not args.chains:
                    raise Unreadable("no chain file given")
                check_chains(report, design, netlist, read_chains(args.chains))
            elif group == "layers":
                if not args.settings:
                    raise Unreadable("no settings file given")
                values, signal_range, stripes = read_settings(args.settings)
                check_layers(report, design, signal_range, stripes, routing_layers)
    except Unreadable as error:
        print("ERROR %s" % error)
        print("floorplan check: FAIL (input not readable)")
        return 2
    except (KeyError, ValueError, IndexError) as error:
        print("ERROR the input could not be parsed: %s: %s" % (type(error).__name__, error))
        print("floorplan check: FAIL (input not readable)")
        return 2

    if report.misses:
        print("floorplan check: FAIL (%d %s)" % (report.misses, "miss" if report.misses == 1 else "misses"))
        return 1
    skipped = [group for group in GROUPS if group not in groups]
    if skipped:
        print("floorplan check: PASS of %s alone, %s not run" % (", ".join(groups), ", ".join(skipped)))
    else:
        print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
