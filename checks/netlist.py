"""Flat gate-level netlist reader shared by the check scripts."""

import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end

    @property
    def plain_name(self):
        return plain(self.name)


def plain(name):
    """Instance or net name without Verilog escapes."""
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    instances = []
    for match in STATEMENT.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append(Instance(cell, name, pins, match.start(), match.end()))
    if not instances:
        raise NetlistError("no cell instances in %s" % path)
    if text.count("module ") < 1:
        raise NetlistError("no module in %s" % path)
    return text, instances


def by_plain_name(instances):
    return {instance.plain_name: instance for instance in instances}


def is_flop(cell):
    return re.match(r"(DFF|SDF)", cell) is not None


def flop_output(instance):
    for pin in ("QN", "Q"):
        if pin in instance.pins:
            return pin
    raise NetlistError("flop %s (%s) has no Q or QN pin" % (instance.name, instance.cell))
