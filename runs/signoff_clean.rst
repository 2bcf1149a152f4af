Sign-off from a clean checkout and release 1.0
==============================================

Each run below is ``make signoff`` in a fresh clone with an empty build folder: synthesis,
every layout stage to GDS, the hand-off views, the whole sign-off run
(``signoff run signoff/apolda_sic.toml -j 12``, both modes at SS, TT and FF) and then the
project's own checks (``make checks floorplan-check lef-check``). Thread counts are pinned
in the Makefile (4 for synthesis and the light stages, 8 for placement, tree and routing, 12
for the sign-off command).

.. list-table::
   :header-rows: 1

   * - commit
     - what changed
     - wall time
     - verdict
     - setup / hold (ps)
     - project checks
   * - ``c4be48a``
     - outline pinned in the Makefile, die-area goal in the limits
     - 17 min 37 s
     - SIGNOFF PASS, 28 passed
     - +30.9 / +8.1
     - all PASS
   * - ``6b48207``
     - trunk rework, ECO stage, hand-off views
     - 20 min 16 s
     - SIGNOFF PASS, 29 passed
     - +33.6 / +5.8
     - all PASS
   * - ``8512620`` (release 1.0)
     - mutant proof and SRAM enable checks, integration notes
     - 18 min 55 s
     - SIGNOFF PASS, 29 passed
     - +33.6 / +5.8
     - all PASS

Repeatability
-------------

The clean rebuild of ``c4be48a`` gave exactly the figures of the staged run of ``737ef86``,
whose stages had been rerun from the power grid on: the record check passed on all 20
figures, and ``runs/signoff.csv`` was left unchanged. The flow final stage matched too
(setup +25.7 ps, hold +8.0 ps, the same gate latencies). So no stage depended on anything
outside the checkout, and the pinned thread counts made the runs repeat. The pinned die
height gives the same outline as the derived one (the sizing now reads 136.99 um, which the
row grid rounds to 137.16 um).

The clean rebuild of ``6b48207`` repeated the staged run of the same flow (``8309c18`` with
its later final-stage report) figure for figure, and the committed LEF and Liberty views
equalled the built ones. The release build of ``8512620`` repeated it again.

Margins
-------

Worst hold
  +5.8 ps at FF, in both modes, from ``u_cancel_filter.u_lms_update.delta_low[11]`` to the
  scan input of ``u_cancel_filter.hold[2][0][12]``, a path of scan chain stitching. The hold
  repair aims at 10 ps (15 ps at global route), and detailed routing took the rest, so it is
  not left there on purpose. The ECO stage repairs only failing checks, and none failed. On
  ``c4be48a`` the worst hold was +8.1 ps at FF in both modes, from
  ``u_reacq_solver.set_rd_addr[2]`` to the address input of the set B receive macro: the
  solver gate, 20 ps early, launched it, and the SRAM's typical view asks 50 ps of hold.

Clock skew figure of the command
  The command's ``clock_skew_ns`` is the widest spread of clock arrivals over its modes,
  corners and clocks. On ``c4be48a`` it was 93.6 ps: ``scan_clk`` in ``shift`` at SS, from
  ``u_config_sync.u_core_reset_pclk.stage1`` (pclk domain, 250.8 ps) to
  ``u_cancel_filter.group_lane[0].u_multiplier.im_high[9]`` (344.4 ps). In ``shift``
  scan_clk drives both roots, and the pclk tree is balanced from its own pin. Across
  ``core_clk`` alone in ``func`` the same run read 26.3 ps over the registers, and the
  project's check 32.2 ps with the macros. On the release layout the figure is 67.8 ps,
  again ``scan_clk`` in ``shift`` at SS (285.0 to 352.8 ps). Shift hold is met across it:
  +30.1 ps at SS, +14.7 ps at TT and +5.8 ps at FF.

Gate latency
  The solver gate's cause and fix are in `trunk_latency.rst <trunk_latency.rst>`_. The
  project's clock check reads the gates at -11.3, +7.0, +6.0 and -2.6 ps from the plan.

CI time
  ``.ci/run`` on a clean clone of ``6b48207`` took 6 min 34 s (8 steps). On a clean clone of ``8512620`` it took 10 min 1 s for its 10 steps: the sign-off
  function checks 161 s, the SRAM enable checks 129 s, the early run 122 s, the mutant proof
  109 s, the equivalence 24 s and the flow to detailed placement 39 s.

Release run
-----------

``signoff run signoff/apolda_sic.toml -j 12 --release --out build/signoff-release`` on the
build of ``8512620``, after ``make signoff``, took 15 min 33 s and gave SIGNOFF PASS with no
item open. Lock is not applicable there, since the locked limits are found only beside the
project's own checkout; CI's function step compares them.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  crossings    8 of 8 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 150 s
    PASS  electrical   13 of 13 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  slack        42 of 42 items passed, 178 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  macros       11 of 11 items passed, 380 s
    PASS  bench        17 of 17 items passed, 486 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  constrained  19 of 19 items passed, 614 s
    PASS  clocks       13 of 13 items passed, 614 s
    PASS  sdc          22 of 22 items passed, 614 s
    PASS  exceptions   3 of 3 items passed, 614 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  power        5 of 5 items passed, 630 s
    PASS  drc          3 of 3 items passed, 677 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 748 s
    PASS  rtl          7 of 7 items passed, 924 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS apolda_sic: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Excerpts of the sign-off report of ``8512620``
----------------------------------------------

::

    slack    setup/func/SS              0.033613 ns (at least 0), u_cancel_filter.u_lms_update.x_low[2]$_DFF_P_/QN to u_cancel_filter.u_lms_update.u_multiplier_
    slack    hold/func/FF               0.005795 ns (at least 0), u_cancel_filter.u_lms_update.delta_low[11]$_DFF_P_/QN to u_cancel_filter.hold[2][0][12]$_SDFFE
    slack    hold/shift/FF              0.005795 ns (at least 0), u_cancel_filter.u_lms_update.delta_low[11]$_DFF_P_/QN to u_cancel_filter.hold[2][0][12]$_SDFFE
    slack    hold/shift/SS              0.030098 ns (at least 0), scan_in[7] to u_config_sync.settings_word[1]$_DFFE_PP_/SI
    slack    output_hold/func/FF        0.05369 ns (at least 0), u_cancel_filter.out_tdata[8]$_SDFFE_PP0P_/QN to out_tdata[8]
    ir       drop/VDD                   0.83857 % (at most 2), 5.87 mV at u_snapshot_unit.u_set_a_tx_lo.u_macro (7.26, 113.28)
    ir       drop/VSS                   0.67829 % (at most 2), 4.75 mV at u_snapshot_unit.u_set_a_rx_lo.u_macro (33.98, 112.896)
    drc      deck                       ran 258 rules; markers in build/signoff/apolda_sic/drc/violations.txt
    clocks   port_skew/func/SS/core_clk 0.0031766 ns (at most 0.04705), u_stream_input.rx_data_q[9]$_DFF_P_/CLK at 0.33, mean 0.3331; 0 of 84 port registers ove
    clocks   slew/func/TT               31.726 ps (at most 60), u_reacq_solver.u_file[8][1]$_DFFE_PP_/CLK; 0 of 8420 pins over
    lvs      opens                      0 of 63470 nets open
    coverage lines                      100 % (at least 90), 1030 of 1030 covered
    coverage branches                   98.753 % (at least 90), 396 of 401 covered
    mutants  all                        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants  control                    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    power    total                      67.36 mW on the run test=workload, mode func, corner TT
    rebuilt  views/apolda_sic.lef       equals build/views/apolda_sic.lef
    goals    die_area_um2/max           37626 (at most 37626)

What the figures rest on
------------------------

- The DRC deck ran on 79 of the die's 392 windows; the others were not checked.
- The SRAMs are black boxes with typical timing views. Their power is the Liberty tables'
  13.4 mW plus the specification's 3 mW for each of the nine, so the power and the drop are
  estimates.
- ASAP7 has no LVS deck: metal and vias were traced to the cells' pins, and no device was
  extracted.
- The rtl check proved 7,108 of 8,423 registers' next states equal to the RTL and compared
  the rest over 64 random runs of 20,000 cycles with no difference. The equivalence job of
  CI proves the placed netlist equal to the RTL in full.
- The sign-off draw still lists mutants 20 and 104 as survivors. Mutant 104 is proved to
  change no output (``make mutant-proof``), and mutant 20 is caught by the SRAM enable checks
  (``make ram-enables-fails``), both outside the command's testbench.

Release 1.1 from a clean checkout
---------------------------------

``make signoff`` in a fresh clone of ``b731945`` with an empty build folder rebuilt release 1.0
to GDS and its views, then the release 1.1 ECO on that layout and its views, and ran both
sign-off configurations and both sets of project checks. It took 50 min 55 s, with ``.ci/run``
running on the same machine for the first 22 minutes.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - project checks
   * - ``signoff/apolda_sic.toml`` (release 1.0)
     - SIGNOFF PASS, 29 passed, record 20 of 20
     - +33.6 / +5.8
     - all PASS
   * - ``signoff/apolda_sic_hangover.toml`` (release 1.1)
     - SIGNOFF PASS, 30 passed, record 20 of 20, frozen 6 of 6 kept, goals 10 of 10
     - +33.6 / +5.9
     - all PASS (scan shift through 8 chains, reset state, clock targets, SLVT 2.2%,
       floorplan and chains, LEF read-back)

Both layouts gave exactly the figures of the staged builds: release 1.0 those of ``8512620``,
and release 1.1 those of the staged ECO run recorded in ``runs/signoff.csv``.

``signoff run signoff/apolda_sic_hangover.toml -j 12 --release --out build/signoff-release-1.1``
on that build then took 20 min 30 s and gave ``SIGNOFF PASS apolda_sic_hangover: 30 passed;
not applicable: lock, antenna, levels, faults``, with no item open. Lock is not applicable
beside a fresh clone, as for release 1.0, and CI's function steps compare it.

Excerpts of the sign-off report of release 1.1 (``b731945``)::

    slack    setup/func/SS              0.033612 ns (at least 0), u_cancel_filter.u_lms_update.x_low[2]$_DFF_P_/QN to u_cancel_filter.u_lms_update.u_m
    slack    hold/func/FF               0.00591 ns (at least 0), u_cancel_filter.u_lms_update.delta_low[11]$_DFF_P_/QN to u_cancel_filter.hold[2][0][1
    slack    hold/shift/SS              0.030061 ns (at least 0), scan_in[7] to u_config_sync.settings_word[1]$_DFFE_PP_/SI
    ir       drop/VDD                   0.83857 % (at most 2), 5.87 mV at u_snapshot_unit.u_set_a_tx_lo.u_macro (7.26, 113.28)
    frozen   placement                  0 changes
    frozen   clock_tree                 0 changes
    equiv    registers                  8435 of 8435 registers' next states proved equal to the synthesised netlist
    goals    cells_added                189 (at most 275)
    goals    cells_removed              29 (at most 72)
    goals    cells_resized              0 (at most 0)
    goals    cells_moved                0 (at most 0)
    goals    nets_rerouted              339 (at most 366)
    mutants  all                        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants  control                    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    rebuilt  views/hangover/apolda_sic.lef equals build/eco/hangover/views/apolda_sic.lef
    coverage lines                      100 % (at least 90), 1038 of 1038 covered
    power    total                      67.38 mW on the run test=workload, mode func, corner TT

The frozen items pass with the 29 removed cells and 20 changed clock sinks that ``except``
names. The CI run on a clean clone of ``b731945`` passed its 11 steps in 21 min 38 s beside
this build.

Release 1.2 speed grade from a clean checkout
---------------------------------------------

``make signoff`` in a fresh clone of ``26f6dd6`` with an empty build folder rebuilt release 1.0
to GDS and its views, the release 1.1 ECO and its views, and the speed grade from its own
synthesis at 833 ps to its views, and ran the three sign-off configurations and the three sets
of project checks. It took 87 min 16 s and ended with exit 0, with ``.ci/run`` running on the
same machine twice during it (clones of ``26f6dd6`` and ``eee7c75``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - project checks
   * - ``signoff/apolda_sic.toml`` (release 1.0)
     - SIGNOFF PASS, 29 passed, record 20 of 20
     - +33.6 / +5.8
     - all PASS
   * - ``signoff/apolda_sic_hangover.toml`` (release 1.1)
     - SIGNOFF PASS, 30 passed, record 20 of 20
     - +33.6 / +5.9
     - all PASS, with the scan capture bench
   * - ``signoff/apolda_sic_fast.toml`` (speed grade)
     - SIGNOFF OPEN, 26 passed, open: bench, coverage, mutants, gatesim (the frozen
       testbench's frames run at 833 ps, design review G5); frozen 5 of 5, goals 7 of 7,
       record 20 of 20
     - +25.7 / +9.5
     - all PASS (scan shift through 8 chains, reset state, clock targets, SLVT 11.9%,
       floorplan and chains against release 1.1's outline, LEF read-back, LEF equal to
       release 1.1's and its bad input, scan capture)

The final DEF and the LEF and Liberty views of releases 1.0 and 1.1 are byte for byte those of
the earlier builds (``f0f5c3d2`` and ``624420b2`` for the two final DEFs by sha256), although
the trunk plan, clock tree, floorplan, final stage and views scripts changed for the grade, so
the grade's settings leave the releases as they were. The grade's final DEF is that of the
staged run 4 (``cad68ea8``), and its views equal the committed ones.

``signoff run signoff/apolda_sic_fast.toml --release -j 12`` on that build then took
16 min 53 s and gave ``SIGNOFF FAIL apolda_sic_fast (not signed off): 26 passed; failed:
bench, coverage, mutants, gatesim; not applicable: lock, antenna, levels, faults``, since a
release run takes no pending row. The grade is not signed off.

Excerpts of the report of that release run::

    slack    setup/func/SS              0.025696 ns (at least 0), u_cancel_filter.operand_x[1][3]$_DFF_P_/QN to u_cancel_filter.group_lane[1].u_multip
    slack    hold/func/FF               0.011185 ns (at least 0), u_reacq_solver.reseed_data[2]$_SDFFE_PP0P_/QN to u_cancel_filter.taps[16][5]$_SDFFE_
    slack    hold/shift/FF              0.00946 ns (at least 0), u_apb_reset_sync.rst_n_sync$_DFF_PN0_/QN to u_config_sync.u_apb_up_sync.stage1$_SDFF_
    ir       drop/VDD                   0.94543 % (at most 2), 6.62 mV at u_snapshot_unit.u_set_a_tx_lo.u_macro (7.26, 113.28)
    frozen   pins                       0 changes
    frozen   layer/M9                   0 changes
    goals    bench_latency_cycles/max   6 (at most 6)
    rebuilt  views/fast/apolda_sic.lef  equals build/fast/views/apolda_sic.lef
    power    total                      76.42 mW on the run test=workload, mode func, corner TT
    equiv    registers                  8435 of 8435 registers' next states proved equal to the synthesised netlist
    bench    run/test=frames,then=hango BENCH FAIL [frames] cycle 941: APB read of 0x014 (drops wrap at 256): got 38000000, expected 39000000
    bench    clock/core_clk             period_ns is 0.833; the runs applied 0.833 ns

``.ci/run`` on a clean clone of ``eee7c75`` passed its 16 steps in 15 min 32 s, beside this
build. The commits after ``26f6dd6`` up to it add the LMS proofs, the grade's bench-offer check,
a line of the interface and records, and change no layout script or configuration.

Release 1.2 signed off: the mended bench, ``6081559``
-----------------------------------------------------

The testbench gained one line for design review G5 (commit ``e91a9dd``): an offer made while
``core_clk`` is high first waits for the falling edge. The five rows of the grade in
``signoff/pending`` were then removed, with the bench-offer copy that had shown the mend
(commit ``6081559``). ``make signoff`` in a fresh clone of ``6081559`` with an empty build
folder took 61 min 52 s (700% CPU on 15 cores, with a phase sweep and a DRC draw of the
grade beside it on other cores for part of the time) and exited 0:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - project checks
   * - ``signoff/apolda_sic.toml`` (release 1.0)
     - SIGNOFF PASS, 29 passed
     - +33.6 / +5.8
     - all PASS
   * - ``signoff/apolda_sic_hangover.toml`` (release 1.1)
     - SIGNOFF PASS, 30 passed
     - +33.6 / +5.9
     - all PASS, with the scan capture bench
   * - ``signoff/apolda_sic_fast.toml`` (speed grade)
     - SIGNOFF PASS, 30 passed; frozen 5 of 5, goals 7 of 7 (latency exactly 6), record 20
       of 20
     - +25.7 / +9.5
     - all PASS (scan shift through 8 chains, reset state, clock targets, SLVT 11.9%,
       floorplan and chains against release 1.1's outline, LEF read-back, LEF equal to
       release 1.1's and its bad input, scan capture)

The final DEFs are byte for byte those of the build of ``26f6dd6`` (sha256 ``f0f5c3d2``,
``624420b2`` and ``cad68ea8``), and the LEF and Liberty views of all three equal the committed
ones, so releases 1.0 and 1.1 are as released and the bench line changed no layout. The record
check needed no new ``--record``: its 20 figures matched.

Then ``signoff run signoff/NAME.toml --release -j 5 --out build/signoff-release/NAME`` ran on
that build for the three configurations side by side, each pinned to five cores:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - release 1.0
     - ``SIGNOFF PASS apolda_sic: 29 passed; not applicable: lock, frozen, antenna, levels, faults``
     - 27 min 9 s
   * - release 1.1
     - ``SIGNOFF PASS apolda_sic_hangover: 30 passed; not applicable: lock, antenna, levels, faults``
     - 35 min 55 s
   * - speed grade
     - ``SIGNOFF PASS apolda_sic_fast: 30 passed; not applicable: lock, antenna, levels, faults``
     - 34 min 41 s

Excerpts of the grade's release report::

    slack    setup/func/SS              0.025696 ns (at least 0), u_cancel_filter.operand_x[1][3]$_DFF_P_/QN to u_cancel_filter.group_lane[1].u_multip
    slack    hold/func/FF               0.011185 ns (at least 0), u_reacq_solver.reseed_data[2]$_SDFFE_PP0P_/QN to u_cancel_filter.taps[16][5]$_SDFFE_
    slack    hold/shift/FF              0.00946 ns (at least 0), u_apb_reset_sync.rst_n_sync$_DFF_PN0_/QN to u_config_sync.u_apb_up_sync.stage1$_SDFF_
    ir       drop/VDD                   0.94543 % (at most 2), 6.62 mV at u_snapshot_unit.u_set_a_tx_lo.u_macro (7.26, 113.28)
    frozen   pins                       0 changes
    frozen   layer/M9                   0 changes
    goals    bench_latency_cycles/max   6 (at most 6)
    power    total                      76.42 mW on the run test=workload, mode func, corner TT
    coverage lines                      100 % (at least 90), 1038 of 1038 covered
    coverage branches                   98.768 % (at least 90), 401 of 406 covered
    mutants  all                        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants  control                    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    bench    run/test=frames,then=hango BENCH PASS
    bench    clock/core_clk             period_ns is 0.833; the runs applied 0.833 ns

and, condensed, from the release reports of releases 1.0 and 1.1::

    apolda_sic           slack setup/func/SS  0.033613 ns    hold/func/FF 0.005795 ns    coverage lines 1030 of 1030, branches 396 of 401    mutants 29 of 30, 19 of 20
    apolda_sic_hangover  slack setup/func/SS  0.033612 ns    hold/func/FF 0.00591 ns     coverage lines 1038 of 1038, branches 401 of 406    mutants 29 of 30, 19 of 20

The default mutant draw of the grade left survivors 20 and 103, as on release 1.1; the draws
with three more seeds are in `runs/mutants.rst <mutants.rst>`_.

Release 1.3 signed off: spare cells, ``f4fbbab``
------------------------------------------------

``make signoff`` ran in a fresh clone of ``f4fbbab`` with an empty build folder, on a machine
that had none of the earlier builds. ``f4fbbab`` holds release 1.3 (``cdec8d0``) and adds only
the README picture's script and its picture, which no stage reads. It took 3 h 16 min 32 s
(20:43 to 23:59 UTC), with a CI run on a clean clone beside it for the first 32 minutes, and
made no ``make: ***`` error line. Each of the four whole sign-off runs ran at ``-j 12``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - project checks
   * - ``signoff/apolda_sic.toml`` (release 1.0)
     - SIGNOFF PASS, 29 passed
     - +33.6 / +5.8
     - all PASS
   * - ``signoff/apolda_sic_hangover.toml`` (release 1.1)
     - SIGNOFF PASS, 30 passed
     - +33.6 / +5.9
     - all PASS
   * - ``signoff/apolda_sic_fast.toml`` (release 1.2)
     - SIGNOFF PASS, 30 passed
     - +25.7 / +9.5
     - all PASS
   * - ``signoff/apolda_sic_spares.toml`` (release 1.3)
     - SIGNOFF PASS, 30 passed; frozen 5 of 5 against release 1.2, goals 7 of 7, record 20 of
       20
     - +25.6 / +10.3
     - all PASS (scan shift 2048 bits through 8 chains, reset state, clock targets, SLVT 9.9%,
       floorplan and chains against release 1.2's outline, spare check and its two bad
       inputs, LEF read-back, LEF equal to release 1.2's and its bad input)

The final DEFs are byte for byte those of the earlier builds: ``f0f5c3d2`` (1.0), ``624420b2``
(1.1), ``cad68ea8`` (1.2) and ``0e1c05be`` (1.3, the layout of the record run of ``2c3c4eb``).
Every run's rebuilt check found the committed LEF and Liberty views equal to the built ones, and
every record check matched its 20 figures, so no row of ``runs/signoff.csv`` changed. The clone
had no change in ``git status`` afterwards.

Then ``signoff run signoff/apolda_sic_spares.toml --release -j 12 --out
build/signoff-release/apolda_sic_spares`` ran on that build, beside the last minutes of ``make
spares-checks``. It took 37 min 46 s and gave ``SIGNOFF PASS apolda_sic_spares: 30 passed; not
applicable: lock, antenna, levels, faults``. Excerpts of its report::

    slack    setup/func/SS              0.025573 ns (at least 0), u_cancel_filter.operand_x[1][19]$_DFF_P_/QN to u_cancel_filter.group_lane[1].u_multi
    slack    hold/func/FF               0.010259 ns (at least 0), spare_c05_r04_flop_local/QN to spare_c06_r04_flop_core/SI
    slack    hold/shift/FF              0.010259 ns (at least 0), spare_c05_r04_flop_local/QN to spare_c06_r04_flop_core/SI
    clocks   port_skew/func/SS/core_clk 0.0053588 ns (at most 0.04165), u_stream_input.tx_data_q[7]$_DFF_P_/CLK at 0.2922, mean 0.2976
    ir       drop/VDD                   0.94543 % (at most 2), 6.62 mV at u_snapshot_unit.u_set_a_tx_lo.u_macro (7.26, 113.28)
    ir       drop/VSS                   0.76486 % (at most 2), 5.35 mV at u_snapshot_unit.u_set_a_rx_lo.u_macro (33.98, 112.896)
    frozen   pins                       0 changes
    frozen   layer/M9                   0 changes
    goals    bench_latency_cycles/max   6 (at most 6)
    power    total                      76.47 mW on the run test=workload, mode func, corner TT
    coverage lines                      100 % (at least 90), 1038 of 1038 covered
    coverage branches                   98.768 % (at least 90), 401 of 406 covered
    mutants  all                        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants  control                    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    bench    clock/core_clk             period_ns is 0.833; the runs applied 0.833 ns

The survivors are mutants 20 and 103, as in release 1.2's draws. The whole sign-off run of
``make signoff`` counts branches with the scan capture bench too (402 of 406, 99.0%); the
release run counts the testbench alone.

``.ci/run`` on a clean clone of ``f4fbbab``, beside the first 32 minutes of this build, passed
its 22 steps in 31 min 37 s. Alone on the machine, ``.ci/run`` on a clean clone of ``76906be``
passed 22 of 22 in 33 min 28 s: the mutant proofs (1,398 s) and then the SRAM enable checks
(601 s) shared cores 8 to 11 in one chain. With the enable checks in a chain of their own on
cores 12 to 14 (``b7ec63e``), a clean clone passed 22 of 22 in 24 min 44 s, alone, with the
mutant proofs (1,475 s) the longest chain. This machine is slower than the one of the record
run: the same whole sign-off run of release 1.3 took 34.6 minutes in this build against 20.8
there, and the CI of ``737f96a`` took 19 min 53 s there.

Release 1.4 from a clean checkout: ``95327f4``, then ``982ed97``
----------------------------------------------------------------

``make signoff`` ran in a fresh clone of ``95327f4`` with an empty build folder (07:39 to 11:33
UTC, 3 h 53 min 12 s). The layouts of all five designs were built first, by 08:05, and each
final DEF is byte for byte the earlier one: ``f0f5c3d2`` (1.0), ``624420b2`` (1.1), ``cad68ea8``
(1.2), ``0e1c05be`` (1.3) and ``95c57f9c`` (1.4). The checks of released RTL and benches passed
beside the first sign-off run. Each whole sign-off run ran at ``-j 12``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - project checks
   * - ``signoff/apolda_sic.toml`` (release 1.0)
     - SIGNOFF PASS, 29 passed
     - +33.6 / +5.8
     - all PASS
   * - ``signoff/apolda_sic_hangover.toml`` (release 1.1)
     - SIGNOFF PASS, 30 passed
     - +33.6 / +5.9
     - all PASS
   * - ``signoff/apolda_sic_fast.toml`` (release 1.2)
     - SIGNOFF PASS, 30 passed
     - +25.7 / +9.5
     - all PASS
   * - ``signoff/apolda_sic_spares.toml`` (release 1.3)
     - SIGNOFF PASS, 30 passed
     - +25.6 / +10.3
     - all PASS
   * - ``signoff/apolda_sic_metal.toml`` (release 1.4)
     - SIGNOFF FAIL, 26 passed; size, equiv, gatesim and record failed
     - +25.6 / +10.3
     - all PASS

Release 1.4's run failed because its reference netlist was missing::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/metal/synth/1_synth.v
    FAIL  record       18 of 19 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells

No target of ``make signoff`` built ``build/metal/synth``: the earlier release 1.4 runs used a
build where ``make metal-synth`` had been run by hand. Every other check of that run passed,
DRC and the frozen check among them. ``982ed97`` makes ``make signoff`` and ``make
metal-signoff`` depend on ``metal-synth``.

In the same clone, updated to ``982ed97``, ``make metal-signoff`` then took 41 min 13 s: it
synthesized the reference netlist (52,302 cells), found the layout and views up to date, ran the
whole sign-off run (12:15 to 12:47 UTC) and ``make metal-checks``. It gave ``SIGNOFF PASS
apolda_sic_metal: 30 passed; not applicable: lock, antenna, levels, faults``, with frozen 6 of
6 (ports, base layers, pins, pin order, outline, M9: 0 changes), equiv 6 of 6, gatesim 24 of
24, goals 7 of 7 and record 20 of 20, so no row of ``runs/signoff.csv`` changed. Every project
check of ``make metal-checks`` passed, the bad inputs of the spare check failing as they
should. The built LEF and Liberty views of all five designs equal the committed ones (each
run's rebuilt check, and ``cmp`` on ``views/metal/``), and the clone had no change in ``git
status`` afterwards.

Not run: ``make signoff`` of ``982ed97`` from a clean checkout without a break. The four
sign-off runs of releases 1.0 to 1.3 above ran on the inputs that ``982ed97`` leaves
unchanged; only release 1.4's run was repeated after the fix.

``.ci/run`` on a clean clone of ``a13ddc2``, alone on the machine after these runs, passed 20 of
20 steps in 10 min 14 s (16 min 3 s on ``09b19c5`` earlier).

All five releases from a clean checkout without a break: ``d2e5e9e``
--------------------------------------------------------------------

``make signoff`` ran in a fresh clone of ``d2e5e9e`` (which carries ``982ed97``) with an empty
build folder, alone on the machine, from 13:27 to 17:31 UTC on 2026-12-24: 4 h 3 min 51 s, and
make ended without an error. The final DEFs of the five layouts were written by 13:41 and
release 1.4's reference netlist by 13:42; each is byte for byte the earlier one: ``f0f5c3d2``
(1.0), ``624420b2`` (1.1), ``cad68ea8`` (1.2), ``0e1c05be`` (1.3) and ``95c57f9c`` (1.4). Each
whole sign-off run ran at ``-j 12``, one after the other, each followed by its project checks;
the time given is when each run's report was written.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - report written (UTC)
     - project checks
   * - ``signoff/apolda_sic.toml`` (release 1.0)
     - SIGNOFF PASS, 29 passed
     - +33.6 / +5.8
     - 14:05
     - all PASS
   * - ``signoff/apolda_sic_hangover.toml`` (release 1.1)
     - SIGNOFF PASS, 30 passed
     - +33.6 / +5.9
     - 14:48
     - all PASS
   * - ``signoff/apolda_sic_fast.toml`` (release 1.2)
     - SIGNOFF PASS, 30 passed
     - +25.7 / +9.5
     - 15:37
     - all PASS
   * - ``signoff/apolda_sic_spares.toml`` (release 1.3)
     - SIGNOFF PASS, 30 passed
     - +25.6 / +10.3
     - 16:23
     - all PASS
   * - ``signoff/apolda_sic_metal.toml`` (release 1.4)
     - SIGNOFF PASS, 30 passed
     - +25.6 / +10.3
     - 17:13
     - all PASS

Lines of release 1.4's run::

    PASS  frozen       6 of 6 items passed, 352 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS apolda_sic_metal: 30 passed; not applicable: lock, antenna, levels, faults

Each run's record check matched 20 of 20 figures and each rebuilt check 5 of 5 views; equiv
(6 of 6) and gatesim (24 of 24) passed in each. ``cmp`` of ``views/metal/`` against the built
views found no difference, and the clone had no change in ``git status`` afterwards. The checks
of released RTL and benches, run beside the first sign-off run, passed. The only failed make
targets in the log are the bad inputs that their recipes expect to fail: the LEF comparison's
three bad inputs, and the spare check's bad inputs (1, 1, 7 and 2 faults, the last naming
``spare_c00_r00_nand2_0``, the spare off the used list); the metal-only query failed on
release 1.0's layout, as it should.

This closes the clean build that the section above left open: no step of ``make signoff`` was
run by hand, and no earlier build was used.

``.ci/run`` on a clean clone of ``d2e5e9e``, alone on the machine right after this build, passed
20 of 20 steps in 17 min 36 s. Every step took longer than in the run of ``a13ddc2`` (10 min
14 s), by 1.3 to 1.8 times, the two longest being the release 1.4 function checks (909 s
against 590 s) and the bench's bad input (952 s against 544 s). The steps and their commands
are the same and nothing else ran on the machine; the cause of the slower steps was not
measured.

``signoff run signoff/apolda_sic_metal.toml --release -j 12`` then ran on this build (17:50 to
18:28 UTC, 38 min 11 s)::

    PASS  frozen       6 of 6 items passed, 368 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS apolda_sic_metal: 30 passed; not applicable: lock, antenna, levels, faults

The lock check was not applicable there, since the clone has no locked copy beside it; the
release run on the build of ``6d89e49`` in the working checkout had passed it (31 passed), and
``signoff lock`` in the working checkout at ``4e0d852`` gave LOCK PASS (0 of 63 locked files
missing or changed, 0 pending rows).

All six releases from a clean checkout: ``74c7d0e``
----------------------------------------------------

``make signoff`` ran in a fresh clone of ``74c7d0e`` with an empty build folder, from 05:38 to
08:11 UTC on 2026-12-25: 2 h 33 min 4 s, and make ended without an error. A CI run on another
clean clone of the same commit ran beside it at a lower priority for its first 12 minutes, and
DRC draws of release 1.5 with seeds 2 to 4 ran on cores 12 to 14 after the checks beside the first
run had ended. The six layouts were built first, by about 05:58: ``f0f5c3d2`` (1.0),
``624420b2`` (1.1), ``cad68ea8`` (1.2), ``0e1c05be`` (1.3) and ``95c57f9c`` (1.4), each byte for
byte the earlier one, and ``62817c81`` (1.5), byte for byte the layout of the working build that
the record runs judged. Each whole sign-off run ran at ``-j 12``, one after the other, each
followed by its project checks; release 1.5's is its release run (``--release``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - report written (UTC)
     - project checks
   * - ``signoff/apolda_sic.toml`` (release 1.0)
     - SIGNOFF PASS, 29 passed
     - +33.6 / +5.8
     - 06:12
     - all PASS
   * - ``signoff/apolda_sic_hangover.toml`` (release 1.1)
     - SIGNOFF PASS, 30 passed
     - +33.6 / +5.9
     - 06:34
     - all PASS
   * - ``signoff/apolda_sic_fast.toml`` (release 1.2)
     - SIGNOFF PASS, 30 passed
     - +25.7 / +9.5
     - 06:53
     - all PASS
   * - ``signoff/apolda_sic_spares.toml`` (release 1.3)
     - SIGNOFF PASS, 30 passed
     - +25.6 / +10.3
     - 07:16
     - all PASS
   * - ``signoff/apolda_sic_metal.toml`` (release 1.4)
     - SIGNOFF PASS, 30 passed
     - +25.6 / +10.3
     - 07:38
     - all PASS
   * - ``signoff/apolda_sic_resets.toml --release`` (release 1.5)
     - SIGNOFF PASS, 30 passed
     - +34.2 / +12.1
     - 08:08
     - all PASS

Lines of release 1.5's release run::

    PASS  frozen       5 of 5 items passed, 141 s
    PASS  crossings    8 of 8 items passed, 182 s
    PASS  constrained  19 of 19 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 1003 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS apolda_sic_resets: 30 passed; not applicable: lock, antenna, levels, faults

Each run's record check matched 20 of 20 figures and each rebuilt check 5 of 5 views. ``cmp``
of every committed LEF and Liberty view under ``views/`` against the built ones found no
difference, and the clone had no change in ``git status`` afterwards. The checks of released
RTL and benches beside the first run passed, release 1.4's function checks and bench bad input
among them. The lock check was not applicable in the clone, which has no locked copy beside
it; ``signoff lock`` in the working checkout gives LOCK PASS (0 of 64 locked files changed).
The whole build took 2 h 33 min here against 4 h 4 min for five designs at ``d2e5e9e``, on a
replaced machine; the cause of the difference was not measured.

``.ci/run`` on a clean clone of ``74c7d0e``, started at 05:38 beside the clean build with a lower
priority, passed 26 of 26 steps in 12 min 21 s. Alone on the machine afterwards,
``.ci/run`` on a clean clone of ``20132be`` (``74c7d0e`` with records only) passed 26 of 26 steps
in 7 min 51 s.
