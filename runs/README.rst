Runs
====

Each row is a run that decided something. Slack is setup at SS in ``func`` with 5% OCV
and the specification's uncertainty, in ps. Before the clock tree is built the clocks
are ideal and the wires are estimated from the placement. Area is the cell area
without macros. For routed runs the slack is the sign-off command's, on extracted
wires, worst over the modes and corners; DRC is the deck's judged markers.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis at 12, 16 and 20 taps
     - ``e119ef9``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,218 / 10,016 / 10,787 um2
     - `sizing <sizing_taps.rst>`_
   * - placement at 16 taps
     - ``9f85372``
     - detailed placement
     - +64.0
     - 0
     - not timed
     - not routed
     - not routed
     - 45,098 cells
     - `sizing <sizing_taps.rst>`_
   * - placement at 20 taps
     - ``f69df3e``
     - detailed placement
     - +61.3
     - 0
     - not timed
     - not routed
     - not routed
     - 8,230 um2, 52,597 cells
     - `placement <placement_20_taps.rst>`_
   * - routed, layout of ``2a53820``, whole sign-off run
     - ``2a53820``
     - GDS, sign-off FAIL
     - +33.0
     - 0
     - -34 (shift)
     - 0
     - 3,420
     - 8,535 um2
     - `routed <signoff_routed.rst>`_
   * - routed, power grid with M5 straps over the macros, whole sign-off run
     - ``93e2117``
     - GDS, sign-off FAIL (drc only)
     - +29.8
     - 0
     - +11.3
     - 0
     - 13
     - 8,576 um2
     - `routed <signoff_routed.rst>`_
   * - routed, M5 straps with at most six cut rows, whole sign-off run (power on M5, against the specification)
     - ``82a09bf``
     - GDS, SIGNOFF PASS, floorplan check FAIL (layers)
     - +35.1
     - 0
     - +5.6
     - 0
     - 0 (79 of 392 windows)
     - 8,558 um2, 56,623 cells
     - `routed <signoff_routed.rst>`_
   * - routed, macro stacks from M9 without M8 straps, whole sign-off run
     - ``737ef86``
     - GDS, SIGNOFF PASS
     - +30.9
     - 0
     - +8.1
     - 0
     - 0 (79 of 392 windows)
     - 8,517 um2, 56,306 cells
     - `routed <signoff_routed.rst>`_
   * - ``make signoff`` from a clean checkout, outline pinned
     - ``c4be48a``
     - GDS, SIGNOFF PASS, project checks PASS
     - +30.9
     - 0
     - +8.1
     - 0
     - 0 (79 of 392 windows)
     - 8,517 um2, 56,306 cells
     - `clean checkout <signoff_clean.rst>`_
   * - clock trunk trials, flow final stage only
     - ``c4be48a`` to ``8309c18``
     - GDS
     - +24.9 to +29.0
     - 0
     - +2.2 to +12.0
     - 0
     - router 0
     - n/a
     - `trunk latency <trunk_latency.rst>`_
   * - trunk rework, ECO stage, views, whole sign-off run on the staged layout
     - ``8309c18``
     - GDS, SIGNOFF PASS
     - +33.6
     - 0
     - +5.8
     - 0
     - 0 (79 of 392 windows)
     - 8,612 um2, 57,399 cells
     - `clean checkout <signoff_clean.rst>`_
   * - ``make signoff`` from a clean checkout
     - ``6b48207``
     - GDS, SIGNOFF PASS, project checks PASS
     - +33.6
     - 0
     - +5.8
     - 0
     - 0 (79 of 392 windows)
     - 8,612 um2, 57,399 cells
     - `clean checkout <signoff_clean.rst>`_
   * - release 1.0: ``make signoff`` from a clean checkout, then the release run
     - ``8512620``
     - GDS, SIGNOFF PASS, release run SIGNOFF PASS, project checks PASS
     - +33.6
     - 0
     - +5.8
     - 0
     - 0 (79 of 392 windows)
     - 8,612 um2, 57,399 cells
     - `clean checkout <signoff_clean.rst>`_
   * - release 1.1 ECO, cones copied by structure (run 1)
     - working tree of ``6049650``
     - ECO layout routed, not signed off
     - -275.9 (placement wires)
     - -1,334.9
     - not timed
     - 0
     - not run
     - patch of 115 gates
     - `ECO <eco_hangover.rst>`_
   * - release 1.1 ECO, nets proved equal reused, repair left to the ECO stage (runs 2 and 3)
     - working tree of ``6049650``
     - ECO stage FAIL, then 1,093 hold buffers added
     - -262.8, then +5.0
     - 0
     - -19.2 before repair
     - 0
     - not run
     - patch of 91, then 57 gates
     - `ECO <eco_hangover.rst>`_
   * - release 1.1 ECO, fenced repairs of the new paths, whole sign-off run
     - working tree of ``e7486b1``
     - GDS, SIGNOFF PASS, project checks PASS
     - +33.6
     - 0
     - +5.9
     - 0
     - 0 (five draws, about 166 of 392 windows)
     - 8,628 um2, 57,559 cells
     - `ECO <eco_hangover.rst>`_
   * - release 1.1: ``make signoff`` from a clean checkout (both releases), then the release run of 1.1
     - ``b731945``
     - GDS, SIGNOFF PASS for both, release run SIGNOFF PASS, project checks PASS
     - +33.6
     - 0
     - +5.9
     - 0
     - 0 (79 of 392 windows)
     - 8,628 um2, 57,559 cells
     - `clean checkout <signoff_clean.rst>`_
   * - workload solve length at 12, 16 and 20 taps, RTL simulation (``make solve-taps``), 16 taps also on the release 1.1 copy
     - working tree of ``32d1eab``
     - RTL simulation, every run BENCH PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,920 / 40,092 / 60,208 solve cycles at 8 sweeps
     - `solve taps <solve_taps.rst>`_
   * - speed grade: trial synthesis and placement at 833 ps, release 1.1's RTL
     - working tree of ``32d1eab``
     - detailed placement
     - +35.5
     - 0
     - not timed
     - not routed
     - not routed
     - 8,413 um2, 54,575 cells
     - `grade closure <fast_closure.rst>`_
   * - speed grade runs 1 to 3: trunk re-planned, solver gate on the arm, pins from release 1.1's LEF (on release 1.0's RTL by a fault of the grade's make file)
     - working tree of ``098a2b4``
     - GDS, flow final stage
     - +23.5, +28.0, +25.8 (final stage)
     - 0
     - +11.2, +12.6, +9.9 (final stage)
     - 0
     - not run
     - superseded by run 4
     - `grade closure <fast_closure.rst>`_
   * - speed grade run 4, release 1.1's RTL, whole sign-off run (``-j 8``)
     - working tree of ``946c2f1``
     - GDS, SIGNOFF FAIL: the frozen testbench's frames run at 833 ps (G5), record
     - +25.7
     - 0
     - +9.5
     - 0
     - 0 (default draw)
     - 8,792 um2, 59,780 cells
     - `grade closure <fast_closure.rst>`_
   * - speed grade run 4, record run (``-j 12 --record``) and four more DRC draws
     - working tree of ``7cd176a``
     - GDS, SIGNOFF OPEN, open only on the frozen testbench's frames run (G5)
     - +25.7
     - 0
     - +9.5
     - 0
     - 0 (five draws, about 161 of 392 windows)
     - 8,792 um2, 59,780 cells
     - `grade closure <fast_closure.rst>`_
   * - release 1.2: ``make signoff`` from a clean checkout (three designs), then the release run of the grade
     - ``26f6dd6``
     - GDS; SIGNOFF PASS for releases 1.0 and 1.1, SIGNOFF OPEN for the grade, release run of the grade SIGNOFF FAIL (G5); project checks PASS
     - +25.7 (grade)
     - 0
     - +9.5 (grade)
     - 0
     - 0 (79 of 392 windows)
     - 8,792 um2, 59,780 cells (grade)
     - `clean checkout <signoff_clean.rst>`_
   * - testbench phase sweep: every run at 21 core_clk periods from 0.800 to 0.960 ns, releases 1.0 and 1.1 (G5)
     - ``6081559``
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 504 runs, 0 failed
     - `phase sweep <phase_sweep.rst>`_
   * - release 1.2 signed off: ``make signoff`` from a clean checkout (three designs), then the release run of each, side by side
     - ``6081559``
     - GDS; SIGNOFF PASS for all three in the whole run and in the release run; project checks PASS
     - +25.7 (grade)
     - 0
     - +9.5 (grade)
     - 0
     - 0 (79 of 392 windows)
     - 8,792 um2, 59,780 cells (grade)
     - `clean checkout <signoff_clean.rst>`_
   * - speed grade mutant draws, seeds 11, 23 and 37
     - working tree of ``c96a1ba``
     - mutant check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 each; no new survivor
     - `mutants <mutants.rst>`_
   * - speed grade DRC draws after sign-off, seeds 6 to 31
     - layout of ``6081559``
     - drc group
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (27 draws in all, 207 of 392 windows)
     - n/a
     - `grade closure <fast_closure.rst>`_
   * - release 1.3 run 1: 56 spare clusters after the first global placement, whole sign-off run (``-j 12``)
     - ``603b4ff``
     - GDS; 30 passed, record failed (no row yet); spare check failed on reach (51.4 um)
     - +35.7
     - 0
     - +12.9
     - 0
     - 0 (79 of 392 windows)
     - 8,918 um2
     - `spares closure <spares_closure.rst>`_
   * - release 1.3 run 2: 58 clusters (squares of 10% rows), flow and project checks
     - ``54262a1``
     - GDS; project checks PASS, six spare flops off their registers' clock; record run stopped
     - +16.5 (eco stage)
     - 0
     - +1.5 (eco stage)
     - 0
     - not run
     - n/a
     - `spares closure <spares_closure.rst>`_
   * - release 1.3 run 3: timing-driven placement ahead of the spares, clocks by the eight nearest registers
     - working tree of ``67b3974``
     - GDS; no spare flop on pclk (design review S2), not signed off
     - +23.6 (eco stage)
     - 0
     - +9.8 (eco stage)
     - 0
     - not run
     - n/a
     - `spares closure <spares_closure.rst>`_
   * - release 1.3 run 4: second flop on its cluster's gate branch or pclk, record run (``-j 12 --record``)
     - ``2c3c4eb``
     - GDS; SIGNOFF PASS, 30 passed; project checks PASS
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (79 of 392 windows)
     - 8,899 um2, 60,470 cells
     - `spares closure <spares_closure.rst>`_
   * - release 1.3 DRC draws, seeds 2 to 4
     - layout of ``2c3c4eb``
     - drc group
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (4 draws in all, 152 of 392 windows)
     - n/a
     - `spares closure <spares_closure.rst>`_
   * - release 1.3 clean build (``make signoff``, four designs) and release run
     - ``f4fbbab``
     - GDS; SIGNOFF PASS for all four, project checks PASS; ``--release`` SIGNOFF PASS, 30 passed
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (default draw)
     - 8,899 um2, 60,470 cells
     - `clean builds <signoff_clean.rst>`_
   * - release 1.4 metal-only stage (``make metal-final``), frozen and layout checks by ``--only``
     - ``f11d035``
     - GDS; frozen 6 of 6, 0 cells changed, 7 nets rerouted; 22 layout groups PASS
     - +25.6
     - 0
     - +10.3
     - 0
     - not run
     - 8,899 um2, 60,470 cells
     - `metal closure <metal_closure.rst>`_
   * - release 1.4 first release run
     - ``662d862``
     - GDS; SIGNOFF FAIL, 29 passed (design: 14 bench runs where 12 are allowed; record: no row)
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (79 of 392 windows)
     - 8,899 um2, 60,470 cells
     - `metal closure <metal_closure.rst>`_
   * - release 1.4 DRC draws, seeds 2 to 4 (seeds 5 to 36 stopped after their cut)
     - layout of ``f11d035``
     - drc group
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (4 draws in all, 152 of 392 windows, 5 of the 6 that hold the change)
     - n/a
     - `metal closure <metal_closure.rst>`_
   * - release 1.4 record run (``-j 12 --record``) and ``make metal-checks``
     - ``1f2f850``
     - GDS; SIGNOFF PASS, 30 passed; project checks PASS
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (79 of 392 windows)
     - 8,899 um2, 60,470 cells
     - `metal closure <metal_closure.rst>`_
   * - release 1.4 release run (``--release -j 12``)
     - ``6d89e49``
     - GDS; ``--release`` SIGNOFF PASS, 31 passed, record 20 of 20
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (79 of 392 windows)
     - 8,899 um2, 60,470 cells
     - `metal closure <metal_closure.rst>`_
   * - release 1.4 clean build (``make signoff``, five designs)
     - ``95327f4``
     - GDS; SIGNOFF PASS for releases 1.0 to 1.3, project checks PASS; release 1.4 SIGNOFF FAIL, 26 passed (no reference netlist built)
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (default draw)
     - 8,899 um2, 60,470 cells
     - `clean builds <signoff_clean.rst>`_
   * - release 1.4 in the same clone after the fix (``make metal-signoff``)
     - ``982ed97``
     - GDS; SIGNOFF PASS, 30 passed, record 20 of 20; project checks PASS
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (79 of 392 windows)
     - 8,899 um2, 60,470 cells
     - `clean builds <signoff_clean.rst>`_
   * - all five releases from a clean checkout without a break (``make signoff``, 4 h 4 min)
     - ``d2e5e9e``
     - GDS; SIGNOFF PASS for releases 1.0 to 1.4 (29, 30, 30, 30, 30 passed), record 20 of 20 each; project checks PASS
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (default draw)
     - 8,899 um2, 60,470 cells
     - `clean builds <signoff_clean.rst>`_
   * - release 1.4 release run on that clean build (``--release -j 12``, 38 min 11 s)
     - ``d2e5e9e``
     - GDS; ``--release`` SIGNOFF PASS, 30 passed (lock not applicable in the clone), record 20 of 20
     - +25.6
     - 0
     - +10.3
     - 0
     - 0 (default draw)
     - 8,899 um2, 60,470 cells
     - `clean builds <signoff_clean.rst>`_
   * - release 1.5, first patch, layout and views (``make resets-final resets-views``)
     - ``205a3d1`` (working tree)
     - GDS; flow ECO stage met; port comparison FAIL on ``presetn`` (bound on the synchronizer's pins)
     - +22.1 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - not run
     - not measured
     - `reset repair closure <resets_closure.rst>`_
   * - release 1.5, copy from the synchronizer's first stage (trial), ``--only logic,timing``
     - working tree, not committed
     - GDS; crossings FAIL (first stage feeds two flops)
     - +19.4 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - not run
     - not measured
     - `reset repair closure <resets_closure.rst>`_
   * - release 1.5 record runs (three ``--record --only`` runs, ``-j 12``)
     - layout of ``205a3d1``, bench of ``5a05999``
     - GDS; every check PASS across the three runs (goals needed the bench's figures in the same run); 18 figures recorded
     - +34.2
     - 0
     - +12.1
     - 0
     - 0 (79 of 392 windows)
     - 8,907 um2, 60,437 cells
     - `reset repair closure <resets_closure.rst>`_
   * - all six releases from a clean checkout (``make signoff``, 2 h 33 min), release 1.5 as its release run
     - ``74c7d0e``
     - GDS; SIGNOFF PASS for releases 1.0 to 1.5 (29, 30, 30, 30, 30, 30 passed), record 20 of 20 each; project checks PASS
     - +34.2
     - 0
     - +12.1
     - 0
     - 0 (default draw; 151 of 392 windows with seeds 2 to 4)
     - 8,907 um2, 60,437 cells
     - `clean builds <signoff_clean.rst>`_
