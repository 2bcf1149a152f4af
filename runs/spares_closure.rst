Release 1.3 closure: spare cells
================================

Release 1.3 (``apolda_sic_spares``) is the grade's synthesized netlist placed and routed again
with 58 clusters of spare cells, in release 1.2's footprint and with its trunk plan
(``mk/spares.mk``, ``flow/spare_cells.tcl``; plan, Spare cells). Every run below used the
grade's netlist of ``6081559`` unchanged. The whole flow from the floorplan takes about two
minutes, so each idea was judged on a complete layout, read through the spare check and the
eco stage's timing, and only the last went through a whole sign-off run with ``--record``.

Runs
----

1. Flow of ``603b4ff``: 56 clusters (a grid square needed 25% rows), made after the first
   global placement, before the stitch and the timing-driven pass, with ``flop_local`` on the
   most common clock of the eight registers nearest the cluster. Whole sign-off run at
   ``-j 12``: 30 items passed, and ``record`` failed only because ``runs/signoff.csv`` had no
   row yet. Setup +35.7 ps at SS, hold +12.9 ps at FF, ``core_clk`` port registers 6.8 ps from
   the mean. The spare check failed on reach: 51.4 um at (136.1, 135.9), the strip of rows
   between the matrix macro and the notch, whose two grid squares are 16 and 17% rows and had
   no cluster.
2. Flow of ``54262a1``: a square needs 10% rows, so those two squares get a cluster (58). Reach
   13.8 um, mean 7.2 um. The project checks passed, and the eco stage read hold +1.5 ps at FF in
   shift. The spare check found six ``flop_local`` cells off the clock of the registers that
   ended up around them: the vote was taken at the first pass's places, and the timing-driven
   pass moved the logic (``spare_c00_r00_flop_local`` on pclk with seven of eight neighbours on
   ``core_clk``). The record run was stopped.
3. Working tree: the timing-driven pass first, then the spares and the stitch. 57 of 58
   ``flop_local`` cells matched their eight nearest registers, but none was on ``pclk``. The 147
   pclk flops sit among core registers by the register file, and 35 of them lie within 5 um of
   ``spare_c00_r01`` while only two are among its eight nearest registers. No pclk spare is the
   failing case of design review S2, so this layout was not taken further.
4. Flow of ``2c3c4eb``: ``flop_local`` takes the most common gate branch or ``pclk`` among the
   registers nearer to its cluster than to any other, or the ungated tree where none has eight
   there. Two ``pclk`` flops by the register file, 27 on the solver gate, 6 on the LMS gate, 23
   ungated. Whole sign-off run with ``--record`` (``-j 12``, 20 min 47 s): SIGNOFF PASS, 30
   passed, setup +25.6 ps, hold +10.3 ps. ``make spares-checks``: every project check PASS.
   This is the release's layout (final DEF ``0e1c05be``).
5. Clean build of ``f4fbbab`` (``make signoff``, all four designs, on a machine with no earlier
   build): the same final DEF ``0e1c05be`` and views, SIGNOFF PASS with all 20 recorded figures
   matched, ``make spares-checks`` all PASS with the same spare report, and the release run
   SIGNOFF PASS, 30 passed (`clean builds <signoff_clean.rst>`_, Release 1.3 signed off).

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are from the clean build of ``6081559``, release 1.3's from run 4 (the
record run and ``make spares-checks``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, SS
     - +25.7 ps
     - +25.6 ps
   * - hold, FF
     - +11.2 ps (func), +9.5 ps (shift)
     - +10.3 ps (both, scan link ``spare_c05_r04_flop_local`` to ``spare_c06_r04_flop_core``)
   * - insertion, SS / FF
     - 265.5 to 302.6 ps / 159.8 to 182.0 ps
     - 265.5 to 302.4 ps / 158.0 to 182.2 ps
   * - skew, SS / FF (limit 80 ps)
     - 37.1 ps / 22.2 ps
     - 37.0 ps / 24.2 ps
   * - gates against the plan (limit 25 ps)
     - -10.3 to +11.6 ps
     - -10.7 to +10.9 ps
   * - enables, worst setup SS / hold FF
     - +296.5 / +97.5 ps
     - +258.9 / +100.7 ps
   * - ``core_clk`` port registers from the mean, SS (limit 41.6 ps)
     - 10.1 ps
     - 5.4 ps
   * - mean ``core_clk`` arrival, SS / FF
     - 293.2 / 172.9 ps
     - 297.6 / 176.0 ps
   * - SLVT share (project script)
     - 11.9% of 59,780 cells
     - 9.9% of 60,470 cells
   * - utilization over the L with halos, detailed placement / global route
     - 54.6% / 56.2%
     - 55.0% / 56.5%
   * - cell area (sign-off)
     - 8,792 um2
     - 8,899 um2
   * - static IR drop, VDD / VSS
     - 0.95% / 0.76%
     - 0.95% / 0.76%
   * - power, workload at TT
     - 76.4 mW
     - 76.5 mW
   * - DRC, default draw
     - 0 judged markers (79 windows)
     - 0 judged markers (79 windows)

The spares cost little. Setup moved by 0.1 ps, and the worst hold path is now a chain link
between two spare flops of neighbouring clusters, 0.8 ps better than release 1.2's worst. The
SLVT share fell, since repair on the new placement took fewer SLVT cells. Enable setup at the solver
gate fell by 37.6 ps and still has 258.9 ps.

The spare check
---------------

``make spare-check`` on the routed layout of run 4, against its placed layout:

.. code-block:: text

   58 clusters, 928 spare cells of 120.9 um2: 1.53% of 60470 standard cells by count, 1.36% of 8899 um2 by area
   clusters by centre: 42 in the bottom leg (y < 54.864 um), 16 in the upper leg

   flop clock                 core    local      all
   ungated core_clk             58       23       81
   pclk                          0        2        2
   u_gate_lms                    0        6        6
   u_gate_solver                 0       27       27

   PASS mix: 58 clusters of the planned 16 cells
   PASS placement: 928 spares FIXED on rows, none in the notch or a macro halo
   PASS ties: every gate input and flop D on its own cluster's tie net, 116 tie nets with their own spares alone
   PASS outputs: 696 gate outputs open
   PASS flops: every spare flop has SE on scan_en
   PASS clocks: every cluster has flop_core on the ungated core_clk tree
   PASS chains: core chain lengths 1197 1197 1197 1197 1197 1197 1197, pclk chain 149, every spare flop in the chain of its domain, at its listed place
   PASS reference: 928 spares with the master, location and orientation of the reference
   PASS reach: largest distance from a site to a cluster centre 13.80 um at (97.96, 39.28), nearest spare_c05_r02; mean 7.16 um
   INFO flop_local: 58 of 58 on the most common gated or pclk clock of the registers nearest their cluster
   spare check: PASS

``make spare-check-fails`` failed the check on release 1.2's layout (``FAIL spares: no spare
cells``) and on a copy with ``spare_c00_r00_nand2_0/A`` moved onto a logic net (``FAIL ties``),
as it should.

DRC
---

The record run's default draw and three more draws on the same final layout (seeds 2 to 4,
``signoff run signoff/apolda_sic_spares.toml --only drc --seed N -j 4 --out
build/spares/drc_seedN``, one after the other on four cores, 886 to 1,049 s each) all passed
with 0 judged markers, and 40,507 to 42,016 markers in the 17 rules that stock blocks break too.
``checks/drc_windows.py`` on the four draw folders:

.. code-block:: text

   die 274.32 by 137.16 um, 28 by 14 = 392 windows
   cells   228 windows,  152 judged,   76 not judged
   wiring   52 windows,    0 judged,   52 not judged
   empty   112 windows,    0 judged,  112 not judged
   judged 152 of 392 windows (38.8%)

As on release 1.2, the notch's 112 windows hold nothing and the 52 over the black-box SRAMs are
not drawn, so about 58% of 392 is the most that more draws can give. 76 windows with cells were
not judged.

What failed or went unchecked
-----------------------------

- Runs 1 to 3 are recorded above with what each missed. Run 1's sign-off figures belong to a
  layout that was not kept.
- The set A and set B gates have no spare flop on their branch. A fix in those regions takes a
  flop from the ungated tree or a neighbouring cluster, or new base layers.
- A used spare fails the spare check, which has no option yet to leave out the spares that a
  fix has taken.
- The spares' own timing is not checked: a spare gate has no path until a fix wires it. Its
  reach in time is the Liberty estimate of ``checks/spare_reach.py`` (plan, Spare cells).
- The clusters at the right end of the bottom leg stand among few cells. Their flops are on the
  ungated tree and their scan links run from the logic to them and back.
