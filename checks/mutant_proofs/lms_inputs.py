# Input rule of lms_update, proved of the block's RTL for lms_miter.py (yosys -y)
#
# After an LMS edge that samples lms_valid, the next three core edges are LMS edges that
# sample lms_valid at 0 and the same lms_step, up to an edge that clears the LMS pipeline
# (the core reset, or the first edge after the gate reopens). The block is taken in the
# cycle view of miter.py, one copy only. The flops outside KEPT are cut and free, and the
# monitor's output is the one output left.
import os

from pyosys import libyosys as ys

# miter.py builds its miter as soon as it is loaded, so we take its functions from its text
# without the closing call.
miter = {}
source = open("checks/mutant_proofs/miter.py").read().rsplit("\nmain()", 1)[0]
exec(compile(source, "miter.py", "exec"), miter)

MONITOR = """
module lms_monitor (
    input  logic       clk,
    input  logic       lms_edge,
    input  logic       lms_clear,
    input  logic       lms_valid,
    input  logic [4:0] lms_step,
    output logic       broken
);
    logic [1:0] quiet_edges = 2'd0;
    logic [4:0] step_held = 5'd0;

    always_ff @(posedge clk) begin
        if (lms_edge && lms_clear) begin
            quiet_edges <= 2'd0;
        end else if (lms_edge && lms_valid) begin
            quiet_edges <= 2'd3;
            step_held <= lms_step;
        end else if (quiet_edges != 2'd0) begin
            quiet_edges <= quiet_edges - 2'd1;
        end
    end

    assign broken = quiet_edges != 2'd0 && !(lms_edge && lms_clear)
                    && (!lms_edge || lms_valid || lms_step != step_held);
endmodule
"""


def ident(name):
    return ys.IdString(name)


def net(module, name):
    wire = module.wire(ident(f"\\{name}"))
    if wire is None:
        raise SystemExit(f"no net {name} in the block")
    return ys.SigSpec(wire)


def main():
    rtl = os.environ["RTL"]
    out = os.environ["OUT"]
    kept = os.environ.get("KEPT", "").split()
    if not kept:
        raise SystemExit("no kept flops given (KEPT)")
    files = miter["json"].load(open("design.json"))["files"]
    design = ys.Design()

    def run(command):
        ys.run_pass(command, design)

    run(f"read_verilog -sv -lib {' '.join(miter['MODELS'])}")
    run(f"read_slang -j 1 --top apolda_sic --ignore-assertions --single-unit {' '.join(os.path.join(rtl, name) for name in files)}")
    run("hierarchy -top apolda_sic; proc; flatten; memory; opt_clean")
    top = design.top_module()
    miter["hold_low"](top, "\\scan_en")

    # The LMS gate's enable, named before the gate becomes an enable. scan_en is 0 here.
    gate = top.cell(ident("\\u_gate_lms.u_icg"))
    if gate is None:
        raise SystemExit("no LMS clock gate u_gate_lms.u_icg")
    lms_edge = top.addWire(ident("\\monitor_lms_edge"))
    top.connect(ys.SigSpec(lms_edge), gate.getPort(ident("\\ENA")))
    lms_clear = top.addWire(ident("\\monitor_lms_clear"))
    top.addOr(ident("\\monitor_clear"), net(top, "rst"), net(top, "u_cancel_filter.lms_wake"), ys.SigSpec(lms_clear))
    for wire in (lms_edge, lms_clear):
        wire.set_bool_attribute(ident("\\keep"), True)

    miter["open_gates"](top)
    run("async2sync; opt_clean")
    miter["cut_flops"](top, kept)
    miter["one_clock"](top, "\\core_clk_root", "\\core_clk")

    # monitor
    for wire in top.wires_.values():
        wire.port_output = False
    broken = top.addWire(ident("\\broken"))
    broken.port_output = True
    top.fixup_ports()
    monitor_file = os.path.join(out, "lms_monitor.sv")
    with open(monitor_file, "w") as stream:
        stream.write(MONITOR)
    run(f"read_verilog -sv {monitor_file}")
    top = design.module(ident("\\apolda_sic"))
    monitor = top.addCell(ident("\\monitor"), ident("\\lms_monitor"))
    ports = {"clk": "core_clk", "lms_edge": "monitor_lms_edge", "lms_clear": "monitor_lms_clear",
             "lms_valid": "u_cancel_filter.lms_valid", "lms_step": "u_cancel_filter.lms_step", "broken": "broken"}
    for port, name in ports.items():
        monitor.setPort(ident(f"\\{port}"), net(top, name))
    run("hierarchy -top apolda_sic; proc; flatten; opt_clean")
    run(f"tee -q -o {out}/kept.txt select -list t:$dff")
    run("expose -evert t:fakeram*; opt_clean")
    run("setundef -zero -init; opt; opt_clean")
    run(f"tee -q -o {out}/property_stat.txt stat")
    run("async2sync; dffunmap; techmap; opt -fast -keepdc; dffunmap; setundef -zero -init; aigmap; opt_clean")
    run(f"write_aiger -zinit {out}/property.aig")


main()
