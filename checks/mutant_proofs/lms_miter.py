# Miter of two copies of lms_update alone, fed as the cancellation filter feeds it (yosys -y)
#
# The unit runs on the LMS clock, and every edge of the miter is one edge of it. An edge
# that samples in_valid is followed by three edges with in_valid at 0 and in_step held, up to
# an edge that clears the pipeline (rst or wake). The generator below gives exactly that, and
# lms_inputs.py proves it of the block. When LIMITED is 0 the generator is bypassed and both
# inputs are free at every edge. delta_low and delta_high are compared only with
# delta_valid, because the filter writes them into its holding slots only then.
import os

from pyosys import libyosys as ys

UNIT_FILES = ["rtl/complex_multiplier.sv", "rtl/lms_update.sv"]

WRAPPER = """
module lms_miter (
    input  logic        clk,
    input  logic        rst,
    input  logic        wake,
    input  logic        valid_free,
    input  logic [4:0]  step_free,
    input  logic [31:0] in_error,
    input  logic [95:0] in_history,
    input  logic [2:0]  in_slot,
    output logic        differ
);
    localparam bit LIMITED = %(limited)d;

    logic [1:0] quiet_edges = 2'd0;
    logic [4:0] step_held = 5'd0;
    logic       held;
    logic       in_valid;
    logic [4:0] in_step;

    assign held = LIMITED && quiet_edges != 2'd0 && !rst && !wake;
    assign in_valid = valid_free && !held;
    assign in_step = held ? step_held : step_free;

    always_ff @(posedge clk) begin
        if (rst || wake) begin
            quiet_edges <= 2'd0;
        end else if (in_valid) begin
            quiet_edges <= 2'd3;
        end else if (held) begin
            quiet_edges <= quiet_edges - 2'd1;
        end
        step_held <= in_step;
    end

    logic        valid_gold, valid_gate;
    logic        phase_gold, phase_gate;
    logic [2:0]  slot_gold, slot_gate;
    logic [37:0] low_gold, low_gate;
    logic [37:0] high_gold, high_gate;

    unit_gold gold (.clk, .rst, .wake, .in_valid, .in_error, .in_history, .in_step, .in_slot,
                    .delta_valid(valid_gold), .delta_phase(phase_gold), .delta_slot(slot_gold),
                    .delta_low(low_gold), .delta_high(high_gold));
    unit_gate gate (.clk, .rst, .wake, .in_valid, .in_error, .in_history, .in_step, .in_slot,
                    .delta_valid(valid_gate), .delta_phase(phase_gate), .delta_slot(slot_gate),
                    .delta_low(low_gate), .delta_high(high_gate));

    assign differ = valid_gold != valid_gate || phase_gold != phase_gate || slot_gold != slot_gate
                    || (valid_gold && (low_gold != low_gate || high_gold != high_gate));
endmodule
"""


def main():
    out = os.environ["OUT"]
    limited = int(os.environ.get("LIMITED", "1"))
    design = ys.Design()

    def run(command):
        ys.run_pass(command, design)

    for side in ("gold", "gate"):
        sources = " ".join(os.path.join(os.environ[side.upper()], name) for name in UNIT_FILES)
        run(f"read_slang -j 1 --top lms_update --ignore-assertions --single-unit {sources}")
        run("hierarchy -top lms_update; proc; flatten; opt_clean")
        run(f"rename lms_update unit_{side}; design -stash {side}")

    run("design -copy-from gold -as unit_gold unit_gold; design -copy-from gate -as unit_gate unit_gate")
    wrapper = os.path.join(out, "lms_miter.sv")
    with open(wrapper, "w") as stream:
        stream.write(WRAPPER % {"limited": limited})
    run(f"read_verilog -sv {wrapper}")
    run("hierarchy -top lms_miter; proc; flatten; opt_clean")
    run(f"opt; tee -q -o {out}/miter_stat.txt stat")
    run("async2sync; dffunmap; techmap; opt -fast -keepdc; dffunmap; setundef -zero -init; aigmap; opt_clean")
    run(f"write_aiger -zinit {out}/miter.aig")
    print(f"miter: lms_update alone, inputs {'as the filter gives them' if limited else 'free at every edge'}")


main()
