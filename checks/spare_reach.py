#!/usr/bin/env python3
"""Delay that one spare gate adds to a path at SS, from the Liberty tables (a report, judges nothing).

A spare at distance d from the path is reached by a wire of d to its input and d back from its
output. The added delay is the spare's own arc driving the way back and one input, the extra
load of the way out and the spare's input on the driver, and the Elmore delay of both wires,
with the 5% late derate on top.
"""

import argparse
import gzip
import re
import sys

LIBRARIES = ["asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
             "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
             "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]
SPARES = ["INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "XOR2x1"]
TABLE = re.compile(r"(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                   r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", re.S)
PIN_CAP = re.compile(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?direction\s*:\s*input\s*;[^{}]*?capacitance\s*:\s*([0-9.]+)", re.S)


def read_libraries(folder):
    text = ""
    for name in LIBRARIES:
        path = "%s/%s" % (folder, name)
        try:
            with gzip.open(path, "rt") as handle:
                text += handle.read()
        except OSError as error:
            sys.exit("spare reach: cannot read %s: %s" % (path, error))
    return text


def cell_text(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        sys.exit("spare reach: no cell %s in the libraries" % name)
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def interpolate(axis, values, point):
    if point <= axis[0]:
        low = 0
    elif point >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= point)
    share = (point - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def worst_arc(cell, slew, load):
    delays = []
    for _, slews, loads, body in TABLE.findall(cell):
        slew_axis = [float(value) for value in slews.split(",")]
        load_axis = [float(value) for value in loads.split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", body)]
        by_slew = [interpolate(load_axis, row, load) for row in rows]
        delays.append(interpolate(slew_axis, by_slew, slew))
    if not delays:
        sys.exit("spare reach: no delay tables read")
    return max(delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libraries", required=True, help="folder of the ASAP7 NLDM views")
    parser.add_argument("--reach-um", type=float, action="append", required=True)
    parser.add_argument("--slew-ps", type=float, default=30.0)
    parser.add_argument("--load-ff", type=float, default=2.0, help="what the driver already drives")
    parser.add_argument("--sink-ff", type=float, default=0.6, help="the input that the spare drives")
    parser.add_argument("--wire-ff-um", type=float, default=0.17, help="M2 and M3, from the flow's layer table")
    parser.add_argument("--wire-kohm-um", type=float, default=0.041)
    parser.add_argument("--derate", type=float, default=1.05)
    arguments = parser.parse_args()

    text = read_libraries(arguments.libraries)
    driver = cell_text(text, "NAND2x1_ASAP7_75t_L")
    print("reach um  spare      own ps  driver ps  wire ps  added ps (x%.2f)" % arguments.derate)
    for reach in arguments.reach_um:
        wire = reach * arguments.wire_ff_um
        for name in SPARES:
            cell = cell_text(text, name + "_ASAP7_75t_L")
            caps = [float(value) for _, value in PIN_CAP.findall(cell)]
            if not caps:
                sys.exit("spare reach: no input capacitance read for %s" % name)
            own = worst_arc(cell, arguments.slew_ps, wire + arguments.sink_ff)
            extra = wire + max(caps)
            load = worst_arc(driver, arguments.slew_ps, arguments.load_ff + extra) - \
                worst_arc(driver, arguments.slew_ps, arguments.load_ff)
            elmore = 2 * 0.5 * reach * arguments.wire_kohm_um * wire
            total = (own + load + elmore) * arguments.derate
            print("%8.1f  %-9s  %6.1f  %9.1f  %7.1f  %8.1f" % (reach, name, own, load, elmore, total))


if __name__ == "__main__":
    main()
