Surviving mutants of four draws on the release 1.0 RTL
======================================================

The RTL of release 1.0 is frozen, so every mutant that survived the sign-off draws was
answered on the testbench side: a run that now fails on it, a proof that it changes no
output, or an enable check beside the testbench where it changes only when a macro is
enabled or a regional clock runs. Besides the default draw of the release we took three
more with ``--seed``. Every draw ran the command's mutant check alone, which needs only the
sources, on cores 10 to 14:

::

    signoff run signoff/apolda_sic.toml --only mutants --seed N -j 4 --out build/h_mut/seedN

The bars are 26 of 30 over all modules (85%) and 14 of 20 in control logic (70%). "Before"
is the testbench and cases of release 1.0 (seed 37 was taken again from an export of that
commit, after a first try had picked up a half-edited testbench), "after" is this change.

.. list-table::
   :header-rows: 1

   * - draw
     - before, all
     - before, control
     - after, all
     - after, control
     - survivors after
     - time after
   * - default
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - 20, 104
     - 291 s
   * - seed 11
     - 26 of 30
     - 16 of 20
     - 28 of 30
     - 18 of 20
     - 9, 23, 90, 111
     - 363 s
   * - seed 23
     - **24 of 30**
     - **13 of 20**
     - 27 of 30
     - 15 of 20
     - 13, 17, 22, 92, 93, 102, 108, 109
     - 368 s
   * - seed 37
     - 26 of 30
     - 17 of 20
     - 28 of 30
     - 18 of 20
     - 0, 19, 99, 106
     - 366 s

Seed 23 failed both bars with the release testbench (``fail all: 80 % (at least 85)``,
``fail control: 65 % (at least 70)``). It passes them now. No mutant that a draw caught
before survives after.

Better runs
-----------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - now caught by
   * - 6 (seed 11)
     - bit 5 of ``a_real * u_imag_low`` in the sweep MAC stuck at 1
     - ``drops_and_pending``
   * - 112 (seed 11)
     - ``tap_rd_index`` never loaded, so the first guess is tap 0 everywhere
     - ``drops_and_pending``
   * - 24 (seed 23)
     - bit 1 of the filter's tap read index inverted, so the first guess is permuted
     - ``drops_and_pending``
   * - 9 (seed 37)
     - bit 3 of ``rr - ii`` in the sweep MAC stuck at 1
     - ``drops_and_pending``
   * - 4 (seed 23)
     - bit 0 of the imaginary LMS product of taps 0 and 1 stuck at 0
     - ``lms``
   * - 17 (seed 11)
     - the APB reset synchronizer's output not cleared by ``presetn``
     - ``apb_reset``
   * - 107 (seed 11)
     - a refresh of the estimate after a reseed taken as a beat's sequence
     - ``apb_reset``
   * - 94, 97 (seed 23)
     - solver gate enable stuck at 1 (the OR term, and the enable flop)
     - ``workload``, ``apb_reset``
   * - 18 (seed 23)
     - first stage of the core side's ``core_up`` synchronizer stuck at 1
     - ``short_reset``
   * - 105 (seed 37)
     - the core side of the settings link no longer waits for ``core_up_seen``
     - ``short_reset``
   * - 14 (seed 37)
     - ``scan_mode`` inverted in the ``pclk`` root mux
     - every run (first in ``frames``)

The solver's arithmetic mutants (6, 9, 24, 112) survived because every solve of the cases
either ran 8 or 12 sweeps, which converge to the same taps whatever the first guess and
whatever a rounding a few LSBs off, or started from zero taps, or had a diagonal near 2^16,
where an error of a few LSBs in a row sum is far below one LSB of a tap. The
``drops_and_pending`` case now ends with two one-sweep solves on a quiet transmit (parts
within 6), one from zero taps after a core reset and one from taps that the LMS has moved.
The diagonal is then about 3,400, so every reciprocal is clamped at 2^21 - 1 and a row sum
32 or 8 off changes a tap in some rows. We chose the quiet stream's seed (5050) with the
model, by checking that the expected outputs change under each of the four mutations; the
bench then failed on each mutant, for example
``output beat 1732: got tuser 0 data fbdcff98, expected tuser 0 data fbdbff98`` on mutant 6.

Mutant 4 needs an LMS update that is not clamped at step 0. The ``lms`` case now ends with a
core reset and 120 beats at step 0 with transmit and receive parts within 3, after which
the taps are shown on full-scale traffic with LMS off.

Mutant 17 delays the assertion of the APB reset by one ``pclk`` edge. The interface now says
that each reset is asserted at once, and ``apb_reset`` lets ``presetn`` fall in the setup
cycle of a write. The mutant answers it
(``write to 0x004 cut by presetn in its setup cycle: pready 1, pslverr 0``).

Mutant 107 changes when the estimate is formed again after a reseed. Taking the last tap
write from ``SOLVE_CYCLES`` and the closing beat's cycle, we offered single beats from 30
cycles before to 12 after it, with and without an earlier beat, and compared each output
with the same stimulus one period later. Over those sweeps and 120 random spacings the RTL
used only new taps from three cycles after the write, and from two when no beat came in the
six cycles before it. The mutant used old taps two cycles after it in that second case. The
interface gives the rule (Where requests meet), and the second solve of ``apb_reset`` now
streams until 40 cycles before the write and offers one beat two cycles after it
(``beats from two cycles after the reseed: beat 16278 gave 0000e0040, one period earlier
0ffdf0025`` on the mutant).

Mutants 94 and 97 start the solver one cycle early, so each solve is one cycle shorter
(60,207 against 60,208). The solver's schedule is fixed, and the interface now gives it:
``SOLVE_CYCLES = TAPS(TAPS+3)(512-TAPS)/4 + 20·TAPS + 28 + SWEEPS·TAPS^2``, measured at 12,
16 and 20 taps with one and 8 sweeps (22,912 and 23,920, 38,300 and 40,092, 57,408 and
60,208). ``workload`` and ``apb_reset`` check it.

Mutants 105 and 18 let the core side of the settings link come up before the ``pclk`` side
has cleared its request toggle after a core reset shorter than a ``pclk`` period. The stale
request then carries a ``SOLVE`` again, which the interface forbids. ``short_reset`` now has
a third round, and the two short rounds are preceded by one and two ``SOLVE`` writes, so the
toggle is left at each value once (``APB read of 0x010 after short core reset 2: got
00000005, expected 00000000``).

Mutant 14 feeds ``scan_clk`` to the ``pclk`` root in functional mode. The bench drove
``scan_clk`` 83 ps after ``pclk``, so nothing changed. It now rises 1.5 ns after ``pclk``,
half a nanosecond after the APB inputs change, and the first access fails.

Proofs
------

``make mutant-proof`` now proves six patches, each with its own kept flops
(``checks/mutant_proofs``): 104 (default), 23 and 90 (seed 11), 92 and 109 (seed 23) and 0
(seed 37). The miter holds ``scan_en`` at 0, as the command does. Without that, mutant 90
had a counterexample in cycle 1 with every gate open in scan shift. The six proofs and the
bad input took 3 min 35 s, three at a time. Mutant 90 is the one the SWEEPS question pointed
at: ``SWEEPS`` is taken at the set's close, and the solver's clock runs in ``IDLE`` only in
reset and in the first cycle of a solve, so the mutant's extra loads never happen.

Enable checks
-------------

The interface now states when each regional clock runs (Memories, Clock regions), and
``ram_enables.sv`` checks it. Mutants 9 and 111 (seed 11), 17 (seed 23) and 106 (seed 37)
are answered there, and 94 and 97 are caught by the bench as above and by the solver clock
rule as well. The bad inputs share two copies of the RTL and each rule reported its own
mutation. ``make ram-enables ram-enables-fails`` took 4 min 3 s, three Verilator builds and
eight runs, where CI's step took 129 s before. Note that the RTL's own assertion
``set_b_access_clocked`` fails on mutant 111 in any RTL run, but the command's mutant runs
leave assertions out.

Left open
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 93 (seed 23), 99 (seed 37)
     - the LMS clamp mask and rounding constant loaded in every LMS cycle without
       ``in_valid``
     - No output changes: the registers are reloaded with the same step before their
       first use, two and three edges later, because beats are four cycles apart and the
       LMS clock runs for 12 cycles after each beat. PDR did not decide either within
       900 s (``mutant_seed23_93_lms_mask.patch``, ``mutant_seed37_99_lms_round.patch``).
   * - 22 (seed 23)
     - the reset value of ``tag_arriving.shift`` is 1
     - No output changes: the extra shift after reset puts one word into the row window,
       and every solve shifts TAPS + 1 rows in before the first product. Not tried as a
       proof, because the window (21 rows of 49 bits) and the MAC operands that follow it
       must all be kept.
   * - 102 (seed 23)
     - ``SOLVE_CYCLES``'s copy taken at every ``pclk`` edge
     - The copy leads the other status copies by two ``pclk`` edges. A read takes its
       data at the edge that closes its setup cycle, and the next read's setup comes at
       least two edges later, so no sequence of reads can tell. The interface leaves the
       copies' latency open.
   * - 108 (seed 23)
     - the first stage of the status request synchronizer inverted
     - The handshake runs with the other polarity and takes the same words. Only the
       first copy after a reset arrives two ``pclk`` edges earlier, within the same latency.
   * - 19 (seed 37)
     - the first stage of the core side's APB reset synchronizer stuck at 1
     - The core side of the link leaves reset one ``core_clk`` cycle earlier. The arrival of
       the reset image is not fixed to the cycle, and the lost stage guards against
       metastability, which RTL simulation does not show.
   * - 13 (seed 23)
     - ``scan_clk`` stuck at 0 in the ``pclk`` root mux
     - Shows only with ``scan_mode`` at 1, where the RTL has no chains. The command sets
       scan-mode mutants aside when its analysis finishes, which it did not here.

The command set aside mutant 102 of seed 11 and mutant 22 of seed 37 by its own rule (each
changes only the write data of a snapshot macro while it is idle).

Runs and figures
----------------

With no mutant on, all twelve runs pass in 2.6 s (``make sim``, against 1.7 s for release
1.0), and the figures are unchanged: ``latency_cycles 6``, ``cycles_per_sample 4.000``,
``solve_cycles 60208``, ``taps 20``. ``signoff run --only lock,design,bench,coverage -j 4``
passed in 3 min 31 s, with line coverage 100% and branch coverage 98.8%. ``workload`` and
``apb_reset`` also passed at 12 and 16 taps, with the enable checks bound in, on copies of
the RTL built for those counts. ``signoff run --only gatesim -j 4`` passed all 24 runs on the
synthesized and the final netlist in 6 min 53 s. ``make cases`` writes the committed cases
again, and ``make model-test`` passes.

Not run: the whole sign-off run, CI as a whole, and the sign-off run of the release 1.1
configuration. That configuration's testbench patch still applies to the new testbench.

Open mutants after release 1.1, and draws on the release 1.1 RTL
----------------------------------------------------------------

This round took up the survivors that were still open above, and drew mutants on the
release 1.1 RTL, which the speed grade shares. We first ran the seed 23 draw of release 1.0
again to regenerate the patches. It gave the figures above (27 of 30, 15 of 20, survivors
13, 17, 22, 92, 93, 102, 108 and 109, 368 s), so the mutant numbers below are those of the
table. All runs were on cores 10 to 13, which other jobs on the machine also loaded (a load
average of about 17 on 15 cores), so the times are wall-clock times on a busy machine.

Mutant 22 (seed 23)
~~~~~~~~~~~~~~~~~~~

``mutant_seed23_22_tag_shift_reset.patch`` gives ``tag_arriving`` the reset value
``5'b10000``, which is the draw's change (``bit 4 of a constant inverted in 'if (rst)
begin', in the logic of u_reacq_solver.tag_arriving``). ``prove.sh`` kept the solver's
state, its forming registers, the three row tags, the window, the operand selects and both
forming MACs (67 flop cells, 359 cut). After correspondence the miter still had 3,009
registers, most of them the two copies' windows, which differ after a reset and so have no
partner. PDR was in frame 4 when its 900 s ran out (16 min 16 s with the miter). ABC's
inductive step on the same miter reached 20 frames in 600 s without a result. The reason
below stands and the mutant stays open, since an invariant has to tie each window row to
the number of rows shifted in since the solve started.

Mutants 93 (seed 23) and 99 (seed 37)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants load an LMS register (the clamp mask of the low multiplier, and the rounding
constant) in every LMS cycle without ``in_valid``, and the previous proofs with PDR were
undecided after 900 s. We tried three more formulations.

.. list-table::
   :header-rows: 1

   * - formulation
     - time
     - outcome
   * - K-step induction on the whole-block miter of ``prove.sh``
     - 400 s of bounded check, then 4 s (93) and 2 s (99) of induction
     - undecided: no difference in 12 frames from reset, but not inductive up to 12 frames,
       since the cut flops let the step start from unreachable states
   * - PDR on a miter of ``lms_update`` alone whose inputs keep the rule below (first form,
       without the exception for reset and wake)
     - 600 s
     - undecided, still in frame 4
   * - ``prove_lms.sh``: the input rule proved of the block by PDR, then K-step induction
       on the ``lms_update`` miter under that rule
     - 39 s (93) and 203 s (99), side by side
     - **proved**, the rule with an invariant of 63 clauses on both copies, the unit miter
       inductive in 6 steps with no difference in the first 7 frames from reset

The input rule makes exact the reading argument of the first table of open mutants. After an
LMS edge that samples ``lms_valid``, the next three ``core_clk`` edges are LMS edges with
``lms_valid`` at 0 and the same ``lms_step``, unless one of them clears the LMS pipeline (a
core reset, or the first edge after the gate reopens). The mask and constant are used at the
third and fourth edge after the load, so both copies then hold the same values. The first
form of the rule had no exception for a core reset, which closes the LMS gate after the
reset edge, and PDR found a counterexample to it in cycle 8. The unit miter compares
``delta_low`` and ``delta_high`` only with ``delta_valid``, as the filter takes them, and
the other outputs at every edge.

The checks were seen to fail. A rounding constant of twice its value
(``mutant_lms_round_doubled.patch``) has a counterexample in cycle 4, and an LMS clock held
for 4 cycles after a beat, not 12 (``mutant_lms_busy_short.patch``), breaks the rule in
cycle 8 (``PROOF FAIL: with mutant_lms_busy_short.patch the gate copy feeds lms_update
outside its input rule in cycle 8``). With the rule switched off, the unit miter of either
mutant has a counterexample in frame 4. ``make mutant-proof`` now runs both proofs beside
the six of ``prove.sh``, and ``make mutant-proof-fails`` runs both bad inputs after its own.
The two bad inputs alone took 1 min 47 s, and the eight proofs with the three bad inputs
6 min 57 s, four at a time.

Mutant 13 (seed 23)
~~~~~~~~~~~~~~~~~~~

The mutant ties ``scan_clk`` to 0 at the ``pclk`` root mux, so the register file sees no
edge in scan mode. ``tests/scan_mode_tb.sv`` holds ``scan_mode`` at 1 and ``scan_en`` at 0,
keeps ``core_clk`` and ``pclk`` low and runs ``scan_clk`` at 100 MHz. Both resets fall
before its first edge and rise between edges, and the bench then reads ``ID`` and the reset
values, writes ``STEP``, ``SWEEPS`` and ``CTRL``, reads them back, and expects ``pslverr``
on a write to ``STATUS``. It is an ``[[extra_bench]]`` of the release 1.1 and speed grade
configurations, so it counts in their mutant and coverage checks but not at a release.
``make scan-capture scan-capture-fails`` runs it from starts of zeros, ones and random
values on the RTL that ``SIM_DESIGN`` names, and on a copy with
``mutant_seed23_13_pclk_scan_clock.patch``. On both releases' RTL it passed from all three
starts and failed on the mutant from all three, in 13 to 19 s for each release:

::

    BENCH FAIL [scan_apb] scan_clk edge 14: APB read of 0x01c: pready is 0 in the access phase
    BENCH FAIL [scan_apb] scan_clk edge 15: ID reads ffffffff with pslverr 1, not 12, 16 or 20 taps

The second line is the start of all ones, where ``pready`` stays at its start value.

Draws on the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's draws did not run. With no mutant on, one run of the design's own bench fails
at the grade's period, so the check stops before any mutant:

::

    ERROR mutants      0 of 1 items passed, 297 s
            error run: with no mutant on, run test=frames,then=hangover_field of apolda_sic_tb does
            not pass on the RTL as Yosys reads it: BENCH FAIL [frames] cycle 941: APB read of 0x014
            (drops wrap at 256): got 38000000, expected 39000000

The default draw stopped there after 301 s and seed 11 after 262 s, and we stopped seed 37.
The same run fails on the RTL in the simulator at ``+period_ns=0.833`` and passes at 0.941.
A probe in a copy of the testbench showed that the block and the testbench's own count of
dropped offers agree, at 312 (56 modulo 256) at 0.833 ns and 313 at 0.941 ns. The run
expects 13 + 300, so at the shorter period one of the 300 single-stream offers is not made
as a drop, and the fixed expectation is what fails. The design review (section Release 1.2
speed grade, row G5) traces it to the first offer after the APB read, which starts in the
high phase of ``core_clk`` and is withdrawn before a rising edge samples it. The testbench
of release 1.1 is frozen, so the grade's mutant check, and its bench check with the same
run, cannot pass until that run is mended. The pending list now carries the grade's
mutants row for this reason.

Since the grade's function is exactly release 1.1's, we took the same three draws on the
release 1.1 configuration, whose design has the same RTL and testbench at 0.941 ns, and
seed 23 as well, which draws mutant 13. The draw depends on the RTL's text alone, so these
are the draws the grade would get. "Own bench" is
the design's testbench alone, which is what binds at a release, and "with the extra bench"
adds the scan capture bench.

.. list-table::
   :header-rows: 1

   * - draw
     - own bench, all
     - own bench, control
     - with the extra bench, all
     - with the extra bench, control
     - survivors
     - time
   * - default
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - 20, 103
     - 490 s
   * - seed 11
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
     - 9, 23, 90, 111
     - 459 s
   * - seed 37
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
     - 0, 19, 99, 106
     - 446 s
   * - seed 23
     - 27 of 30
     - 15 of 20
     - **28 of 30**
     - 15 of 20
     - 17, 22, 92, 93, 102, 108, 109
     - 432 s

Every survivor is a mutation that the tables above already list for release 1.0, in code
that the ECO of release 1.1 leaves as it was (the patch changes only the register file, the
top, the clip detector and the settings link). Some have other numbers in this draw.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answered by
   * - 20 (default)
     - matrix macro chip enable stuck at 1
     - the matrix enable check (mutant 20 of the release 1.0 default draw)
   * - 103 (default)
     - the ``state == LOAD`` guard of ``tap_rd_index`` stuck at 1
     - the proof ``mutant_104_tap_index_guard``
   * - 9, 111 (seed 11)
     - set B gate enable stuck at 1, and set B macros enabled at every edge of their clock
     - the set B enable checks
   * - 23, 90 (seed 11)
     - ``reseed_index`` reset to 2, and ``sweeps`` loaded in every cycle of ``IDLE``
     - the proofs of the same names
   * - 0 (seed 37)
     - bit 4 of the solution scale's low partial sum inverted
     - the proof ``mutant_seed37_0_scale_sum_bit``
   * - 99 (seed 37)
     - the LMS rounding constant loaded in every LMS cycle without ``in_valid``
     - ``prove_lms.sh`` (above)
   * - 106 (seed 37)
     - the LMS busy count that never runs out
     - the LMS clock check
   * - 19 (seed 37)
     - the first stage of the core side's APB reset synchronizer stuck at 1
     - left open (below)
   * - 17 (seed 23)
     - the LMS gate on the inverted core clock
     - the LMS clock check
   * - 92, 109 (seed 23)
     - bit 9 of ``form_second``'s reset value inverted, and the divider's clamp flag
       loaded in every cycle without ``start``
     - the proofs of the same names
   * - 93 (seed 23)
     - the LMS clamp mask loaded in every LMS cycle without ``in_valid``
     - ``prove_lms.sh`` (above)
   * - 22, 102, 108 (seed 23)
     - as in the first table
     - left open (below)

The command set aside mutant 19 of the default draw (a clock gate's test pin), 102 of
seed 11 and 22 of seed 37 (write data of an idle snapshot macro) by its own rule. In
seed 23 the scan capture bench caught mutant 13 (``caught, apolda_sic_scan_tb.default``),
the one mutant that it adds.

Left open now
~~~~~~~~~~~~~

Mutants 93 and 99 are proved, and mutant 13 is caught by the scan capture bench, in the
release 1.1 and grade configurations and by ``make scan-capture`` on either release's RTL.
Four stay open, each for the reason given in the first table, and the Apolda-SIC interface
leaves the timing of three of them open.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what leaves it open
   * - 22 (seed 23)
     - the reset value of ``tag_arriving.shift`` is 1
     - No output changes, and the proof above was undecided within 900 s.
   * - 102 (seed 23)
     - ``SOLVE_CYCLES``'s copy taken at every ``pclk`` edge
     - Section Registers says only that the status fields follow the core within a few
       ``pclk`` cycles.
   * - 108 (seed 23)
     - the first stage of the status request synchronizer inverted
     - The same sentence of section Registers. The first copy after a reset arrives two
       ``pclk`` edges earlier.
   * - 19 (seed 37)
     - the first stage of the core side's APB reset synchronizer stuck at 1
     - Section Resets fixes when each domain leaves its own reset, but not the cycle in
       which the core takes the reset image after ``presetn`` alone, so a core side that
       leaves reset one ``core_clk`` cycle earlier still meets it.

With the extra bench, ``signoff run signoff/apolda_sic_hangover.toml --only
design,bench,coverage -j 4`` passed in 4 min 34 s, with line coverage 100% and branch
coverage 99.0% (98.8% by the design's testbench alone). ``make mutant-proof
mutant-proof-fails`` passed as above, and ``signoff lock`` passed.

Not run: the grade's draws, for the reason above, the whole sign-off run of any
configuration, and CI as a whole. The proofs of release 1.0's patches and the enable checks
were not run again on the release 1.1 RTL, since the code that they cover is unchanged.

Speed grade draws
-----------------

Once the bench carried the line of design review G5, the mutant check ran on the speed grade's
configuration (release 1.1's RTL and bench at 833 ps). The default draw ran in the whole
sign-off run and in the release run of the clean build of ``6081559``; the draws with seeds 11,
23 and 37, the three taken on release 1.1's configuration above, ran on the same sources in
the working tree of ``c96a1ba`` (``signoff run signoff/apolda_sic_fast.toml --only mutants
--seed N -j J --out build/fast/mut_seedN``, with 14, 5 and 7 threads).

.. list-table::
   :header-rows: 1

   * - draw
     - all, with the scan capture bench
     - control, with the scan capture bench
     - all, testbench alone
     - survivors
     - time
   * - default (release run)
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 20, 103
     - in the run
   * - seed 11
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 9, 23, 90, 111
     - 243 s
   * - seed 23
     - 28 of 30
     - 15 of 20
     - 27 of 30
     - 17, 22, 92, 93, 102, 108, 109
     - 323 s
   * - seed 37
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 0, 19, 99, 106
     - 249 s

Each draw drew the same mutants as on release 1.1's configuration, since the draw follows the
RTL's text, and left the same survivors; the faster clock made no mutant survive that the
slower one caught. So no survivor is new, and each is answered as in the table of release
1.1's draws above: 20, 103, 9, 111, 23, 90, 0, 99, 106, 17, 92, 109 and 93 by the checks and
proofs named there, and 22, 102, 108 and 19 left open for the reasons given. In seed 23 the
scan capture bench caught mutant 13 again. The proofs and enable checks were not run again on
the grade, whose RTL is release 1.1's.

Release 1.5 draw
----------------

Release 1.5 changes the register file and the settings crossing, so the default draw of its
configuration takes some mutants from the new code. It ran in the record run with ``--only
function`` (``signoff run signoff/apolda_sic_resets.toml --record --only function -j 12``):
28 of 30 and 19 of 20 caught, 93.3% and 95.0% by the testbench alone. Mutants 20 and 103 are the
grade's and are answered as in the table of release 1.1's draws above. Mutant 7 is new::

   survivor 7 (all): config_sync.sv:124: '!core_reset_n || !apb_reset_core_q || !apb_up_seen'
   stuck at 0, in the logic of u_config_sync.core_take_rst

The mutation leaves ``core_take_rst`` as ``!core_up_seen``. The raw link reset clears
``core_up_seen`` at the first ``core_clk`` edge in either reset, the same edge at which the
registered copy would assert, and it keeps the handshake flops cleared until both sides are up,
so no transfer can be taken in the gap that the mutation opens after ``presetn``. A ``SOLVE``
that it lets through at the first edge of a core reset meets a sequencer that the core reset
clears at that edge. We found no sequence at the ports that tells it apart, and no test was
added. The reasoning was not proved, because the miter of ``checks/mutant_proofs`` compares one
clock domain and this mutation needs both, so mutant 7 stays open. The seeds 11, 23 and 37 were
not drawn on release 1.5.
