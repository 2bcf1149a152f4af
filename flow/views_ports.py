"""Wrapper netlist around the timing model, the model's constraints, and the table of port slacks flat against model."""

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


def read_means(path):
    with open(path) as lines:
        return {words[0]: float(words[1]) for words in (line.split() for line in lines) if words}


DELAY = re.compile(
    r"^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^}]+)\}\](.*?) -reference_pin \[get_pins \{[^}]+\}\](.*)$")


def write_budgets(args):
    """The constraints as the flat session held them, with each budget counted from the clock edge at the
    block's pin plus the mean clock arrival at its registers, instead of from a register inside it."""
    means = read_means(args.means)
    with open(args.sdc) as source:
        text = re.sub(r"\\\n\s*", " ", source.read())
    lines = []
    moved = 0
    for line in text.splitlines():
        if line.startswith("#") or line.startswith("current_design "):
            continue
        # The SRAM derates name library cells that the model holds inside it.
        if line.startswith("set_timing_derate") and "get_lib_cells" in line:
            continue
        match = DELAY.match(line)
        if match:
            command, direction, delay, clock, options, ports = match.groups()
            if clock not in means:
                print(f"views_ports: no mean arrival of {clock} in {args.means}", file=sys.stderr)
                return 1
            shift = means[clock] if direction == "input" else -means[clock]
            line = f"{command} {float(delay) + shift:.3f} -clock [get_clocks {{{clock}}}]{options}{ports}"
            moved += 1
        elif "-reference_pin" in line:
            print(f"views_ports: a reference pin that is not a port budget: {line}", file=sys.stderr)
            return 1
        lines.append(line)
    if not moved:
        print(f"views_ports: no budget with a reference pin in {args.sdc}", file=sys.stderr)
        return 1
    arrivals = ", ".join(f"{clock} {mean:.3f} ps" for clock, mean in sorted(means.items()))
    title = [
        f"# Constraints of {args.model}.lib, times in ps. Port budgets count from the clock edge at the",
        f"# block's pin plus the mean clock arrival at its registers ({arrivals}).",
    ]
    with open(args.out, "w") as target:
        target.write("\n".join(title + lines) + "\n")
    print(f"views_ports: {moved} budgets of {args.out} count from the mean arrival")
    return 0


def read_slacks(path):
    with open(path) as source:
        return {(row["port"], row["check"]): float(row["slack_ps"]) for row in csv.DictReader(source)}


def write_table(args):
    runs = [run for run, _, _, _ in args.run]
    rows = []
    faults = []
    for run, written_path, flat_path, model_path in args.run:
        mode, corner = run.rsplit("_", 1)
        written = read_slacks(written_path)
        flat = read_slacks(flat_path)
        model = read_slacks(model_path)
        for port, check in set(written) | set(flat) | set(model):
            figures = [table.get((port, check)) for table in (written, flat, model)]
            flat_ps, model_ps = figures[1:]
            difference = None if flat_ps is None or model_ps is None else model_ps - flat_ps
            rows.append((port, mode, corner, check, *figures, difference))
    rows.sort(key=lambda row: (runs.index(f"{row[1]}_{row[2]}"), natural_key(row[0]), ["setup", "hold"].index(row[3])))
    for port, mode, corner, check, _, flat_ps, model_ps, difference in rows:
        if flat_ps is None or model_ps is None:
            having, lacking = ("the flat block", "the model") if model_ps is None else ("the model", "the flat block")
            faults.append(f"{port} {mode} {corner} {check}: {having} has a slack and {lacking} none")
        elif abs(difference) > args.tolerance:
            faults.append(f"{port} {mode} {corner} {check}: model {model_ps:.2f} ps, flat {flat_ps:.2f} ps, "
                          f"{difference:+.2f} ps apart")

    def cell(value):
        return "" if value is None else f"{value:.2f}"

    with open(args.out, "w", newline="") as target:
        table = csv.writer(target, lineterminator="\n")
        table.writerow(["port", "mode", "corner", "check", "flat_written_ps", "flat_ps", "model_ps", "difference_ps"])
        for row in rows:
            table.writerow([*row[:4], *(cell(value) for value in row[4:])])

    # summary by bus, mode, corner and check
    groups = {}
    for port, mode, corner, check, written_ps, flat_ps, model_ps, difference in rows:
        key = (re.sub(r"\[\d+\]$", "", port), mode, corner, check)
        groups.setdefault(key, []).append((written_ps, flat_ps, model_ps, difference))

    def span(values):
        known = [value for value in values if value is not None]
        if not known:
            return "none"
        low, high = min(known), max(known)
        return f"{low:+.1f}" if round(low, 1) == round(high, 1) else f"{low:+.1f} to {high:+.1f}"

    lines = ["worst slack of each port group, ps: flat block under the constraints as written, flat block and model",
             f"under the model's constraints, and model minus flat (tolerance {args.tolerance} ps)",
             f"{'port':<12} {'mode':<6} {'corner':<6} {'check':<6} {'bits':>4} {'as written':>11} {'flat':>10} {'model':>10} "
             f"{'model - flat':>16}"]
    for (name, mode, corner, check), members in sorted(
            groups.items(), key=lambda item: (runs.index(f"{item[0][1]}_{item[0][2]}"), natural_key(item[0][0]), item[0][3] != "setup")):
        worst = []
        for column in range(3):
            known = [member[column] for member in members if member[column] is not None]
            worst.append(f"{min(known):.1f}" if known else "none")
        lines.append(f"{name:<12} {mode:<6} {corner:<6} {check:<6} {len(members):>4} {worst[0]:>11} {worst[1]:>10} {worst[2]:>10} "
                     f"{span([member[3] for member in members]):>16}")
    lines += [f"port_slacks fault: {fault}" for fault in faults]
    with open(args.summary, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"port_slacks: {len(faults)} ports where the model and the flat block differ by more than "
              f"{args.tolerance} ps or only one of them is timed", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a top with one instance of the block")
    wrapper.add_argument("netlist")
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    budgets = commands.add_parser("budgets", help="the model's constraints, budgets counted from the mean arrival")
    budgets.add_argument("sdc", help="constraints as the flat session wrote them")
    budgets.add_argument("--means", required=True, help="mean clock arrival at the registers, one clock a line")
    budgets.add_argument("--model", required=True, help="name of the Liberty model, for the title line")
    budgets.add_argument("--out", required=True)
    table = commands.add_parser("table", help="flat and model slacks side by side")
    table.add_argument("--run", nargs=4, action="append", required=True, metavar=("MODE_CORNER", "WRITTEN", "FLAT", "MODEL"))
    table.add_argument("--tolerance", type=float, default=3.0)
    table.add_argument("--out", required=True)
    table.add_argument("--summary", required=True)
    args = parser.parse_args()
    actions = {"wrapper": write_wrapper, "budgets": write_budgets, "table": write_table}
    return actions[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
