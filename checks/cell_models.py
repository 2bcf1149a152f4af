#!/usr/bin/env python3
"""Writes gate-level simulation models of the ASAP7 cells for the LVT and SLVT flavours."""

import argparse
import pathlib
import re
import sys

# The kit ships RVT models only, and the function does not depend on the threshold.
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
FLOP_OUTPUT = re.compile(r"\bbuf \((QN?), ")

# Flop outputs get 20 ps. With zero delays a gated flop sees its clock edge a few steps
# after an ungated neighbour has already changed its output, and takes the new value.
CLOCK_TO_OUTPUT_NS = 0.02


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the kit's stdcell Verilog folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    primitives = {}
    modules = {}
    for source in sources:
        try:
            text = source.read_text()
        except OSError as error:
            sys.exit("cell_models: cannot read %s: %s" % (source, error))
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith(KIT_SUFFIX):
                body = match.group(0)
                if "altos_dff" in body:
                    body = FLOP_OUTPUT.sub(r"buf #(%g) (\1, " % CLOCK_TO_OUTPUT_NS, body)
                modules[name] = body

    # a sanity floor: the kit has a little over 200 cells
    if len(modules) < 200 or not primitives:
        sys.exit("cell_models: found %d cells and %d primitives under %s"
                 % (len(modules), len(primitives), folder))
    for cell in ["SDFHx1", "DFFHQNx1", "DFFASRHQNx1", "ICGx1", "INVx1", "TAPCELL"]:
        if cell + KIT_SUFFIX not in modules:
            sys.exit("cell_models: %s%s is missing from %s" % (cell, KIT_SUFFIX, folder))

    lines = ["`timescale 1ns/1ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    for flavour in FLAVOURS:
        for name in sorted(modules):
            lines.append(modules[name].replace(KIT_SUFFIX, flavour) + "\n")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print("cell_models: %d cells in %d flavours, %d primitives, written to %s"
          % (len(modules), len(FLAVOURS), len(primitives), out))


if __name__ == "__main__":
    main()
