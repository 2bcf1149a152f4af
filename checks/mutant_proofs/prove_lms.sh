#!/usr/bin/env bash
# Prove the RTL with one mutation of lms_update equal to the RTL at every output: prove_lms.sh MUTATION.patch OUT_DIR
set -euo pipefail

[ $# -eq 2 ] && [ -n "$2" ] || { echo "usage: prove_lms.sh MUTATION.patch OUT_DIR"; exit 1; }
test -f design.json || { echo "PROOF FAIL: run from the project root"; exit 1; }
patch_file=$1
out=$2
limit_s=${PROOF_LIMIT_S:-500}
frames=${PROOF_FRAMES:-12}
name=$(basename "$patch_file")

# the registers that decide when the filter feeds lms_update
input_kept="u_stream_input.* u_cancel_filter.beat_delay u_cancel_filter.lms_step u_cancel_filter.lms_valid
    u_cancel_filter.lms_busy u_cancel_filter.frame_lms_en u_cancel_filter.lms_on_q u_clock_sequencer.*"

for tool in yosys yosys-abc patch timeout; do
    command -v $tool > /dev/null || { echo "PROOF FAIL: $tool not found"; exit 1; }
done
test -f "$patch_file" || { echo "PROOF FAIL: no mutation $patch_file"; exit 1; }

# copies
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
cp -r rtl "$out/gold/"
cp -r rtl "$out/gate/"
patch -s -p1 -d "$out/gate" < "$patch_file" || { echo "PROOF FAIL: $patch_file does not apply"; exit 1; }
if diff -rq "$out/gold/rtl" "$out/gate/rtl" > /dev/null; then
    echo "PROOF FAIL: $patch_file changes nothing"
    exit 1
fi

abc_run() {
    timeout $((limit_s + 60)) yosys-abc -c "read $1; strash; &get; &scorr; &put; dc2; print_stats; $2" > "$3" 2>&1 || true
    sed -i 's/\x1b\[[0-9;]*m//g' "$3"
}

# The input rule, on both copies. A mutation outside lms_update can break it.
for side in gold gate; do
    mkdir -p "$out/inputs_$side"
    RTL=$out/$side OUT=$out/inputs_$side KEPT="$input_kept" \
        timeout 600 yosys -q -l "$out/inputs_$side/build.log" -y checks/mutant_proofs/lms_inputs.py \
        > "$out/inputs_$side/build.out" 2>&1 \
        || { tail -5 "$out/inputs_$side/build.out"; echo "PROOF FAIL: the input rule was not built on the $side copy"; exit 1; }
    abc_run "$out/inputs_$side/property.aig" "pdr -T $limit_s" "$out/inputs_$side/proof.log"
    if ! grep -q '^Property proved' "$out/inputs_$side/proof.log" \
        || ! grep -q 'Verification of invariant .* was successful' "$out/inputs_$side/proof.log"; then
        frame=$(sed -n 's/^Output 0 of miter .* was asserted in frame \([0-9]*\).*/\1/p' "$out/inputs_$side/proof.log")
        tail -2 "$out/inputs_$side/proof.log"
        echo "PROOF FAIL: with $name the $side copy feeds lms_update outside its input rule" \
            "$([ -n "$frame" ] && echo "in cycle $frame" || echo "(undecided within $limit_s s)")"
        exit 1
    fi
    echo "inputs of the $side copy: $(grep '^Invariant' "$out/inputs_$side/proof.log" | sed 's/ *(.*//')"
done

if ! diff -rq -x lms_update.sv "$out/gold/rtl" "$out/gate/rtl" > /dev/null; then
    echo "PROOF FAIL: $patch_file changes more than lms_update, which the unit miter cannot judge"
    exit 1
fi

# unit miter
GOLD=$out/gold GATE=$out/gate OUT=$out LIMITED=${LMS_LIMITED:-1} \
    timeout 600 yosys -q -l "$out/miter.log" -y checks/mutant_proofs/lms_miter.py > "$out/miter.out" 2>&1 \
    || { tail -5 "$out/miter.out"; echo "PROOF FAIL: the miter was not built"; exit 1; }
grep '^miter:' "$out/miter.out" || true

# K-step induction: the inductive step gives K, and a bounded check from reset over more
# than K frames is the base case. Neither proves anything alone.
abc_run "$out/miter.aig" "ind -F $frames -T $limit_s -v" "$out/induction.log"
grep ' i/o =' "$out/induction.log" | sed 's/^[^:]*: */aig: /' || true
depth=$(sed -n 's/^Completed \([0-9]*\) iterations\./\1/p' "$out/induction.log")
inductive=$(grep -c '^Networks are equivalent' "$out/induction.log" || true)
[ "$inductive" -ge 1 ] && [ -n "$depth" ] && base_frames=$((depth + 1)) || base_frames=$frames

abc_run "$out/miter.aig" "bmc3 -F $base_frames -T $limit_s" "$out/base.log"
frame=$(sed -n 's/^Output 0 of miter .* was asserted in frame \([0-9]*\).*/\1/p' "$out/base.log")
if [ -n "$frame" ]; then
    echo "PROOF FAIL: $name has a counterexample, the copies differ in cycle $frame"
    exit 1
fi
if [ "$inductive" -lt 1 ] || [ -z "$depth" ]; then
    tail -2 "$out/induction.log"
    echo "PROOF FAIL: $name is not inductive within $frames frames and $limit_s s"
    exit 1
fi
clean=$(sed -n 's/^No output asserted in \([0-9]*\) frames.*/\1/p' "$out/base.log")
if [ -z "$clean" ] || [ "$clean" -le "$depth" ]; then
    tail -2 "$out/base.log"
    echo "PROOF FAIL: the base case reached ${clean:-no} frames of the $base_frames that $depth-step induction needs"
    exit 1
fi
echo "aig: inductive in $depth steps, no difference in the first $clean frames from reset"
echo "PROOF PASS: $name changes no output, since lms_update gives the same deltas under its input rule"
