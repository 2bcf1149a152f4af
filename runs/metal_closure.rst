Release 1.4 closure: metal-only change of GUARD
===============================================

Release 1.4 (``apolda_sic_metal``) makes a write to ``GUARD`` take ``HANGOVER`` only with bit
23 set, and the change is made in metal only on release 1.3's final database (plan, Metal-only
change). The stage ``flow/metal_eco.tcl`` rewires three spares and routes the touched nets
again, and it takes 38 s. Every run below started from release 1.3's final DEF ``0e1c05be``
of the clean build of ``f4fbbab``, and each gave the same layout, final DEF ``95c57f9c``.

Runs
----

1. Query alone (``make metal-query``, flow of ``9ef7efa`` and the working tree): the port
   buffer ``port_buffer3470`` drives ``port_net3470``, which reaches the D pins of the four
   ``HANGOVER`` image registers through 22 gates and nothing else. On release 1.0's final
   database the query stopped as it should (``make metal-query-fails``)::

      metal: pstrb[2] has 0 loads, where the cut needs exactly one port buffer

2. The stage and the final stage (``make metal-final``, committed as ``f11d035``). Cluster
   ``c00_r01``, 5.1 um from the registers' centre, gave ``inv_0``, ``inv_1`` and ``nor2_0``.
   dont_touch was cleared on those three and set again, and the other 925 spares kept it. The
   router's checker read 0 markers, and no timing check failed at SS or FF, so no hold buffer
   was needed. ``signoff run --only frozen`` with its own ``--out``: 6 of 6 kept, 0 cells added,
   removed, moved or resized, 7 nets rerouted.
3. ``signoff run --only`` of every layout check (22 groups, ``-j 8``, 22 min 46 s, own
   ``--out``): all passed, electrical and equivalence with the reference netlist of the
   patched RTL among them.
4. First release run, ``signoff run signoff/apolda_sic_metal.toml --release -j 12`` on the
   build of ``662d862`` (38 min 38 s): SIGNOFF FAIL, 29 passed. The design check failed
   (``bench/runs: 14 runs (at most 12)``), since the bench listed its two new runs on their
   own, and the record check had no row for the design yet. Every other check passed, the
   bench, mutants, gate-level simulation and DRC among them. ``1f2f850`` makes the two new
   runs the second parts of ``resets`` and ``short_reset``.
5. ``make metal-checks``: the first run stopped at the reset check, which wanted a synthesized
   netlist in the release's folder (fixed in ``d4ff903``: release 1.3's, whose cells the layout
   keeps). The second run passed every project check (below), and the scan capture bench, run
   again on release 1.4's own RTL (``3a2d801``), passed from all three start states.
6. Whole sign-off run with ``--record`` on the build of ``1f2f850`` (``-j 12``, 42 min 36 s):
   SIGNOFF PASS, 30 passed, 18 figures written to ``runs/signoff.csv``.
7. Release run on the build of ``6d89e49``: SIGNOFF PASS, 31 passed, record 20 of 20 (41 min 54 s).
8. CI (``.ci/run``) on a clean clone of ``09b19c5``, alone on the machine: 20 of 20 steps
   passed in 963 s (16 min 3 s). The longest chains were the release 1.4 function checks
   (841 s) and the model chain ending in the bench's bad input (858 s, most of it the
   testbench build). The checks of released RTL and benches that left CI passed in ``make
   signoff-side-checks`` (35 min 34 s on three cores, beside the other runs).
9. Trial of the stage's hold-buffer path, not part of the release, on ``95327f4`` with release
   1.3's final database of the same build, into a folder of its own (about 30 s with four threads; run twice, with the same 10_eco DEF ``0535727d``)::

      make METAL_FLOW=build/metal/hold_trial/flow METAL_HOLD_BUFFERS=spare_c00_r01_buf_0 \
          PLACE_THREADS=4 PLACE_CPUS=8-11 build/metal/hold_trial/flow/10_eco.odb

   The named spare buffer went in series ahead of the ``pwdata[23]`` inverter, dont_touch was
   cleared and set again on four spares and kept by the other 924, eight nets were routed again
   (the buffer's former input tie among them) with 0 router markers, and both modes passed at
   SS and FF. Hold through ``pwdata[23]`` at FF rose from +45.1 to +54.3 ps. Only the stage was
   run: its final stage, the frozen check and sign-off were not run on the trial.

   .. code-block:: text

      rewired spare_c00_r01_buf_0: A=pwdata[23] Y=metal_pwdata23_hold0
      rewired spare_c00_r01_inv_0: A=metal_pwdata23_hold0 Y=metal_pwdata23_n
      router checker: 0 markers
      func ss hold through pwdata[23]: +127.3 ps
      func ff hold through pwdata[23]: +54.3 ps

Lines from the stage's report (``build/metal/flow/reports/10_metal.txt``):

.. code-block:: text

   rewired spare_c00_r01_inv_0: A=pwdata[23] Y=metal_pwdata23_n
   rewired _084733_: A1=metal_hangover_write
   rewired spare_c00_r01_inv_1: A=port_net3470 Y=metal_pstrb2_n
   rewired spare_c00_r01_nor2_0: A=metal_pwdata23_n B=metal_pstrb2_n Y=metal_hangover_write
   router checker: 0 markers
   func ff hold pclk: +14.6 ps
   func ss hold through pwdata[23]: +110.8 ps
   func ff hold through pwdata[23]: +45.1 ps
   func ss setup through pwdata[23]: +5381.9 ps
   shift ff hold scan_clk: +10.7 ps

The used spares (``build/metal/flow/used_spares.txt``):

.. code-block:: text

   spare_c00_r01_inv_0 INVx1_ASAP7_75t_L A=pwdata[23] Y=metal_pwdata23_n
   spare_c00_r01_inv_1 INVx1_ASAP7_75t_L A=port_net3470 Y=metal_pstrb2_n
   spare_c00_r01_nor2_0 NOR2x1_ASAP7_75t_L A=metal_pwdata23_n B=metal_pstrb2_n Y=metal_hangover_write

ECO report
----------

``make metal-eco-report`` compares the final GDS with release 1.3's, layer by layer:

.. code-block:: text

   layers that differ from the start (build/spares/flow/final.gds against build/metal/flow/final.gds):
      20/0   M2 drawing          28 shapes    0.1156 um2 in (8.851 23.868) - (11.327 29.826) um
      21/0   V1 drawing          28 shapes    0.0091 um2 in (8.874 23.868) - (11.322 29.826) um
      25/0   V2 drawing          44 shapes    0.0143 um2 in (8.856 23.868) - (11.250 29.826) um
      30/0   M3 drawing          20 shapes    0.1290 um2 in (8.856 23.851) - (11.250 29.840) um
      35/0   V3 drawing           5 shapes    0.0022 um2 in (8.856 23.856) - (11.250 29.832) um
      40/0   M4 drawing           9 shapes    0.6735 um2 in (0.000 15.168) - (11.261 29.832) um
      45/0   V4 drawing          12 shapes    0.0069 um2 in (1.968 15.168) - (10.584 29.832) um
      50/0   M5 drawing           6 shapes    0.8084 um2 in (1.968 15.157) - (10.584 29.843) um

   masks to make again (drawing layers that differ): M2 M3 M4 M5 V1 V2 V3 V4

   28 by 14 windows of 9.797 by 9.797 um hold the difference, as (column, row) from the bottom
   left: (0,1) (0,2) (0,3) (1,1) (1,2) (1,3)

The router moved no other net: the seven rerouted nets are the three new ones, ``pwdata[23]``,
``port_net3470`` and the cluster's two tie nets.

Sign-off lines
--------------

From the record run (run 6):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=76.473 period_ns=0.833 setup_slack_ns=0.025573 hold_slack_ns=0.010259 ...
   SIGNOFF PASS apolda_sic_metal: 30 passed; not applicable: antenna, levels, faults, record

``make metal-checks`` on the final layout:

.. code-block:: text

   SCAN SHIFT PASS: 2048 bits through 8 chains
   RESET STATE PASS
   CLOCK TARGETS PASS
   vt_share: PASS SLVT is 9.9% of 60470 cells, limit 25%
   floorplan check: PASS
   PASS used: 3 spares rewired as listed, spare_c00_r01_inv_0 (A Y), spare_c00_r01_inv_1 (A Y), spare_c00_r01_nor2_0 (A B Y); the other 925 spares with every pin as in the reference
   spare check: PASS
   the metal spare check failed on both bad inputs, as it should
   lef_notch: PASS
   the LEF comparison failed on a moved VDD strap, as it should
   the metal-only stage's query failed on release 1.0's layout, as it should

The spare check's bad inputs failed as they should. Release 1.3's layout under the used list
gave 7 faults, one for each listed pin, such as ``FAIL used: spare_c00_r01_inv_0/A is on
spare_c00_r01_hi, not on pwdata[23] as the used list gives``. The copy with the first spare
off the list put to use gave ``FAIL used: spare_c00_r00_nand2_0 is not on the used list but
its A moved from spare_c00_r00_hi to net5559``, which names the spare that the copy changed.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are from the clean build of ``f4fbbab``, release 1.4's from runs 5
and 6.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, SS
     - +25.6 ps
     - +25.6 ps
   * - hold, FF
     - +10.3 ps
     - +10.3 ps
   * - insertion, SS / FF
     - 265.5 to 302.4 ps / 158.0 to 182.2 ps
     - 265.5 to 302.4 ps / 158.0 to 182.2 ps
   * - skew, SS / FF (limit 80 ps)
     - 37.0 ps / 24.2 ps
     - 37.0 ps / 24.2 ps
   * - gates against the plan (limit 25 ps)
     - -10.7 to +10.9 ps
     - -10.7 to +10.9 ps
   * - enables, worst setup SS / hold FF
     - +258.9 / +100.7 ps
     - +258.9 / +100.7 ps
   * - ``core_clk`` port registers from the mean, SS (limit 41.6 ps)
     - 5.4 ps
     - 5.4 ps
   * - SLVT share (project script)
     - 9.9% of 60,470 cells
     - 9.9% of 60,470 cells
   * - static IR drop
     - 0.95%
     - 0.95%
   * - power, workload at TT
     - 76.5 mW
     - 76.5 mW
   * - cell area (sign-off)
     - 8,899 um2
     - 8,899 um2
   * - wire length, vias
     - 316,601 um, 598,544
     - 316,642 um, 598,555
   * - reference netlist (``synth_cells``)
     - 52,476 (the grade's synthesis)
     - 52,302 (the patched RTL's synthesis, not laid out)

Nothing that the targets measure moved beyond 0.01 ps, because the change adds 41 um of wire
and 11 vias on a ``pclk`` path with 5.4 ns to spare. The reference netlist of the patched RTL
has 174 fewer cells than the grade's: synthesis of a changed input takes other choices, and
that netlist only serves the equivalence check.

DRC
---

The windows that hold the changed wires are (0,1), (0,2), (0,3), (1,1), (1,2) and (1,3). The
sign-off draws 79 of the 392 windows by seed, and cuts all of its windows in its first two
minutes, so each seed's draw was read with ``checks/drc_windows.py`` once cut, and a draw that
added none of the six was stopped there. Seeds 2, 3 and 4 ran to the end, with four threads
each and each in its own ``--out`` (1,309 s, 1,326 s and 2,565 s, the last beside other runs):
each passed with 0 judged markers. Between them they judged (0,1), (0,2), (0,3), (1,2) and
(1,3). Seeds 5 to 36 were stopped after the cut, and none of them drew (1,1), nor did the
release run's default draw.

``checks/drc_windows.py`` on the release run's default draw and seeds 2 to 4 (rows from the
top, ``#`` judged; column 0 is the left edge, and the change sits in rows 1 to 3 of it and the
next column):

.. code-block:: text

   cells   228 windows,  152 judged,   76 not judged
   wiring   52 windows,    0 judged,   52 not judged
   empty   112 windows,    0 judged,  112 not judged
   judged 152 of 392 windows (38.8%)
   wwwwwwwwwwwww#
   wwwwwwwwwwwww.
   wwwwwwwwwwwww#
   wwwwwwwwwwwww.
   .#..##.#.#....
   .##.#####.##..
   #############.
   .#############
   #.##############....#..#...#
   .#...###################....
   ####.###############.##....#
   ###.###.###.#.##########....
   #....#.###.#############....
   .........#####...#######....

The same seeds drew the same 152 windows on release 1.3, so the draw depends on the seed and
the die, not on the wiring.

Window (1,1) holds 0.8 um of the ``pwdata[23]`` route on M4 at x = 9.797 to 10.595 um, one V4
and the foot of an M5 segment, the part of that route that crosses from window (0,1) into
column 1. It was not judged.

What failed or went unchecked
-----------------------------

- Window (1,1), which holds one V4 and short M4 and M5 pieces of the new ``pwdata[23]`` route,
  was not drawn by any of 36 seeds and is not judged by DRC.
- The runs above used a build whose layouts of releases 1.0 to 1.3 are those of the clean build
  of ``f4fbbab``. ``make signoff`` of all five designs from a clean checkout ran later, on
  ``d2e5e9e``, and gave SIGNOFF PASS for each with the same final DEFs (clean builds record).
- The stage times the whole block but reports the new path's slack only through
  ``pwdata[23]``. The path through the buffered ``pstrb[2]`` net is timed with the rest.
- The hold-buffer path (``METAL_HOLD_BUFFERS``) was not needed by the release. It was run once as
  a trial of the stage alone (run 9); its final stage, frozen check and sign-off were not run.
