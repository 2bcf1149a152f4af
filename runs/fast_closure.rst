Closure of the 1.2 GHz speed grade
==================================

The grade ``apolda_sic_fast`` is release 1.1's RTL synthesized again at 833 ps and laid out in
release 1.1's footprint by the release's own stages (``make fast-final``, folder
``build/fast``). It closed timing on the first layout of the right netlist, with no violation
at any stage, so this record is mostly about the trunk, the footprint, and two faults that the
runs found in the project's own scripts. The thread counts are the Makefile's (4 for
synthesis and light stages, 8 for placement, tree and routing). Setup is at SS and hold at FF,
on extracted wires, worst over both modes, unless a row says otherwise.

Trial at 833 ps
---------------

Synthesis at 833 ps and placement came first (G1 of the design review). Synthesis gave 52,485
cells (50,250 at 941 ps) and met 833 ps by its own estimate with 3 ps to spare, with 1.2% SLVT.
After placement with ideal clocks every family had room, as the design plan's trial table
shows (``make family-report``): filter lanes +35.5 ps, LMS +44.1, forming MACs +44.0, sweep MAC
+51.2, the filter's accumulation +60.6, with 11.8% SLVT. Release 1.0 lost 27.6 ps from its
first placement to sign-off, so no family needed more than synthesis and sizing could give, and
no RTL change or rebalance was planned.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps), flow final stage
     - insertion at SS (ps)
     - skew (ps)
     - gates against plan (ps)
   * - 1
     - trunk planned from the measured root (60 ps), north arm from the root, upper-leg gates
       without pads, balance 5 ps short of the solver tree's mean
     - +23.5 / +11.2
     - 281.2 to 309.9
     - 28.8
     - -11.8 to +7.3
   * - 2
     - solver gate on the north arm's last buffer, bottom leg planned at 165 ps
     - +28.0 / +12.6
     - 266.9 to 297.8
     - 30.9
     - -8.8 to +12.9
   * - 3
     - pins placed from release 1.1's hand-off LEF
     - +25.8 / +9.9
     - 267.9 to 301.5
     - 33.7
     - -7.7 to +12.0
   * - 4
     - release 1.1's RTL (runs 1 to 3 had release 1.0's, see below)
     - +21.7 / +10.8
     - 266.6 to 301.6
     - 35.0
     - -8.2 to +12.9

Run 1 put the latest sink in the solver's own tree (``u_reacq_solver.u_scale.imag_token[6]``,
309.7 ps by the project clock check), 7 ps past that tree's mean, with the solver gate 4.7 ps
behind its plan of 147.1 ps. Every other tree ended short of it, so the balance had done what
G3 asked, and only an earlier solver gate could move the insertion. The plan's last buffer
before the solver gate sat 12.8 um from the top of the north arm and cost the solver, set B and
set A about 20 ps each. Run 2 hangs the solver gate on the arm and plans the bottom leg at
165 ps, so that its trees, which no longer had the solver to wait for, end with the others. The
latest sink came to 297.8 ps, and setup and hold both gained.

Run 2 placed its pins with the placer, and the grade's LEF differed from release 1.1's in 556
lines. Run 3 places every signal pin where release 1.1's committed LEF has it
(``FLOORPLAN_PINS_LEF``), and the LEF then equalled release 1.1's byte for byte. The sign-off
run on run 3 failed its structure check on ``pstrb[2]`` and ``pwdata[16]`` to ``pwdata[19]``,
which were unread: the grade had been synthesized from release 1.0's RTL, because the root
Makefile exports its RTL list and the grade's inner make took it from the environment. The
grade now names its RTL list on the inner make's command line. Run 4 is the first layout of
release 1.1's RTL and is the one signed off. Its trunk and timing are within a few ps of run 3.

Run 4 by stage (setup at SS from the placement estimate, propagated clocks from the tree on):
detailed placement +38.0 ps, clock tree +27.7, global route +14.6, detailed route +14.6,
final stage on extracted wires +21.7 ps, sign-off +25.7 ps. Hold at FF was repaired at the clock
tree and in the shift-hold stage, and the ECO stage found nothing to repair in either mode at
SS or FF (``eco: nothing failed in either mode at SS or FF, so no cell was changed``). The
worst setup paths end in the filter lanes' first product stage::

    u_cancel_filter.group_lane[1].u_multiplier.re_low[17]$_DFF_P_/D  1085.1  1063.4  21.7 (MET)
    u_cancel_filter.group_lane[1].u_multiplier.re_low[11]$_DFF_P_/D  1083.1  1061.3  21.8 (MET)

and the worst hold paths at FF are scan links into the tap registers::

    u_cancel_filter.taps[16][5]$_SDFFE_PP0P_/SI  185.3  196.1  10.8 (MET)
    u_cancel_filter.taps[4][9]$_SDFFE_PP0P_/SI   184.1  195.2  11.2 (MET)

Trunk of run 4
--------------

``build/fast/flow/trunk_plan.csv`` holds each trunk cell and gate with its position and planned
latency, and ``trunk_routed.csv`` (also in the views) the routed latency of each gate at SS and
FF beside it, with the insertion, skew and mean arrival at the registers.

.. list-table::
   :header-rows: 1

   * - gate
     - position (um)
     - planned at SS
     - routed SS / FF (final stage)
     - routed SS (project clock check)
   * - ``u_gate_lms``
     - 141.16, 27.54
     - 166.1
     - 157.9 / 91.5
     - 155.8
   * - ``u_gate_set_a``
     - 27.76, 86.13
     - 173.9
     - 167.7 / 102.8
     - 166.8
   * - ``u_gate_set_b``
     - 81.22, 86.13
     - 150.0
     - 162.9 / 98.0
     - 161.6
   * - ``u_gate_solver``
     - 120.31, 86.13
     - 127.2
     - 136.9 / 81.7
     - 135.4

The project clock check (``make fast-checks``) read 265.5 to 302.6 ps at SS over 8,286 sinks,
skew 37.1 ps, and 159.8 to 182.0 ps at FF, with the latest sink ``u_reacq_solver.window[7][25]``
in the solver's tree. The enables close with at least 296.5 ps of setup at SS and 97.5 ps of
hold at FF, at ``u_gate_solver`` and ``u_gate_set_b``. The final stage's mean arrival at the
registers is 293.7 ps at SS and 172.7 ps at FF. The set A gate runs 7 ps early because the
router's stage drops the planned buffer that would drive only the gate and its tap, and set B
runs 12 ps late because it now hangs on the arm behind the solver gate's load.

Port comparison of the views
----------------------------

``make fast-views`` first failed its port comparison on 40 rows: the setup of ``paddr[4]`` to
``paddr[11]``, ``penable`` and ``pwrite``, where the model read 12.2 ps less slack at SS than
the flat block (5.2 ps at FF). In the grade ``pready``'s port net also feeds the APB write
decode (``_070965_``, pin A2), and every one of those paths runs through it. The timing model
holds every input's setup with each output at its driver's capacitance limit (184.32 fF for the
BUFx4 at ``pready``) and every hold with none, whatever the constraints' loads, while the flat
comparison used the constraints' 3 fF. A flat sweep of the load on ``pready`` closed the gap
(+12.14 ps at 0 fF, -0.06 ps at 184.32 fF), and cutting the arc from A2 removed it. The flat
comparison now times input setup at the drivers' limits and input hold unloaded. The grade's
worst difference is 0.69 ps over 1,264 rows, release 1.0's 0.73 ps and release 1.1's 0.73 ps,
and the LEF and Liberty of both releases are byte for byte the committed ones. The models were
right. The comparison had hidden the same effect in release 1.0 under its 3 ps tolerance
(0.84 ps).

The views were also first made under the 941 ps constraints, because ``mk/views.mk`` named the
release's SDC. They now take each mode's constraints from the grade's settings.

Sign-off
--------

The whole sign-off run on run 4 (``signoff run signoff/apolda_sic_fast.toml -j 8``, 28 min 41 s)
gave 26 checks passed. Setup +25.7 ps (func SS), hold +11.2 ps (func FF) and +9.5 ps (shift
FF), frozen 4 of 4 against release 1.1's layout, 0 router markers, 0 judged DRC markers in its
draw, drop 0.95%, workload power 76.4 mW. It failed bench, gate simulation, coverage and the
mutant draw, all on the frozen testbench's run ``test=frames +then=hangover_field``, which
fails at 833 ps on release 1.1's unchanged RTL by a race of the bench (design review G5), and
record, which needs a first ``--record`` run. The four stand in ``signoff/pending``.

``make fast-bench-offer`` built a copy of the frozen bench with one line added
(``grades/fast/tb_offer_phase.patch``: an offer made while ``core_clk`` is high first waits for
the falling edge). On the grade's RTL at 833 ps all 12 runs pass, with ``latency_cycles 6``,
``cycles_per_sample 4.000`` and ``solve_cycles 60208``, and the frames run passes at every one of
161 periods from 0.800 to 0.960 ns (7 min 21 s with the bad input, which is the frozen bench
failing its frames run at 833 ps). So the RTL meets the run once the bench's race is removed.
The patched copy stays beside the sign-off and does not replace its bench check. The line has
since entered the bench itself (commit ``e91a9dd``, design review G5); the copy, its patch
and the make target were then taken out (commit ``6081559``), and the phase sweep of
`runs/phase_sweep.rst <phase_sweep.rst>`_ took their place. The figures above are those of
commit ``e02ee34``.

DRC in five draws
-----------------

The drc group ran on the grade's layout of run 4 with five draws of 79 windows each, the
default draw in the record run (``signoff run signoff/apolda_sic_fast.toml -j 12 --record``)
and four more, each into its own folder (``signoff run signoff/apolda_sic_fast.toml --only drc
--seed N -j 4 --out build/fast/drc_seedN``).

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - judged markers
     - markers in rules that stock blocks break
     - time
   * - default
     - 79
     - 0
     - 42,136
     - in the whole run
   * - seed 2
     - 79
     - 0
     - 41,281
     - 848 s
   * - seed 3
     - 79
     - 0
     - 41,705
     - 1,011 s
   * - seed 4
     - 79
     - 0
     - 42,395
     - 952 s
   * - seed 5
     - 79
     - 0
     - 40,460
     - 789 s

The five draws together covered about 161 of the die's 392 windows, read back as in the
release 1.1 record from the centre of the shapes in each draw's clipped GDS (which put two
windows of seed 2 in one cell of the grid). About 231 windows, some 59% of the L, were never
checked.

Margins beside release 1.0
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 at 941 ps
     - grade at 833 ps
   * - setup, SS
     - +33.6 ps
     - +25.7 ps
   * - hold, FF
     - +5.8 ps (both modes)
     - +11.2 ps (func), +9.5 ps (shift)
   * - latest sink against 350 ps
     - 3.2 ps (346.8 ps)
     - 47.4 ps (302.6 ps)
   * - skew against 80 ps
     - 42.5 ps (37.5 ps)
     - 42.9 ps (37.1 ps)
   * - gates against the 25 ps plan limit
     - 13.7 ps (worst -11.3 ps)
     - 13.4 ps (worst +11.6 ps)
   * - enable setup, SS / hold, FF (worst gate)
     - +329.6 / +111.5 ps (project clock check, build/checks of release 1.0)
     - +296.5 / +97.5 ps
   * - port registers against the mean, limit 5% of the period
     - 3.2 ps of 47 ps
     - 10.1 ps of 41.6 ps
   * - SLVT share (project script)
     - 2.2%
     - 11.9%
   * - IR drop
     - 0.84%
     - 0.95%

What failed or went unchecked
-----------------------------

- At the time of these runs the grade was not signed off: the frozen testbench's frames run
  failed at 833 ps (G5), and with it gate simulation, coverage and the mutant draw. Once the
  bench carried the G5 line, the clean build of ``6081559`` signed the grade off, release run
  included (`runs/signoff_clean.rst <signoff_clean.rst>`_), and its mutant draws ran
  (`runs/mutants.rst <mutants.rst>`_).
- Runs 1 to 3 laid out release 1.0's RTL. Their trunk figures carried over to run 4 within a
  few ps, but their timing is not the grade's.
- About 59% of the die's DRC windows were not judged in any of the five draws; the later
  draws are recorded below (DRC after sign-off).
- The ``core_clk`` port registers are 10.1 ps from the mean against a limit of 41.6 ps, further
  than in the release, since the earlier trunk leaves the port branches further from the mean.
  This record gave 34.8 ps before, the ``scan_clk`` port registers' spread in shift (limit
  500 ps) read as the ``core_clk`` figure, by ``port_skew/func/SS/core_clk`` and
  ``port_skew/shift/SS/scan_clk`` of the clean build of ``6081559``.
- The SLVT share of the final DEF (11.9% of 59,780 cells by the project's script) is above
  release 1.0's 2.2%, and leakage rises with it (1.29 mW at the power corner, 1.24 mW in
  release 1.1).

DRC after sign-off
------------------

After the sign-off runs, 21 more draws of the drc group ran on the grade's final layout
(``cad68ea8``, the same in the clean build of ``6081559``), seeds 6 to 31, each into its own
folder with four threads, up to three side by side (``signoff run signoff/apolda_sic_fast.toml
--only drc --seed N -j 4 --out build/fast/drc_seedN``, 634 to 959 s each). Every draw passed
with 0 judged markers, and 37,967 to 42,792 markers in 13 to 17 rules that stock blocks break
too, which the command does not judge.

``$PYTHON_EXE checks/drc_windows.py`` over the 27 draws (the default draw of the clean build,
seeds 2 to 5 above, and seeds 6 to 31) gives::

    die 274.32 by 137.16 um, 28 by 14 = 392 windows
    cells   228 windows,  207 judged,   21 not judged
    wiring   52 windows,    0 judged,   52 not judged
    empty   112 windows,    0 judged,  112 not judged
    judged 207 of 392 windows (52.8%)
    map, top row first: # judged, . cells not judged, w wiring only not judged, blank empty
    wwwwwwwwwwwww#
    wwwwwwwwwwwww#
    wwwwwwwwwwwww#
    wwwwwwwwwwwww#
    ############.#
    #############.
    ##############
    ##############
    ########################.#.#
    ##########################..
    #########################.##
    ##########################.#
    #...######################..
    ....#.#.################.##.

So 207 of the 392 windows (52.8%) have been judged at least once, 207 of the 228 that hold
cells (90.8%). The target of about 90% of all 392 was not reached, and more draws would not
reach it:

- The 112 empty windows are the notch. They hold no cell, wire or via, only the outline, so the
  deck has nothing there to judge.
- The 52 wiring-only windows lie over the nine SRAMs at the top of the upper leg, which are
  black boxes with no layout. They hold the supply straps and vias and the few signal wires
  that reach the SRAMs' pins. No draw of 27 picked one: the command's draw favours windows
  with more signal wires, and these have few. They are unchecked.
- 21 windows with cells were not drawn either: 17 at the bottom left and the right end of the
  lower leg, where wiring is sparse, and 4 along the upper leg's edge with the notch.
