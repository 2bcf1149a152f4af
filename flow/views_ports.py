"""Wrapper netlist around the timing model, and the table of port slacks flat against model."""

import argparse
import csv
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def top_ports(netlist, module):
    """The port declarations of a module of a flat netlist, in their order."""
    ports = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = PORT_DECLARATION.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
                break
    return ports


def write_wrapper(args):
    ports = top_ports(args.netlist, args.module)
    if not ports:
        print(f"views_ports: no ports of {args.module} in {args.netlist}", file=sys.stderr)
        return 1
    names = [name for _, _, name in ports]
    lines = [f"module {args.module}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.module} u_block (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    print(f"views_ports: wrapper with {len(ports)} ports in {args.out}")
    return 0


def read_slacks(path):
    with open(path) as source:
        return {(row["port"], row["check"]): float(row["slack_ps"]) for row in csv.DictReader(source)}


def write_table(args):
    rows = []
    for corner, flat_path, model_path in args.corner:
        flat = read_slacks(flat_path)
        model = read_slacks(model_path)
        for port, check in set(flat) | set(model):
            flat_ps = flat.get((port, check))
            model_ps = model.get((port, check))
            difference = None if flat_ps is None or model_ps is None else model_ps - flat_ps
            rows.append((port, corner, check, flat_ps, model_ps, difference))
    corners = [corner for corner, _, _ in args.corner]
    rows.sort(key=lambda row: (natural_key(row[0]), corners.index(row[1]), ["setup", "hold"].index(row[2])))

    def cell(value):
        return "" if value is None else f"{value:.2f}"

    with open(args.out, "w", newline="") as target:
        table = csv.writer(target, lineterminator="\n")
        table.writerow(["port", "corner", "check", "flat_ps", "model_ps", "difference_ps"])
        for port, corner, check, flat_ps, model_ps, difference in rows:
            table.writerow([port, corner, check, cell(flat_ps), cell(model_ps), cell(difference)])

    # summary by bus, corner and check
    groups = {}
    for port, corner, check, flat_ps, model_ps, difference in rows:
        key = (re.sub(r"\[\d+\]$", "", port), corner, check)
        groups.setdefault(key, []).append(difference)
    lines = [f"ports whose model slack differs from the flat slack by more than {args.threshold} ps"]
    lines.append(f"{'port':<14} {'corner':<6} {'check':<6} {'bits':>4} {'over':>4} {'difference, ps':>20}")
    for (name, corner, check), differences in sorted(groups.items(), key=lambda item: (natural_key(item[0][0]), corners.index(item[0][1]), item[0][2] != "setup")):
        known = [value for value in differences if value is not None]
        over = sum(1 for value in differences if value is None or abs(value) > args.threshold)
        span = f"{min(known):+.1f} to {max(known):+.1f}" if known else "one side only"
        if len(known) < len(differences):
            span += f", {len(differences) - len(known)} one side only"
        lines.append(f"{name:<14} {corner:<6} {check:<6} {len(differences):>4} {over:>4} {span:>20}")
    with open(args.summary, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a top with one instance of the block")
    wrapper.add_argument("netlist")
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("table", help="flat and model slacks side by side")
    table.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    table.add_argument("--threshold", type=float, default=5.0)
    table.add_argument("--out", required=True)
    table.add_argument("--summary", required=True)
    args = parser.parse_args()
    return write_wrapper(args) if args.command == "wrapper" else write_table(args)


if __name__ == "__main__":
    sys.exit(main())
