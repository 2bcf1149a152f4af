# Equivalence miter of two copies of the block's RTL, for yosys -y (environment: GOLD, GATE, OUT)
#
# We compare the block in a cycle view on core_clk. The regional clock gates become
# enables, the flops outside KEPT become free inputs whose next state is compared, and the
# SRAM macros are cut out with their pins compared. Each of these only adds behaviour, so a
# proof of the miter holds for the block itself in functional mode. scan_en is held at 0, as
# the sign-off command holds it, because in scan shift the flops form chains that only the
# netlist has.
import fnmatch
import json
import os
import re

from pyosys import libyosys as ys

# Flops kept in both copies, from the mutation's own "Kept flops:" line. Each mutation keeps
# the state that decides whether its change can reach a cut flop, an SRAM pin or an output.
KEPT = os.environ.get("KEPT", "").split()

MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
GATE_CELL = "\\ICGx1_ASAP7_75t_L"


def ident(name):
    return ys.IdString(name)


def bit_names(signal):
    return [f"{bit.wire.name.str()}[{bit.offset}]" if bit.is_wire() else f"const {bit.data}"
            for bit in signal.to_sigbit_vector()]


class Aliases:
    """Nets of a flat module, joined across its direct connections."""

    def __init__(self, module):
        self.parent = {}
        for lhs, rhs in module.connections():
            for a, b in zip(bit_names(lhs), bit_names(rhs)):
                self.parent[self.find(a)] = self.find(b)

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def net(self, signal):
        names = bit_names(signal)
        return self.find(names[0]) if len(names) == 1 else None


def open_gates(module):
    """Move every flop and macro behind a clock gate to the gate's clock, enabled by ENA | SE."""
    aliases = Aliases(module)
    gates = [cell for cell in module.cells_.values() if cell.type.str() == GATE_CELL]
    for number, gate in enumerate(gates):
        gated = aliases.net(gate.getPort(ident("\\GCLK")))
        root = gate.getPort(ident("\\CLK"))
        enable = ys.SigSpec(module.addWire(ident(f"$gate{number}$enable")))
        module.addOr(ident(f"$gate{number}$or"), gate.getPort(ident("\\ENA")), gate.getPort(ident("\\SE")), enable)
        moved = 0
        for cell in list(module.cells_.values()):
            name = cell.name.str()
            if name == gate.name.str():
                continue
            if cell.type.str() == "$dff" and aliases.net(cell.getPort(ident("\\CLK"))) == gated:
                d = cell.getPort(ident("\\D"))
                held = ys.SigSpec(module.addWire(ident(f"{name}$enabled"), d.size()))
                module.addMux(ident(f"{name}$enable"), cell.getPort(ident("\\Q")), d, enable, held)
                cell.setPort(ident("\\D"), held)
                cell.setPort(ident("\\CLK"), root)
                moved += 1
            elif cell.hasPort(ident("\\ce_in")) and aliases.net(cell.getPort(ident("\\clk"))) == gated:
                ce = ys.SigSpec(module.addWire(ident(f"{name}$ce_enabled")))
                module.addAnd(ident(f"{name}$ce_enable"), cell.getPort(ident("\\ce_in")), enable, ce)
                cell.setPort(ident("\\ce_in"), ce)
                cell.setPort(ident("\\clk"), root)
                moved += 1
            else:
                for port, signal in cell.connections().items():
                    if any(aliases.find(bit) == gated for bit in bit_names(signal)):
                        raise SystemExit(f"{name} ({cell.type.str()}) takes the gated clock on "
                                         f"{port.str()}, which the cycle view does not cover")
        print(f"miter: {gate.name.str()} enables {moved} cells")
        module.remove(gate)


def hold_low(module, port):
    """Drive an input port with 0 and take it off the port list."""
    wire = module.wire(ident(port))
    wire.port_input = False
    module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
    module.fixup_ports()


def cut_flops(module, kept):
    """Turn every flop outside kept into an input (its state) and an output (its next state)."""
    aliases = Aliases(module)
    names = {}
    for wire in module.wires_.values():
        for offset in range(wire.width):
            names.setdefault(aliases.find(f"{wire.name.str()}[{offset}]"), set()).add(wire.name.str().lstrip("\\"))
    cut = set()
    kept_count = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() != "$dff":
            continue
        q = cell.getPort(ident("\\Q"))
        q_names = set().union(*(names.get(aliases.find(bit), set()) for bit in bit_names(q)))
        if any(fnmatch.fnmatchcase(name, pattern) for name in q_names for pattern in kept):
            kept_count += 1
            continue
        base = re.sub(r"\$\d+$", "", cell.name.str().lstrip("\\"))
        if base in cut:
            raise SystemExit(f"two flops are named {base}")
        cut.add(base)
        state = module.addWire(ident(f"\\cut.{base}.q"), q.size())
        state.port_input = True
        following = module.addWire(ident(f"\\cut.{base}.d"), q.size())
        following.port_output = True
        module.connect(q, ys.SigSpec(state))
        module.connect(ys.SigSpec(following), cell.getPort(ident("\\D")))
        module.remove(cell)
    module.fixup_ports()
    print(f"miter: {kept_count} flops kept, {len(cut)} cut")


def one_clock(module, root, port):
    """Put every flop that is left onto the clock port, after checking that it was on root."""
    aliases = Aliases(module)
    root_net = aliases.net(ys.SigSpec(module.wire(ident(root))))
    clock = ys.SigSpec(module.wire(ident(port)))
    for cell in list(module.cells_.values()):
        if not cell.hasPort(ident("\\CLK")):
            continue
        if aliases.net(cell.getPort(ident("\\CLK"))) != root_net:
            raise SystemExit(f"{cell.name.str()} ({cell.type.str()}) is kept but not clocked by {root}")
        cell.setPort(ident("\\CLK"), clock)


def match_cut_ports(gold, gate):
    """A flop that one copy has lost, because nothing used it, stays a free input of the other."""
    def ports(module):
        return {wire.name.str(): wire for wire in module.wires_.values() if wire.port_input or wire.port_output}
    for this, other in ((gold, gate), (gate, gold)):
        other_ports = ports(other)
        for name, wire in ports(this).items():
            if name in other_ports:
                continue
            if not name.startswith("\\cut."):
                raise SystemExit(f"port {name} of {this.name.str()} is missing from {other.name.str()}")
            if wire.port_output:
                wire.port_output = False
            else:
                other.addWire(ident(name), wire.width).port_input = True
            print(f"miter: {name.lstrip(chr(92))} only in {this.name.str().lstrip(chr(92))}")
    gold.fixup_ports()
    gate.fixup_ports()


def drop_equal_compares(module):
    """Compares of one net with itself, which merging leaves behind, are always true."""
    aliases = Aliases(module)
    dropped = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() not in ("$eq", "$eqx"):
            continue
        a = [aliases.find(bit) for bit in bit_names(cell.getPort(ident("\\A")))]
        b = [aliases.find(bit) for bit in bit_names(cell.getPort(ident("\\B")))]
        if a == b:
            y = cell.getPort(ident("\\Y"))
            module.remove(cell)
            module.connect(y, ys.SigSpec(ys.Const(1, y.size())))
            dropped += 1
    print(f"miter: {dropped} compares of one net dropped")


def main():
    root = os.environ.get("REPO", ".")
    out = os.environ["OUT"]
    if not KEPT:
        raise SystemExit("no kept flops given (KEPT)")
    files = json.load(open(os.path.join(root, "design.json")))["files"]
    models = " ".join(os.path.join(root, model) for model in MODELS)
    design = ys.Design()

    def run(command):
        ys.run_pass(command, design)

    for side in ("gold", "gate"):
        sources = " ".join(os.path.join(os.environ[side.upper()], name) for name in files)
        run(f"read_verilog -sv -lib {models}")
        run(f"read_slang -j 1 --top apolda_sic --ignore-assertions --single-unit {sources}")
        run("hierarchy -top apolda_sic; proc; flatten; memory; opt_clean")
        hold_low(design.top_module(), "\\scan_en")
        open_gates(design.top_module())
        run("async2sync; opt_clean")
        cut_flops(design.top_module(), KEPT)
        run(f"tee -q -o {out}/{side}_kept.txt select -list t:$dff")
        run("expose -evert t:fakeram*; opt_clean")
        one_clock(design.top_module(), "\\core_clk_root", "\\core_clk")
        run("setundef -zero -init")
        run(f"rename apolda_sic {side}; design -stash {side}")

    run("design -copy-from gold -as gold gold; design -copy-from gate -as gate gate")
    match_cut_ports(design.module(ident("\\gold")), design.module(ident("\\gate")))
    run("miter -equiv -flatten gold gate miter")
    run("hierarchy -top miter; opt_merge -share_all; opt_clean")
    drop_equal_compares(design.top_module())
    run(f"opt; opt_clean; tee -q -o {out}/miter_stat.txt stat")
    run("async2sync; dffunmap; techmap; opt -fast -keepdc; dffunmap; setundef -zero -init; aigmap; opt_clean")
    run(f"write_aiger -zinit {out}/miter.aig")


main()
