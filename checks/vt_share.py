#!/usr/bin/env python3
"""Counts the standard cells of a layout by threshold voltage and holds SLVT to its share."""

import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.25
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
# Taps, fill and decap are physical only and do not count as cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print("vt_share: FAIL %s" % message)
    sys.exit(1)


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        fail("%s has no COMPONENTS section" % path)
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail("cannot parse the component '%s'" % " ".join(words[:6]))
        masters.append(words[2])
    if len(masters) != int(match.group(1)):
        fail("%s declares %s components and lists %d" % (path, match.group(1), len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro, which has no flavour")
    args = parser.parse_args()

    counts = collections.Counter()
    unknown = collections.Counter()
    for master in read_components(args.def_file):
        if PHYSICAL.match(master) or master in args.macro:
            continue
        flavour = next((name for suffix, name in FLAVOURS.items() if master.endswith(suffix)), None)
        if flavour is None:
            unknown[master] += 1
        else:
            counts[flavour] += 1
    if unknown:
        fail("masters of no known flavour: %s" % ", ".join(sorted(unknown)))
    cells = sum(counts.values())
    if cells == 0:
        fail("no standard cells in %s" % args.def_file)

    print("%-6s %7s %7s" % ("Vt", "cells", "share"))
    for flavour in ["LVT", "SLVT", "RVT", "SRAM"]:
        print("%-6s %7d %6.1f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / cells))
    share = counts["SLVT"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print("vt_share: %s SLVT is %.1f%% of %d cells, limit %.0f%%" % (verdict, 100 * share, cells, 100 * SLVT_LIMIT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
