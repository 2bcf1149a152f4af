#!/usr/bin/env bash
# Prove the RTL with one mutation equal to the RTL at every output: prove.sh MUTATION.patch OUT_DIR
set -euo pipefail

[ $# -eq 2 ] && [ -n "$2" ] || { echo "usage: prove.sh MUTATION.patch OUT_DIR"; exit 1; }
test -f design.json || { echo "PROOF FAIL: run from the project root"; exit 1; }
patch_file=$1
out=$2
limit_s=${PROOF_LIMIT_S:-500}
repo=$(pwd)

for tool in yosys yosys-abc patch timeout; do
    command -v $tool > /dev/null || { echo "PROOF FAIL: $tool not found"; exit 1; }
done
test -f "$patch_file" || { echo "PROOF FAIL: no mutation $patch_file"; exit 1; }
kept=$(sed -n 's/^Kept flops: *//p' "$patch_file")
[ -n "$kept" ] || { echo "PROOF FAIL: $patch_file has no 'Kept flops:' line"; exit 1; }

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
diff -ru "$out/gold/rtl" "$out/gate/rtl" > "$out/mutation.diff" || true

# miter
REPO=$repo GOLD=$out/gold GATE=$out/gate OUT=$out KEPT="$kept" \
    timeout 600 yosys -q -l "$out/miter.log" -y checks/mutant_proofs/miter.py > "$out/miter.out" 2>&1 \
    || { tail -5 "$out/miter.out"; echo "PROOF FAIL: the miter was not built"; exit 1; }
grep '^miter:' "$out/miter.out" || true

# Signal correspondence first merges the registers that the two copies share, and PDR then
# looks for an inductive invariant of what is left.
timeout $((limit_s + 60)) yosys-abc -c "read $out/miter.aig; strash; print_stats; &get; &scorr; &put; dc2; print_stats; pdr -T $limit_s" \
    > "$out/proof.log" 2>&1 || true
sed -i 's/\x1b\[[0-9;]*m//g' "$out/proof.log"
grep ' i/o =' "$out/proof.log" | sed 's/^[^:]*: */aig: /' || true

if grep -q '^Property proved' "$out/proof.log" && grep -q 'Verification of invariant .* was successful' "$out/proof.log"; then
    grep '^Invariant' "$out/proof.log"
    echo "PROOF PASS: $(basename "$patch_file") changes no output, no SRAM pin and no cut flop"
    exit 0
fi

# When correspondence leaves no register, PDR has nothing to search and reports the property
# undecided. The miter is then combinational, and a SAT check of its output decides it.
if [ "$(grep -c ' i/o =.* lat = *0 ' "$out/proof.log")" -ge 1 ]; then
    timeout $((limit_s + 60)) yosys-abc -c "read $out/miter.aig; strash; &get; &scorr; &put; dc2; print_stats; dprove" \
        > "$out/proof_comb.log" 2>&1 || true
    sed -i 's/\x1b\[[0-9;]*m//g' "$out/proof_comb.log"
    if grep -q 'lat = *0 ' "$out/proof_comb.log" && grep -q '^UNSATISFIABLE' "$out/proof_comb.log"; then
        echo "aig: no register left after correspondence, output unsatisfiable"
        echo "PROOF PASS: $(basename "$patch_file") changes no output, no SRAM pin and no cut flop"
        exit 0
    fi
fi
frame=$(sed -n 's/^Output 0 of miter .* was asserted in frame \([0-9]*\).*/\1/p' "$out/proof.log")
if [ -n "$frame" ]; then
    echo "PROOF FAIL: $(basename "$patch_file") has a counterexample, the copies differ in cycle $frame"
else
    tail -3 "$out/proof.log"
    echo "PROOF FAIL: $(basename "$patch_file") is undecided within $limit_s s"
fi
exit 1
