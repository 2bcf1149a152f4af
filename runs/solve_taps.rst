Solve length at 12, 16 and 20 taps
===================================

The specification limits a solve to 45,000 cycles at 16 taps. The block is built at 20 taps,
and the sign-off goal ``solve_cycles_at_16_taps`` takes the workload run's
``FIGURE solve_cycles`` and scales it by ``256 / TAPS^2``. The 38,533 cycles that the release
tables gave at 16 taps are therefore the 20-tap count (60,208) times ``(16/20)^2``, and not a
16-tap measurement. This run measures the solve at each tap count.

How it was run
--------------

``make solve-taps`` (``mk/sim.mk``) runs ``test=workload`` on the RTL and the unchanged
testbench once for each count in ``SOLVE_TAPS`` (12, 16 and 20). The count is set from outside,
by a configuration that overrides ``TAPS`` of ``apolda_sic_tb.dut``, so nothing in ``rtl/`` or
``tb/`` is touched. A small probe beside the testbench prints ``SWEEPS n`` each time the solver
finishes, from the sweep count that it latched at the start of that solve. The runs use the
four-state simulator, because Verilator sets parameters of the top only. They are pinned to
cores 9 and 14 with two threads (``SOLVE_CPUS``, ``SOLVE_THREADS``). ``SOLVE_SRC`` points the
target at another copy of the sources, which we used for the release 1.1 copy::

    make solve-taps
    make eco-source solve-taps SOLVE_SRC=build/eco/hangover/src SOLVE_TAPS=16
    make solve-taps-fails

A run passes when the testbench ends with BENCH PASS, every ``FIGURE`` line is there, the
block reports the tap count that was asked for, and a solve finished. The schedule of the
interface specification (Solver arithmetic) is printed beside each measured length::

    SOLVE_CYCLES = TAPS(TAPS+3)(512-TAPS)/4 + 20·TAPS + 28 + SWEEPS·TAPS^2

The runs were made on commit ``32d1eabbba36bb3f102661aa3c15bd2f8393c938``, in a working tree
that also held uncommitted changes of other work (the root Makefile, some layout scripts, the
floorplan check and new files for a speed grade). None of them is in ``rtl/``, ``tb/``,
``design.json`` or ``eco/hangover/``, which these runs read. The target itself was not yet
committed. The four runs took 7.4 s of wall time together on 2026-12-23 at 05:59 UTC, each
run under 0.6 s.

Results
-------

::

    sources ., test=workload, logs in build/solve_taps/rtl
    TAPS 12  PASS  0.57 s  SWEEPS 8   solve_cycles 23920  schedule 23920  latency_cycles 6 cycles_per_sample 4.000
    TAPS 16  PASS  0.40 s  SWEEPS 8   solve_cycles 40092  schedule 40092  latency_cycles 6 cycles_per_sample 4.000
    TAPS 20  PASS  0.46 s  SWEEPS 8   solve_cycles 60208  schedule 60208  latency_cycles 6 cycles_per_sample 4.000
    sources build/eco/hangover/src, test=workload, logs in build/solve_taps/hangover
    TAPS 16  PASS  0.45 s  SWEEPS 8   solve_cycles 40092  schedule 40092  latency_cycles 6 cycles_per_sample 4.000

The workload never writes ``SWEEPS``, so every solve ran the reset value of 8 sweeps.

.. list-table::
   :header-rows: 1

   * - sources
     - TAPS
     - SWEEPS
     - measured
     - schedule
     - limit, ``45,000·(TAPS/16)^2``
     - measured scaled to 16 taps by ``(16/TAPS)^2``
   * - release 1.0
     - 12
     - 8
     - 23,920
     - 23,920
     - 25,313
     - 42,524
   * - release 1.0
     - 16
     - 8
     - 40,092
     - 40,092
     - 45,000
     - 40,092
   * - release 1.0
     - 20
     - 8
     - 60,208
     - 60,208
     - 70,313
     - 38,533
   * - release 1.1 copy
     - 16
     - 8
     - 40,092
     - 40,092
     - 45,000
     - 40,092

Every measured length equals the schedule, and each is under its limit. At 16 taps the solve
takes 40,092 cycles, which leaves 4,908 cycles of margin. That is 1,559 cycles less than the
scaled figure suggested. The solve grows more slowly than ``TAPS^2``, because each forming pass
covers ``512-TAPS`` rows, which shrinks as the window widens, and the other terms are linear or
fixed. So scaling down from 20 taps understates the 16-tap length, and scaling up from 12
overstates it. The release 1.1 patch does not change the
solver, and its copy gives the same count.

As a check of the simulator, ``make sim`` with ``SIM_DIR=build/solve_taps/verilator`` and two
build jobs passed all twelve runs at 20 taps in Verilator, with
``latency_cycles 6 cycles_per_sample 4.000 solve_cycles 60208 taps 20`` from the workload run,
the same figures as above.

Bad inputs
----------

``make solve-taps-fails`` gives the target a source folder that does not exist, and a copy of
the RTL and testbench in ``build/solve_taps/no_figure/src`` whose testbench no longer prints
``FIGURE solve_cycles``. It passes only when both runs fail with their own messages, and it
did::

    solve-taps: 25 sources missing, first build/solve_taps/no_such_folder/tb/models/ICGx1_ASAP7_75t_L.sv
    TAPS 16  FAIL  0.43 s  no FIGURE solve_cycles
    solve-taps: 1 run(s) failed
    solve-taps failed on both bad inputs, as it should

Notes
-----

Every log has one warning, ``rtl/reacq_solver.sv:234: warning: violation: unique case: no
item matches``. It comes from the first solver clock edge at 1 ns, where the reset is still
unknown in four states, so the state register is X there. Verilator runs in two states and
does not see it.

Not run: solves with other ``SWEEPS`` values at these counts, since the workload cannot set
them without a change to the testbench. The one-sweep lengths in the mutant record agree with
the schedule (22,912, 38,300 and 57,408). The other testbench runs at 12 and 16 taps were not
run either, because the committed cases are generated for 20 taps. The sign-off goal still
reports the scaled 38,533, because its rule is locked.
