#!/usr/bin/env python3
"""Writes the eqcheck job for the stitched netlist."""
import argparse
import os
import re
import sys


def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck prepare: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("eqcheck prepare: the netlist has no port %s" % ", ".join(missing))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda m: "wire%s %s;" % (m.group(1) or "", port), text, count=1)
        if count != 1:
            sys.exit("eqcheck prepare: no output declaration for %s" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--reset", action="append", default=[], help="PORT=LEVEL")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--hints", default="")
    parser.add_argument("--findings", default="")
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    inputs = os.path.join(args.folder, "in")
    os.makedirs(inputs, exist_ok=True)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(remove_ports(text, args.remove_port))

    def listed(items):
        return "[" + ", ".join("'%s'" % item for item in items) + "]"

    # An x or an undriven net in the RTL may take any value, so the golden's x is a
    # don't-care there.
    golden_x = "free"
    if args.findings:
        with open(args.findings) as handle:
            for line in handle:
                kind = line.split()[0] if line.split() else ""
                if kind == "stop":
                    sys.exit("eqcheck prepare: the reference was not written: %s" % line.strip())
                if kind in ("x", "undriven", "full_case", "parallel_case"):
                    print("eqcheck prepare: golden_x dont_care because of: %s" % line.strip())
                    golden_x = "dont_care"

    def mapped(items):
        return "{" + ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in items) + "}"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % listed(args.lib),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: %s" % listed(args.clock),
        "control_rule: off",
        "constants: %s" % mapped(args.hold),
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Both designs start from their resets, so the candidate is not judged from states
    # that the golden never reaches.
    if args.reset:
        lines.append("reset: %s" % mapped(args.reset))
        lines.append("reset_cycles: %d" % args.reset_cycles)
    if args.ignore_cell:
        lines.append("ignored_cells: %s" % listed(args.ignore_cell))
    if args.hints:
        lines.append("hints: ['%s']" % args.hints)
    with open(os.path.join(args.folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
