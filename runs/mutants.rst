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
