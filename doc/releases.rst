Apolda-SIC release history
==========================

Apolda-SIC has six releases, all in the same L-shaped footprint. Release 1.0 is
the block at 1.0625 GHz (941 ps). Release 1.1 adds a programmable hangover of the clip flag as
a functional ECO on the routed layout of release 1.0. Release 1.2 is the RTL of release 1.1
synthesized and laid out again for 1.2 GHz (833 ps), as a speed grade that takes the same slot
in the top level. Release 1.3 is that speed grade laid out again with spare cells, so that the
next fix can be made in metal only, and release 1.4 is the first such fix, a change of the
``GUARD`` register in metal only on release 1.3's routed database. Release 1.5 repairs three
faults of release 1.4 at its resets and is laid out again in release 1.4's slot. Every release
still rebuilds from the newest checkout.

In the tables, a clean build is ``make signoff`` in a fresh clone of the named commit with an
empty build folder. It runs the whole sign-off run ``signoff run signoff/NAME.toml`` of each
design and then the project's own checks of that layout (``make checks floorplan-check
lef-check``, ``make eco-checks``, ``make fast-checks``, ``make spares-checks``, ``make
metal-checks`` or ``make resets-checks``). The project clock check is the
``make clock-targets`` part of those checks. A release run is ``signoff run signoff/NAME.toml
--release`` on a clean build. The runs are listed in the `run table <../runs/README.rst>`__ with
their records.

An open item is listed once, at the release that first had it. Items that concern the kit, the
sign-off command or the RTL that the releases have in common stand for the later releases as
well.

Release 1.5, reset repairs
--------------------------

Release 1.5 is commit ``74c7d0e``, design ``apolda_sic_resets`` with the configuration
``signoff/apolda_sic_resets.toml``, whose locked limits are the grade's with a frozen table that
keeps release 1.4's ports, pins, pin order, outline and M9.

What changed
~~~~~~~~~~~~

Release 1.4 had three faults where its resets meet the APB port and the settings crossing
(design review, R1 to R3). ``pready`` was 1 at the first ``pclk`` edge after ``presetn`` fell in
an access cycle, so a master that is not reset with ``presetn`` took a lost write as done. The
register file's write decision and the core's settings enable took the other domain's reset
straight from its synchronizer, whose output falls at once, so a reset landing in a flop's setup
window could leave a register that it does not clear with a mix of old and new bits. And
``presetn`` was bounded by 10 ns at the core-side synchronizer as well, where the crossing needs
one core period. Release 1.5 holds ``pready`` and ``pslverr`` at 0 with the register file's reset
itself, takes the other domain's reset from a registered copy in each place, and bounds
``presetn`` by one core period towards ``core_clk``. The interface specification, section Resets,
gives the edges that move by one clock edge. The RTL and testbench change is a patch in
``eco/resets/`` on release 1.4's patched copy, and the constraints are
``constraints/apolda_sic_resets.func.sdc``. The block is synthesized and laid out again by the
grade's stages with its trunk plan and spare clusters, in release 1.4's slot. The plan is in the
design plan (Reset repairs), the runs in the `reset repair closure record
<../runs/resets_closure.rst>`__.

Releases 1.0 to 1.4 are released and locked, and keep these faults. Their constraints bound
``presetn`` by 10 ns at both synchronizers, which their routed layouts meet with nearly equal
delays on the two paths, but nothing holds that in a new layout of them.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make resets-source`` writes the patched copy under ``build/resets/src``, ``make resets-final``
synthesizes and lays it out in ``build/resets/flow``, ``make resets-views`` writes the hand-off
views, ``make resets-checks`` runs the project checks (the checks of release 1.3 on this layout,
the floorplan against release 1.4's outline, the spare check, the LEF against release 1.4's and
the reset reach check with its bad input), and ``make resets-signoff`` runs its sign-off. ``make
resets-bench`` and ``make resets-bench-fails`` run the bench on release 1.5's and release 1.4's
RTL. ``make signoff`` builds it after release 1.4.

The layout was signed off first in three record runs with ``--only`` (reset repair closure
record). ``make signoff`` in a fresh clone of ``74c7d0e`` then ran without a break in 2 h 33 min
4 s (05:38 to 08:11 UTC): it rebuilt the five earlier layouts with their final DEFs, built
release 1.5's with the final DEF ``62817c81`` of the working build, and gave SIGNOFF PASS for
all six designs (29, 30, 30, 30, 30 and 30 passed, record 20 of 20 each), with every project
check passing and the committed views unchanged. Its run of release 1.5 is the release run
``signoff run signoff/apolda_sic_resets.toml --release -j 12``, since ``make signoff`` gives the
newest release the release bars. The lock check was not applicable in the clone, and ``signoff
lock`` in the working checkout gives LOCK PASS.

CI runs release 1.5's function checks, applies its patches to a scratch copy, runs its bench's
bad input and the reset reach check with its bad input, and takes it through placement with
equivalence, an early run and the floorplan check. Release 1.4's function checks and bench bad
input moved to the checks beside the first sign-off run of ``make signoff``. ``.ci/run`` on a
clean clone of ``74c7d0e`` passed 26 of 26 steps in 12 min 21 s, run with a lower priority beside
the layouts of the clean build, so the time is not one of CI alone. Alone on a clean clone of ``20132be``,
which adds only records, it passed 26 of 26 steps in 7 min 51 s.

Targets
~~~~~~~

.. list-table:: Targets against measured figures, release 1.5
   :header-rows: 1
   :widths: 26 22 32 20

   * - target
     - specification or target
     - measured
     - run
   * - clock period at SS, setup
     - 833 ps
     - +34.2 ps slack, routed, extracted, worst of modes and corners
     - release run
   * - hold at FF
     - 0 ps
     - +12.1 ps
     - release run
   * - testbench, all runs
     - every run passes
     - 17 of 17 items, with the three new runs
     - release run
   * - output beats, latency, solve at 16 taps
     - 4 cycles a beat, exactly 6 cycles, 45,000 cycles
     - 4.000, 6, 38,533 as the locked goal scales it
     - release run
   * - footprint
     - release 1.4's ports, pins, pin order, outline and M9
     - kept (frozen check 5 of 5), LEF equal to release 1.4's
     - release run, ``make resets-lef-compare``
   * - presetn at the core-side synchronizer
     - one core period
     - met (slack and constrained checks); model and flat block within 0.1 ps
     - release run, ``make resets-views``
   * - registers reached by a reset that does not clear them
     - none
     - none of 2,449 reached bits (85 faults in release 1.4)
     - ``make reset-reach``
   * - cells
     - about 50,000
     - 52,509 synthesized, 60,437 placed and routed
     - release run
   * - SLVT share
     - 25% at most
     - 7.6% of the routed cells
     - project check of the layout
   * - insertion delay pin to every ``core_clk`` sink
     - 350 ps at most
     - 263.4 to 305.6 ps at SS, 157.4 to 181.0 ps at FF
     - project clock check of the layout
   * - skew across ``core_clk``
     - 80 ps at most
     - 42.2 ps at SS, 23.6 ps at FF
     - project clock check of the layout
   * - gate latency against the trunk plan
     - within 25 ps
     - -10.7 to +10.5 ps at SS
     - project clock check of the layout
   * - gate enables
     - setup at SS and hold at FF against the gate's arrival
     - +201.2 ps and +98.8 ps at the worst gates
     - project clock check of the layout
   * - ``core_clk`` port registers from the mean arrival
     - 41.6 ps at most
     - 8.7 ps at SS
     - release run
   * - static IR drop per rail, power
     - 2%, none stated
     - 0.95%, 76.3 mW
     - release run
   * - coverage, mutants
     - 90%, the locked bars
     - lines 100%, branches 99.0% (404 of 408); 28 of 30 and 19 of 20
     - release run
   * - DRC
     - no judged marker
     - 0 judged markers in 4 draws; 151 of 392 windows judged
     - release run and ``--only drc --seed`` 2 to 4

Open
~~~~

- Mutant 7 of the default draw, in the core-side take reset, is left open: no port sequence
  tells it apart, and the reasoning is not proved (mutant record).
- No run tests the ``SOLVE`` of a write whose setup cycle ends at the first ``pclk`` edge after
  ``core_rst_n`` falls, which the specification gives as lost while the write lands.
- The reset reach check reads the RTL, not the netlist, and judges no output port.
- DRC has judged 151 of 392 windows in four draws, short of about 90%.

Release 1.4, GUARD changed in metal only
----------------------------------------

Release 1.4 is commit ``6d89e49``, design ``apolda_sic_metal`` with the configuration
``signoff/apolda_sic_metal.toml``, whose locked limits are the grade's with a frozen table that
keeps release 1.3's ports, base layers, pins, pin order, outline and M9.

What changed
~~~~~~~~~~~~

A write to ``GUARD`` takes ``HANGOVER`` from bits 19:16 only when ``pstrb[2]`` and bit 23
(``HANGOVER_WRITE``) are both 1, and bit 23 reads 0 (interface specification, Registers).
Software written for release 1.0, which writes ``GUARD`` as a whole word, keeps the hangover,
and software for releases 1.1 to 1.3 that sets ``HANGOVER`` must add bit 23. The RTL and
testbench change is a patch in ``eco/metal/`` on release 1.1's patched copy, and the model and
cases follow it (``tests/cases/metal/``). The layout is release 1.3's, with three spare cells
of cluster ``c00_r01`` rewired as INV, INV and NOR2 at the buffered ``pstrb[2]`` net, and seven
nets routed again. The plan is in the design plan (Metal-only change), the review rows M1 to M5
in the design review (Release 1.4 metal-only change), the runs, ECO report and used spares in
the `metal closure record <../runs/metal_closure.rst>`__, and the software change, the masks and
the procedure in the integration notes (Release 1.4 metal-only change).

Closed for this release: the specification, model and cases, the RTL and testbench patches with
the bench's bad input, the review rows M1 to M5, the metal-only stage with its query and the
query's bad input, the layout with every target of the grade met and no cell changed, the
frozen check against release 1.3, the spare check with the used list and its two bad inputs,
the ECO report of the masks, the hand-off views (``views/metal/``) and their integration notes,
and CI. Nothing stands in ``signoff/pending``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make metal-source`` writes the patched copy under ``build/metal/src``, and ``make
metal-synth`` synthesizes it as the reference netlist of the equivalence check, which is not
laid out. ``make metal-final`` builds release 1.3 and then runs the metal-only stage
(``flow/metal_eco.tcl``) on its final database and the release's final stage. ``make
metal-views`` writes the hand-off views, ``make metal-checks`` runs the project checks, the
spare check with the used list, the LEF comparison with release 1.3's, the query and its bad
input and the ECO report (``make metal-eco-report``), and ``make metal-signoff`` runs its
sign-off. ``make metal-bench`` and ``make metal-bench-fails`` run the bench on release 1.4's and
release 1.3's RTL. ``make signoff`` builds it after release 1.3.

The release run ``signoff run signoff/apolda_sic_metal.toml --release --record -j 12`` on the
build of ``6d89e49`` gave SIGNOFF PASS, and ``make metal-checks`` passed. An earlier release
run failed the design check, since the bench listed 14 runs where 12 are allowed; the two new
runs now follow ``resets`` and ``short_reset`` as second parts. The build started from the
release 1.3 layout of the clean build of ``f4fbbab``, whose final DEF ``0e1c05be`` it kept.
Release 1.4's final DEF is ``95c57f9c``.

``make signoff`` in a fresh clone of ``95327f4`` rebuilt all five layouts with the same final
DEFs and gave SIGNOFF PASS for releases 1.0 to 1.3, with every project check passing. Release
1.4's run failed on size, equivalence, gate-level simulation and record, since no target of
``make signoff`` built its reference netlist. ``982ed97`` adds it, and ``make metal-signoff`` in
the same clone then gave SIGNOFF PASS, 30 passed, record 20 of 20, with ``make metal-checks``
passing (clean builds record). ``make signoff`` in a fresh clone of ``d2e5e9e``, which carries
that fix, then ran without a break in 4 h 3 min 51 s: it rebuilt the five layouts with the same
final DEFs and gave SIGNOFF PASS for all five releases (29, 30, 30, 30 and 30 passed, record 20
of 20 each), with every project check passing and the committed views unchanged. The release
run ``signoff run signoff/apolda_sic_metal.toml --release -j 12`` on that build gave SIGNOFF
PASS, 30 passed (lock not applicable in the clone, which has no locked copy beside it).

CI runs the function checks on release 1.4 (lock, design, testbench, mutants and coverage),
applies its patches to a scratch copy, runs the bench's bad input on release 1.3's RTL and the
metal-only query's bad input on release 1.0's placed layout. To bring CI back toward 20
minutes, the checks of released and locked RTL and benches moved to ``make signoff``:
the function checks of releases 1.1 and 1.2 (also judged by their whole sign-off runs), release
1.2's early run (its routed layout is judged by its whole run), the mutant proofs and SRAM enable
checks of release 1.0, and the phase sweep's bad input.

Targets
~~~~~~~

.. list-table:: Targets against measured figures, release 1.4
   :header-rows: 1
   :widths: 26 22 32 20

   * - target
     - specification or target
     - measured
     - run
   * - clock period at SS, setup
     - 833 ps
     - +25.6 ps slack, routed, extracted, worst of modes and corners
     - release run
   * - hold at FF
     - 0 ps
     - +10.3 ps; the new path through ``pwdata[23]`` +45.1 ps
     - release run; metal-only stage
   * - testbench, all runs
     - every run passes
     - 17 of 17 items
     - release run
   * - output beats, latency, solve at 16 taps
     - 4 cycles a beat, exactly 6 cycles, 45,000 cycles
     - 4.000, 6, 38,533 as the locked goal scales it
     - release run
   * - footprint and base layers
     - release 1.3's ports, base layers, pins, pin order, outline and M9
     - kept (frozen check 6 of 6), 0 cells added, removed, moved or resized, 7 nets rerouted,
       LEF equal to release 1.3's
     - release run, ``make metal-lef-compare``
   * - masks to make again
     - none stated
     - M2, M3, M4, M5, V1, V2, V3 and V4
     - ``make metal-eco-report``
   * - spares used
     - from the cluster nearest the registers
     - ``inv_0``, ``inv_1`` and ``nor2_0`` of ``c00_r01``, 5.1 um from them; the other 925
       spares as in release 1.3
     - metal-only stage, ``make metal-spare-check``
   * - cells
     - about 50,000
     - 60,470 placed and routed; reference netlist 52,302
     - project SLVT script, release run
   * - SLVT share
     - 25% at most
     - 9.9% of the routed cells
     - project check of the layout
   * - insertion delay pin to every ``core_clk`` sink
     - 350 ps at most
     - 265.5 to 302.4 ps at SS, 158.0 to 182.2 ps at FF
     - project clock check of the layout
   * - skew across ``core_clk``
     - 80 ps at most
     - 37.0 ps at SS, 24.2 ps at FF
     - project clock check of the layout
   * - gate latency against the trunk plan
     - within 25 ps
     - -10.7 to +10.9 ps at SS
     - project clock check of the layout
   * - gate enables
     - setup at SS and hold at FF against the gate's arrival
     - +258.9 ps and +100.7 ps at the worst gates
     - project clock check of the layout
   * - ``core_clk`` port registers from the mean arrival
     - 41.6 ps at most
     - 5.4 ps at SS
     - release run
   * - static IR drop per rail, power
     - 2%, none stated
     - 0.95%, 76.5 mW
     - release run
   * - coverage, mutants
     - 90%, the locked bars
     - lines 100%, branches 99.0% (402 of 406); 29 of 30 and 19 of 20
     - release run
   * - DRC
     - no judged marker, windows of the change judged
     - 0 judged markers in 4 draws; 152 of 392 windows judged, 5 of the 6 that hold the changed wires
     - release run and ``--only drc --seed`` 2 to 4
   * - CI time on a clean checkout
     - about 20 minutes
     - 17 min 36 s alone at ``d2e5e9e`` (16 min 3 s at ``09b19c5``, 10 min 14 s at
       ``a13ddc2``), 20 of 20 steps in five chains side by side (24 min 44 s at ``b7ec63e``
       before the checks of released RTL moved to ``make signoff``)
     - ``.ci/run``, commits as named

Open
~~~~

- DRC: window (1,1), which holds 0.8 um of the new ``pwdata[23]`` route on M4, one V4 and the
  foot of an M5 segment, was drawn by none of 36 seeds and is not judged.
- The hold-buffer path of the metal-only stage (``METAL_HOLD_BUFFERS``) was not needed. It was
  run once as a trial of the stage alone with one spare buffer (0 router markers, hold through
  ``pwdata[23]`` at FF +54.3 ps; run 9 of the release 1.4 closure record); the trial's final
  stage, frozen check and sign-off were not run.

Release 1.3, the speed grade with spare cells
---------------------------------------------

Release 1.3 is commit ``cdec8d0``, design ``apolda_sic_spares`` with the configuration
``signoff/apolda_sic_spares.toml``, whose limits are the grade's under the new name.

What changed
~~~~~~~~~~~~

The grade's synthesized netlist is placed and routed again with 58 clusters of 16 spare cells
(two scan flops, three AOI22, one OAI22, one XOR2, two NAND2, two NOR2, two INV, one BUF, a
TIELO and a TIEHI), 928 cells in all, so that the next change can be made in metal only. The
RTL, constraints, trunk plan and footprint are the grade's, and the LEF equals release 1.2's
byte for byte. The clusters are made after global placement on a 19.6 um grid over the rows.
Gates and tie cells are dont_touch, flops are fixed and free, and the flops are on the clock
trees and in the scan chains by domain. The plan is in the design plan (Spare cells), the review
rows S1 to S3 in the design review (Release 1.3 spare cells), the runs in the
`spares closure record <../runs/spares_closure.rst>`__, and how a metal-only change uses the
spares in the integration notes (Release 1.3 spare cells).

Closed for this release: the plan section and review rows S1 to S3, the layout with every
target of the grade met, the frozen footprint against release 1.2, the spare check with its two
bad inputs, the hand-off views (``views/spares/``) and their integration notes, and the spares'
reach in picoseconds. Nothing stands in ``signoff/pending``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The release is built in ``build/spares`` by the release's own stages (``mk/spares.mk``), from
the grade's synthesized netlist. Any stage runs as ``make spares-STAGE``. ``make spares-views``
writes the hand-off views, ``make spares-checks`` runs the grade's project checks, the
floorplan check against release 1.2's outline, the spare check on the routed layout against the
placed one (``make spare-check`` and ``make spare-check-fails``) and the LEF comparison with
release 1.2's, and ``make spares-signoff`` runs its sign-off. ``make spares-picture`` draws the
README's picture. ``make signoff`` builds it after the grade.

``make signoff`` in a fresh clone of ``f4fbbab``, which is ``cdec8d0`` with the README picture's
script added, built all four designs on a machine with none of the earlier builds and gave
SIGNOFF PASS for each (29, 30, 30 and 30 items), with every project check passing. The final
DEFs of releases 1.0 to 1.2 are byte for byte as released (``f0f5c3d2``, ``624420b2``,
``cad68ea8``), release 1.3's is ``0e1c05be``, the layout of the record run, and every committed
view equals the built one. The release run ``signoff run signoff/apolda_sic_spares.toml
--release`` on that build gave SIGNOFF PASS, 30 passed (`clean builds
<../runs/signoff_clean.rst>`__, Release 1.3 signed off).

CI runs release 1.3's flow through detailed placement after the grade's steps, its equivalence
with release 1.1's RTL, its early run, the floorplan check against release 1.1's outline (the
same L as release 1.2's), and the spare check on the placed layout with its two bad inputs.
The function checks are not repeated for it, since its RTL and testbench are the grade's.

.. image:: ../runs/routed_1_3.png
   :width: 600

The routed release 1.3 (layout of ``cdec8d0``), in release 1.2's outline and pins.

Targets
~~~~~~~

.. list-table:: Targets against measured figures, release 1.3 (signed off at ``cdec8d0``)
   :header-rows: 1
   :widths: 26 22 32 20

   * - target
     - specification or target
     - measured
     - run
   * - clock period at SS, setup
     - 833 ps
     - +25.6 ps slack, routed, extracted, worst of modes and corners
     - clean build of ``f4fbbab``
   * - hold at FF
     - 0 ps
     - +10.3 ps (func and shift, on a scan link between two spare flops)
     - clean build of ``f4fbbab``
   * - testbench, all runs
     - every run passes
     - 17 of 17 items
     - clean build of ``f4fbbab``
   * - output beats, latency, solve at 16 taps
     - 4 cycles a beat, exactly 6 cycles, 45,000 cycles
     - 4.000, 6, 38,533 as the locked goal scales it
     - testbench ``test=workload``, clean build of ``f4fbbab``
   * - footprint
     - release 1.2's ports, pins, pin order, outline and M9
     - kept (frozen check 5 of 5), LEF equal to release 1.2's
     - clean build of ``f4fbbab``, ``make spares-lef-compare``
   * - spare cells
     - about 56 clusters of about 16 cells, 20 um grid
     - 58 clusters, 928 cells, 1.53% of the cells, every row site within 13.8 um of a cluster
       (7.2 um on average)
     - ``make spare-check`` on the routed layout
   * - spare flops by clock
     - one ungated in each cluster, the other from its registers' clock
     - 81 ungated, 27 solver gate, 6 LMS gate, 2 ``pclk``
     - ``make spare-check`` on the routed layout
   * - cells
     - about 50,000
     - 52,476 synthesized, 60,470 placed and routed
     - clean build of ``f4fbbab``, project SLVT script
   * - SLVT share
     - 25% at most
     - 9.9% of the routed cells
     - project check of the layout
   * - utilization in the frozen L, halos included
     - as measured
     - 55.0% after detailed placement, 56.5% at global routing (release 1.2: 54.6% and 56.2%)
     - stage reports
   * - insertion delay pin to every ``core_clk`` sink
     - 350 ps at most
     - 265.5 to 302.4 ps at SS, 158.0 to 182.2 ps at FF
     - project clock check of the layout
   * - skew across ``core_clk``
     - 80 ps at most
     - 37.0 ps at SS, 24.2 ps at FF
     - project clock check of the layout
   * - gate latency against the trunk plan
     - within 25 ps
     - -10.7 to +10.9 ps at SS
     - project clock check of the layout
   * - gate enables
     - setup at SS and hold at FF against the gate's arrival
     - +258.9 ps and +100.7 ps at the worst gates
     - project clock check of the layout
   * - ``core_clk`` port registers from the mean arrival
     - 41.6 ps at most (5% of the period)
     - 5.4 ps at SS
     - clean build of ``f4fbbab``
   * - mean clock arrival for the top level
     - given at SS and FF
     - 297.6 ps at SS, 176.0 ps at FF (release 1.2: 293.2 and 172.9 ps)
     - clean build of ``f4fbbab``
   * - static IR drop per rail, power
     - 2%, none stated (macros 3.4 mW each)
     - 0.95%, 76.5 mW
     - clean build of ``f4fbbab``
   * - coverage, mutants
     - 90%, the locked bars
     - lines 100%, branches 98.8% by the testbench alone (99.0% with the scan capture bench);
       29 of 30 and 19 of 20
     - release run on the clean build of ``f4fbbab``
   * - DRC
     - no judged marker
     - 0 judged markers in 4 draws, 152 of 392 windows judged (152 of the 228 with cells)
     - record run and ``--only drc --seed`` 2 to 4 on its layout
   * - CI time on a clean checkout
     - about 20 minutes
     - 24 min 44 s alone, 22 of 22 steps in eight chains side by side (19 min 53 s for
       ``737f96a`` on a faster machine, with a project check beside it)
     - ``.ci/run``, commit ``b7ec63e``

Open
~~~~

- DRC: four draws (the default and seeds 2 to 4) judged 152 of the 392 windows, 152 of the
  228 that hold cells, with no judged marker. The notch's 112 windows hold nothing and the 52
  over the SRAMs were not drawn, as on release 1.2 (`spares closure
  <../runs/spares_closure.rst>`__).
- The set A and set B gates have no spare flop on their branch, and a fix in the filter lanes,
  the LMS or the forming MACs that adds a gate misses setup and needs new base layers
  (integration notes, Release 1.3 spare cells).
- A used spare failed the spare check, which had no option to leave out the spares that a fix
  has taken. Release 1.4 added it (``--used``, ``make metal-spare-check``).

Release 1.2, the 1.2 GHz speed grade
------------------------------------

Release 1.2 is commit ``6081559``, design ``apolda_sic_fast`` with the configuration
``signoff/apolda_sic_fast.toml``.

What changed
~~~~~~~~~~~~

The speed grade is release 1.1's RTL synthesized again at 833 ps (1.2 GHz) and laid out in
release 1.1's footprint, so it behaves as release 1.1 cycle for cycle and its LEF equals
release 1.1's byte for byte. The layout was made at ``26f6dd6`` and built again unchanged at
``6081559``. We tried 833 ps first by synthesis and placement alone, and the family table of
that trial, the runs, the trunk and the DRC draws are in the
`grade closure record <../runs/fast_closure.rst>`__. The budgets, threshold voltages and trunk
are in the design plan (Speed grade at 1.2 GHz), the review rows G1 to G7 in the design review
(Release 1.2 speed grade), and what the top level sees differently in the integration notes
(Release 1.2 speed grade).

The testbench gained one line after releases 1.0 and 1.1 were made, for design review G5. An
offer made while ``core_clk`` is high first waits for the falling edge, as the bench's rule for
its stream drivers says. The line changes no check and no stimulus value. Without it the frames
run failed at 833 ps by a race of the bench, which left the first clean build of the grade at
``26f6dd6`` SIGNOFF OPEN (`clean builds <../runs/signoff_clean.rst>`__). Release 1.0
(``8512620``) and release 1.1 (``b731945``) are unchanged as released. The new build gives their
final DEFs and their LEF and Liberty views byte for byte, and signs them off again with the
mended bench. Every run of the mended bench passes at 21 ``core_clk`` periods from 0.800 to
0.960 ns in both releases' configurations (504 runs, `phase sweep <../runs/phase_sweep.rst>`__).

Closed for the grade, besides what releases 1.0 and 1.1 closed: the trial at 833 ps and its
family table, the plan (budgets, threshold voltages, trunk), review rows G1 to G7, the layout
with setup, hold, insertion, skew, gate and enable targets met, the frozen footprint, the
hand-off views (``views/fast/``) and their integration notes, and the clock-phase sweep of the
bench. Nothing stands in ``signoff/pending``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The grade is built by the release's own stages in ``build/fast`` (``mk/fast.mk``). Any stage
runs as ``make fast-STAGE`` (for example ``make fast-detail_place`` or ``make fast-final``).
``make fast-views`` writes the hand-off views into ``build/fast/views/``, and its LEF and
Liberty files are committed under ``views/fast/``. ``make fast-checks`` runs the project's
checks on the grade's layout, ``make fast-lef-compare`` compares its LEF with release 1.1's, and
``make fast-signoff`` runs its sign-off. ``make family-report`` (or ``make fast-family-report``)
gives the worst path and SLVT cells of each multiplier family. ``make signoff`` builds the grade
after releases 1.0 and 1.1, from its own synthesis to its views.

``make signoff`` on a clean checkout of commit ``6081559`` rebuilt all three designs in
61 min 52 s and gave SIGNOFF PASS for each (29, 30 and 30 checks passed), with every project
check passing on all three layouts. ``signoff run signoff/NAME.toml --release`` on that build
for each of the three, run side by side, gave SIGNOFF PASS for all three (27 min 9 s,
35 min 55 s and 34 min 41 s). The grade's whole sign-off run and its release run give SIGNOFF
PASS (30 passed, frozen 5 of 5 against release 1.1's layout, goals 7 of 7 with the latency of
exactly 6 cycles, record 20 of 20), its project checks pass, and its LEF equals release 1.1's
byte for byte. Coverage and the mutant draw now run on it. The default draw and three more
seeds (11, 23 and 37) left no survivor that release 1.1's same draws had not left
(`mutant record <../runs/mutants.rst>`__). The records are in
`clean builds <../runs/signoff_clean.rst>`__ and the closure in the
`grade closure record <../runs/fast_closure.rst>`__.

CI runs the sign-off command's function checks (lock, design, testbench, mutants and coverage)
on the speed grade, its flow through detailed placement, equivalence with release 1.1's RTL, its
early run and its floorplan check against release 1.1's outline. It also runs the bad-input run
of the clock-phase sweep, where the bench without its line for design review G5 must fail at
833 ps.

.. image:: ../runs/routed_1_2.png
   :width: 600

The routed speed grade (layout of ``26f6dd6``, built again unchanged at ``6081559``) keeps
release 1.1's outline and pins.

Targets
~~~~~~~

.. list-table:: Targets against measured figures, release 1.2 speed grade (signed off at ``6081559``)
   :header-rows: 1

   * - target
     - specification or grade target
     - measured
     - run
   * - clock period at SS, setup
     - 833 ps
     - +25.7 ps slack, routed, extracted, worst of modes and corners
     - clean build of ``6081559``
   * - hold at FF
     - 0 ps
     - +9.5 ps (shift), +11.2 ps (func)
     - clean build of ``6081559``
   * - testbench, all runs
     - every run passes
     - 17 of 17 items, every run passing at 833 ps with the bench's G5 line
     - clean build of ``6081559``
   * - output beats, latency, solve at 16 taps
     - 4 cycles a beat, exactly 6 cycles (grade goal), 45,000 cycles
     - 4.000, 6, 38,533 as the locked goal scales it (the cycle counts are release 1.1's)
     - testbench ``test=workload``, clean build of ``6081559``
   * - footprint
     - release 1.1's ports, pins, pin order, outline and M9
     - kept (frozen check 5 of 5), LEF equal to release 1.1's (``cmp``)
     - clean build of ``6081559``, ``make fast-lef-compare``
   * - cells
     - about 50,000
     - 52,476 synthesized, 59,780 placed and routed
     - clean build of ``6081559``
   * - SLVT share
     - 25% at most
     - 11.9% of the routed cells
     - project check of the grade's layout
   * - utilization in the frozen L, halos included
     - as measured
     - 53.9% at floorplan
     - floorplan of the grade
   * - insertion delay pin to every core_clk sink
     - 350 ps at most, about 300 ps aimed
     - 265.5 to 302.6 ps at SS, 159.8 to 182.0 ps at FF
     - project clock check of the grade's layout
   * - skew across core_clk
     - 80 ps at most
     - 37.1 ps at SS, 22.2 ps at FF
     - project clock check of the grade's layout
   * - gate latency against the trunk plan
     - within 25 ps
     - -10.3 to +11.6 ps at SS
     - project clock check of the grade's layout
   * - gate enables
     - setup at SS and hold at FF against the gate's arrival
     - +296.5 ps and +97.5 ps at the worst gates
     - project clock check of the grade's layout
   * - mean clock arrival for the top level
     - given at SS and FF
     - 293.2 ps at SS, 172.9 ps at FF (release 1.1: 333.1 and 196.0 ps)
     - clean build of ``6081559``
   * - static IR drop per rail, power
     - 2%, none stated (macros 3.4 mW each)
     - 0.95%, 76.4 mW
     - clean build of ``6081559``
   * - coverage, mutants
     - 90%, the locked bars
     - lines 100% (1,038 of 1,038), branches 98.8% (401 of 406) by the testbench alone, as a
       release counts them (99.0% with the scan capture bench); default draw 29 of 30 and 19
       of 20; seeds 11, 23 and 37 28 of 30 each and 18, 15 and 18 of 20, with no survivor
       that release 1.1's same draws did not leave
     - release run of ``6081559``; seeds by ``--only mutants --seed N`` on the same sources
   * - DRC
     - no judged marker
     - 0 judged markers in 27 draws, 207 of 392 windows judged (the 228 with cells: 207)
     - `grade closure <../runs/fast_closure.rst>`__
   * - CI time on a clean checkout
     - about 20 minutes
     - 13 min 9 s (17 steps in seven chains side by side, alone on the machine)
     - ``.ci/run``, commit ``c96a1ba``

Open items
~~~~~~~~~~

- DRC coverage. On the speed grade's layout 27 draws judged 207 windows at least once (52.8%
  of 392, 207 of the 228 with cells), all with 0 judged markers. The target of about 90% of
  the 392 is not met. The 112 windows of the notch hold nothing, and no draw picked the 52 over
  the black-box SRAMs, which hold only supply straps, vias and a few signal wires. Those 52 and
  21 windows with cells are unchecked (`grade closure <../runs/fast_closure.rst>`__, DRC after
  sign-off).
- Margins. The speed grade takes the plan's Insertion margin changes and ends at 302.6 ps
  (47.4 ps under the limit), with hold at +9.5 ps. Its ``core_clk`` port registers sit 10.1 ps
  from the mean arrival at SS against a limit of 41.6 ps. The 34.8 ps given here before was the
  spread of the ``scan_clk`` port registers in shift, whose limit is 500 ps, read as the
  ``core_clk`` figure (integration notes, Release 1.2 speed grade).
- Phase sweep. The sweep ran the bench at 21 periods in 8 ps steps, in RTL only. Periods
  between the steps, other ``pclk`` periods and gate-level runs at other periods were not swept
  (`phase sweep <../runs/phase_sweep.rst>`__).
- Mutants. The four mutants that release 1.1 leaves open (22, 102 and 108 of seed 23, 19 of
  seed 37) are open in the speed grade as the same mutants of the same seeds, and the sign-off
  draws list mutant 103 in the grade too (`mutant record <../runs/mutants.rst>`__, Speed grade
  draws).

Release 1.1, the programmable clip hangover
-------------------------------------------

Release 1.1 is commit ``b731945``, design ``apolda_sic_hangover`` with the configuration
``signoff/apolda_sic_hangover.toml``.

What changed
~~~~~~~~~~~~

Release 1.1 adds ``HANGOVER`` (``GUARD`` bits 19:16, the clip flag's hangover in beats, reset 4)
as a functional ECO on the routed database of release 1.0. The RTL and testbench change is a
patch in ``eco/hangover/``, ``make eco-final`` brings it into the release 1.0 layout
(``mk/eco.mk``), and ``signoff/apolda_sic_hangover.toml`` signs it off with a ``[frozen]`` table
against release 1.0 and its own targets. The ECO is recorded in
`the hangover ECO record <../runs/eco_hangover.rst>`__. For the top level the block keeps its
outline, pins and LEF, and the integration notes (Release 1.1) list what changes.

Closed for release 1.1, besides what release 1.0 closed: the specification of the field
(interface specification, Registers), its review (design review, rows H1 to H5), the model and
cases (``tests/cases/hangover/``), and the ECO with its frozen check and targets. The release
1.0 cases ``lms`` and ``drops_and_pending`` were extended in this release as better tests for
mutants. Adding ``HANGOVER`` to the model changed no release 1.0 case (the model's release
switch, checked when the field was added).

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make eco-source`` writes the patched copy of the RTL and testbench under
``build/eco/hangover/src``. Then ``make eco-synth`` synthesizes it, ``make eco-layout`` brings
the patch into the release 1.0 layout, and ``make eco-final`` finishes the layout.
``make eco-views`` writes the hand-off views into ``build/eco/hangover/views/``, and its LEF and
Liberty files are committed under ``views/hangover/``. ``make eco-checks`` runs the project's
checks on the layout after the ECO, and ``make eco-signoff`` runs its sign-off and those checks.
``make sim SIM_DESIGN=eco/hangover/design.json`` runs the testbench on release 1.1.
``make signoff`` builds the ECO after release 1.0 and signs it off next.

The clean build of ``b731945`` made the release (`clean builds <../runs/signoff_clean.rst>`__),
and the clean build of ``6081559`` signed it off again unchanged. CI runs the sign-off command's
function checks (lock, design, testbench, mutants and coverage) on the patched copy of release
1.1.

.. image:: ../runs/routed_1_1.png
   :width: 600

The routed design of release 1.1 (commit ``b731945``) has the nine macros along the top of the
upper leg, and the notch at the top right is kept free for the receive decimation filter.

Targets
~~~~~~~

.. list-table:: Targets against measured figures, release 1.1
   :header-rows: 1

   * - target
     - specification or ECO target
     - measured
     - run
   * - clock period at SS, setup
     - 941 ps
     - +33.6 ps slack, routed, extracted, worst of modes and corners
     - clean build of ``b731945``
   * - hold
     - 0 ps
     - +5.9 ps (FF)
     - clean build of ``b731945``
   * - output beats, latency, solve at 16 taps
     - 4 cycles a beat, 8 cycles, 45,000 cycles
     - 4.000, 6, 40,092 at 8 sweeps, measured at 16 taps. The 38,533 that the locked goal
       reports is the 20-tap count (60,208) scaled by (16/20)^2
     - testbench ``test=workload``, clean build of ``b731945``, and at 16 taps on the patched
       copy `Solve length at 12, 16 and 20 taps <../runs/solve_taps.rst>`__
   * - cells
     - about 50,000
     - 50,240 synthesized, 57,559 placed and routed
     - clean build of ``b731945``
   * - SLVT share
     - 25% at most
     - 2.2% of the routed cells
     - project check of the ECO layout
   * - insertion and skew across core_clk
     - 350 ps, 80 ps
     - 309.3 to 346.8 ps, 37.5 ps at SS (no sink later than release 1.0's latest)
     - project clock check of the ECO layout
   * - gate latency against the trunk plan
     - within 25 ps
     - -11.3 to +7.0 ps at SS
     - project clock check of the ECO layout
   * - static IR drop per rail, power
     - 2%, none stated
     - 0.84%, 67.4 mW (macros an estimate)
     - clean build of ``b731945``
   * - cells added, removed, resized, moved
     - 275, 72, 0, 0 at most
     - 189, 29, 0, 0
     - frozen check, clean build of ``b731945``
   * - nets routed again
     - 366 at most
     - 339
     - frozen check, clean build of ``b731945``
   * - line and branch coverage
     - 90%
     - 100% lines, 98.8% branches
     - clean build of ``b731945``
   * - CI time on a clean checkout
     - about 20 minutes
     - 21 min 38 s (11 steps, run beside a whole ``make signoff`` on the same machine; the two function checks, the SRAM enable checks, the early run and the mutant proofs take most of it)
     - ``.ci/run``, commit ``b731945``

Open items
~~~~~~~~~~

- DRC coverage. Five draws on the release 1.1 layout covered about 166 windows together, with
  no judged marker (`the hangover ECO record <../runs/eco_hangover.rst>`__, DRC in further
  draws).
- Margins are small in releases 1.0 and 1.1. Hold is +5.9 ps at FF, and the latest core_clk
  sink is 3.2 ps under the 350 ps insertion limit (integration notes, What the figures rest
  on).
- Mutants. Four mutants of the draws with seeds 23 and 37 are left open, each with its reason in
  the `mutant record <../runs/mutants.rst>`__ (Left open now). Mutant 22 changes no output by
  reading, but its proof stayed undecided under PDR and induction. Three only move status or
  reset timing within what the specification leaves open (102 and 108 by its Registers section,
  19 by its Resets section). Mutants 93 and 99 are now proved on the LMS unit under an input
  rule that the block is proved to keep, and mutant 13 is caught by the scan capture bench
  beside the testbench (an extra bench, which does not count at a release). The sign-off draws
  list mutants 20 and 103 as survivors (104 in place of 103 on release 1.0), because the
  testbench may not reach inside the design. Mutant 22 stays listed after its proof attempts
  under PDR and induction, all undecided.
- ECO repair path. The repair path of the ECO stage was not exercised on release 1.1, since
  nothing failed there. The ``[frozen]`` except list is copied from the patch summary, so a
  changed patch needs it renewed (`the hangover ECO record <../runs/eco_hangover.rst>`__).
- Software written for release 1.0 that writes ``GUARD`` as a whole word sets the hangover to 0
  in release 1.1 (interface specification, Registers).

Release 1.0
-----------

Release 1.0 is commit ``8512620``, design ``apolda_sic`` with the configuration
``signoff/apolda_sic.toml``.

What changed
~~~~~~~~~~~~

Release 1.0 is the first release. Its RTL is frozen and locked, and the outline is pinned (die
274.32 um by 137.16 um, L area 26,338 um2). The floorplan, trunk, power grid and budgets are
derived in the design plan, and the integration notes describe the block for the top level.

Closed for release 1.0: the RTL, testbench, model, constraints in both modes, scan (eight
chains), the clock trunk and trees, routing, GDS, the whole sign-off run and the release run,
the hand-off views and their integration notes, coverage, and every survivor of the mutant
draws, answered with a better test or a proof, or left open with its reason in the
`mutant record <../runs/mutants.rst>`__. The port slacks of the Liberty models agree with the flat
layout within 0.84 ps at every port check (release 1.0 views, ``make views``), once both count
from the mean clock arrival, and the reset ports are written as recovery checks.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds release 1.0 first, every stage to GDS and the hand-off views
(``make views``, into ``build/views/``), runs ``signoff run signoff/apolda_sic.toml`` on it and
then the project's checks (``make checks floorplan-check lef-check``). The LEF and Liberty views
are committed under ``views/``. The clean build of ``8512620`` (18 min 55 s) and
``signoff run signoff/apolda_sic.toml --release`` on it made the release, and the figures marked
release run or clean build in the table below are theirs
(`clean builds <../runs/signoff_clean.rst>`__). The clean build of ``6081559`` signed release
1.0 off again unchanged.

CI runs on release 1.0 the sign-off command's function checks (lock, design, testbench,
mutants and coverage), the mutant proofs and the SRAM enable checks with their bad-input runs,
the model's unit tests, a check that the committed test cases equal the generator's output, the
flow through detailed placement, equivalence of that netlist with the RTL, the early sign-off
run on the placed layout, and the floorplan and scan check with its bad-input run.

.. image:: ../runs/routed.png
   :width: 600

The routed design of release 1.0 (commit ``8512620``), with the same macros and notch as the
later releases.

Targets
~~~~~~~

.. list-table:: Targets against measured figures, release 1.0
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - clock period at SS, setup
     - 941 ps
     - +33.6 ps slack, routed, extracted, worst of modes and corners
     - release run
   * - hold
     - 0 ps
     - +5.8 ps (FF)
     - release run
   * - output beats under sustained input
     - 4 cycles a beat
     - 4.000
     - testbench ``test=workload``, release run
   * - receive pin to output pin
     - 8 cycles or fewer
     - 6
     - testbench ``test=workload``, release run
   * - solve, set closed to last tap, at 16 taps
     - 45,000 cycles
     - 40,092 at 8 sweeps, measured at 16 taps. The 38,533 that the locked goal reports is the
       20-tap count (60,208) scaled by (16/20)^2
     - testbench ``test=workload``, release run at 20 taps, and at 16 taps
       `Solve length at 12, 16 and 20 taps <../runs/solve_taps.rst>`__
   * - cells
     - about 50,000
     - 50,241 synthesized, 57,399 placed and routed
     - release run
   * - die area
     - 37,625 to 37,626 um2 (frozen outline)
     - 37,625.7 um2
     - release run
   * - SLVT share
     - 25% at most
     - 2.2% of the routed cells
     - project check, clean build
   * - starting utilization over the L, halos included
     - 53%
     - 52.9%
     - floorplan of the clean build
   * - insertion delay pin to every core_clk sink
     - 350 ps at most
     - 309.3 to 346.8 ps at SS, 180.8 to 203.9 ps at FF
     - project clock check, clean build
   * - skew across core_clk, macros and gates included
     - 80 ps at most
     - 37.5 ps at SS, 23.1 ps at FF
     - project clock check, clean build
   * - gate latency against the trunk plan
     - within 25 ps
     - -11.3 to +7.0 ps at SS
     - project clock check, clean build
   * - static IR drop per rail
     - 2%
     - 0.84% VDD, 0.68% VSS
     - release run
   * - power, workload activity
     - none stated
     - 67.4 mW, of which macros 40.4 mW (an estimate, see below)
     - release run
   * - line and branch coverage
     - 90%
     - 100% lines, 98.8% branches
     - release run
   * - CI time on a clean checkout
     - about 20 minutes
     - 10 min 1 s (10 steps; the sign-off function checks, the SRAM enable checks, the early run and the mutant proof take most of it)
     - ``.ci/run``, commit ``8512620``

The command's own clock skew figure (67.8 ps) is the spread of ``scan_clk`` in ``shift`` at SS
over both clock domains, not the core_clk target above. Shift hold is met across it (+30.1 ps at
SS, +5.8 ps at FF).

Open items
~~~~~~~~~~

- DRC coverage. The deck judged 79 of the 392 windows in each run.
- The SRAMs are black boxes (no layout in the kit) with typical timing views only. Their power
  is the Liberty tables' 13.4 mW plus the specification's 3 mW for each of the nine, so paths
  through them, the power and the drop are estimates.
- No LVS deck exists for ASAP7. The command traced metal to the cells' pins only.
- Mutants. The sign-off draws list mutants 20 and 104 as survivors, because the testbench may
  not reach inside the design. Mutant 104 is proved to change no output, and mutant 20 is
  caught by enable checks bound beside the testbench (``checks/mutant_proofs``), both in CI.
- The equivalence job takes 13 undefined ``$pmux`` defaults as don't-care. Each is listed in
  the `tools notes <../tools/README.rst>`__ with the reason it is never selected.
- Scan capture is not timed, because only ``func`` and ``shift`` have constraints.
- The command's RTL check proves most registers' next states and compares the rest over 64
  random runs of 20,000 cycles. CI's equivalence job proves the placed netlist of release 1.0
  equal to its RTL in full, and the sign-off's equivalence check proves the release 1.1 layout
  equal to the patched netlist.
- The sign-off command's IR check supplies 0.7 V, where the specification's corner is 0.63 V.
  The drop (5.87 mV) is 0.93% of 0.63 V, under 2% either way.
- The plan's M8 horizontal straps are left out of the power grid (design plan, Power grid).
  Power uses M8 and M9 only, besides the rails, as specified.
- The LEF abstract shows the notch as free to a router only. A placer needs an OVERLAP layer
  added to a copy of the technology LEF (integration notes, Hand-off views).
