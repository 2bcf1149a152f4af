Release 1.1: the programmable clip hangover as a functional ECO
===============================================================

Release 1.1 adds ``HANGOVER`` (``GUARD`` bits 19:16) on the routed database of release 1.0
(``8512620``). The RTL change is ``eco/hangover/rtl.patch`` (37 lines added, 17 removed in four
files), and ``make eco-final`` takes the release 1.0 layout to the release 1.1 layout in about
five minutes on six cores. The figures below are from the whole sign-off run of the staged ECO build
(``signoff run signoff/apolda_sic_hangover.toml -j 10 --record``, SIGNOFF PASS, 30 passed),
which the clean build of the release commit ``b731945`` repeated figure for figure.

The patch as synthesized
------------------------

The patched copy of the RTL is synthesized with the release's script and settings (50,240 cells
against 50,241). Comparing the two RTL versions register by register (``flow/eco_registers.py``)
gives 6 registers whose next state changes (``flag``, ``burst_end`` and ``prdata[19:16]``),
16 new ones (``image_hangover``, ``settings_word[26:23]``, ``cfg_hangover`` and the ``age``
count) and 4 that go (``raw_history``). In the new netlist the input cones of the changed and
added registers hold 167 gates, so the patch as synthesized is 183 cells. In the release 1.0
layout 68 gates feed only the changed and removed registers.

The targets of ``signoff/apolda_sic_hangover.toml`` were set from these figures before the
first layout run of the patch:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derived as
   * - ``cells_added``
     - 275
     - the synthesized patch (183), and half again for port buffers, inverters and repair
       buffers
   * - ``cells_removed``
     - 72
     - the 68 gates that feed only the changed and removed registers, and the 4 removed
       registers
   * - ``cells_resized``, ``cells_moved``
     - 0
     - no start cell is resized or moved
   * - ``nets_rerouted``
     - 366
     - two nets for each cell of the synthesized patch

How the ECO is built
--------------------

``flow/eco_patch.py`` walks each changed register's cone in the new netlist and stops at the
first net that the layout already carries. A candidate comes from 256 rounds of random
simulation of both netlists, whose leaves (register outputs, macro pins, ports) are shared, and
Z3 then proves the match, or its complement, which gets a new inverter. Of 72 candidates, 30
were proved equal, 6 complementary and 36 refuted. The patch then needs 57 gates from the new
netlist, 6 inverters, 5 port buffers for the inputs that release 1.0 did not read
(``pwdata[19:16]``, ``pstrb[2]``) and the 16 flops as SDFH scan flops. It removes the 4 history
flops and 25 gates and buffers that then drive nothing.

``flow/eco_apply.tcl`` applies the patch to the release 1.0 database. Every start cell is
locked, so detailed placement moves only the new cells. The repairs are fenced: every start
cell and every net that the patch left alone is dont-touch, so setup repair (20 ps margin) and
hold repair (10 ps, in ``func`` and ``shift``) can only size new cells and buffer touched nets.
Only the touched nets lose their wires and are routed again. The release's own ECO stage
(``flow/eco.tcl``) and final stage then run unchanged on the result.

Each new flop takes the clock and scan enable nets of the nearest register of its own clock
region (the first gate above it and its root), so no gate, trunk buffer or plan changes. The
four ``age`` flops hang on two ungated leaves of the west trunk tap, ``cfg_hangover`` on two
more, and the eight ``pclk`` flops on two leaves of the ``pclk`` tree. New ``core_clk`` flops join
the shortest core chains and the ``pclk`` flops chain 7. The chains are 1181 (five) and 1180
(two) core flops, and 147 ``pclk`` flops.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - result
   * - 1
     - cones copied down to nets with the same structure, 115 gates
     - routed with no router marker, but setup -275.9 ps at SS on placement wires. The copied
       comparator (eleven levels of x1 gates) spans from the receive registers at x = 155 um
       to the flag at x = 41 um without a buffer
   * - 2
     - nets reused when random simulation and Z3 prove them equal, 91 gates
     - -415.1 ps on placement wires and -262.8 ps on extracted ones. The release's ECO stage
       could not repair it and changed 1,078 cells trying
   * - 3
     - complements reused through inverters (57 gates), new cells placed at the mean of their
       nets' pins, new flops clocked from the nearest register of their region
     - setup +5.0 ps on extracted wires, but the new paths missed hold by up to 19.2 ps, and
       the release's ECO stage then repaired every endpoint of the block within its 5 ps
       margin, adding 1,093 hold buffers
   * - 4
     - setup and hold repair of the new paths in the patch stage, fenced to them
     - setup +26.6 ps, hold +6.1 ps, nothing to repair in the ECO stage, no router marker. The
       clock check failed: the new flops' pins were missing from the extraction, because their
       names lacked the escapes of their brackets and the DEF and SPEF named them differently.
       The floorplan check failed on core chains of 1187 and 1177 flops
   * - 5
     - escaped instance names, new core flops to the shortest chains
     - the layout of this release, below

Run 3 showed that the release's ECO stage, given a layout with new hold misses, repairs every
endpoint under its 5 ps margin across the whole block. From run 4 on nothing fails when it
runs, so its repair path was not exercised on release 1.1. It timed both modes at SS and FF
on extracted wires and ran the router's checker on the whole layout, and its cell list is
empty.

Result
------

The frozen check held ports, pins, pin order, outline, placement and clock tree to the
release 1.0 layout, with the 29 removed cells and the 20 changed clock sinks named under
``except``. Its figures against the targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1
   * - ``cells_added``
     - 275 at most
     - 189 (57 copied gates, 6 inverters, 5 port buffers, 16 flops, 105 repair buffers)
   * - ``cells_removed``
     - 72 at most
     - 29 (25 gates and buffers, 4 flops)
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 366 at most
     - 339

Before and after, from the whole sign-off runs and the project checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst of modes and corners
     - +33.6 ps
     - +33.6 ps (the same path, in the solver)
   * - hold slack
     - +5.8 ps (FF)
     - +5.9 ps (FF)
   * - router markers, sign-off routing check
     - 0
     - 0
   * - judged DRC markers, default draw of 79 windows
     - 0
     - 0
   * - placed cells, SLVT share
     - 57,399, 2.2%
     - 57,559, 2.2%
   * - cell area, wire length
     - 8,611.6 um2, 319,467 um
     - 8,628.5 um2, 321,893 um
   * - insertion at SS, skew (project clock check)
     - 309.3 to 346.8 ps, 37.5 ps
     - 309.3 to 346.8 ps, 37.5 ps
   * - gate latency against the plan
     - -11.3 to +7.0 ps
     - -11.3 to +7.0 ps
   * - core_clk sinks
     - 8,282
     - 8,286
   * - power, static drop
     - 67.36 mW, 0.84%
     - 67.38 mW, 0.84%
   * - scan chains (core, pclk)
     - 1181 and 1180, 139
     - 1181 and 1180, 147

No added sink arrives later than the latest sink of release 1.0: the latest ``core_clk`` sink
is the same set B register at 346.8 ps in both layouts. The release 1.1 layout passes the scan
shift through all eight chains, the reset state check, the clock targets, the SLVT share, the
floorplan and scan check and the LEF read-back (``make eco-checks``).

The default mutant draw on the patched design leaves two survivors, the same mutations as
release 1.0's survivors 20 and 104 (the matrix SRAM's chip enable held high, and the
``state == LOAD`` guard of ``tap_rd_index``), in solver code that the patch does not touch. The
SRAM enable checks and the proof of ``checks/mutant_proofs`` answer them there.

DRC in further draws
--------------------

The drc group ran on the release 1.1 layout with five draws of 79 windows each, each into its
own folder (``signoff run signoff/apolda_sic_hangover.toml --only drc --seed N -j 4 --out
build/eco/hangover/drc_seedN``, and the default draw in the whole run):

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - judged markers
     - markers in rules that stock blocks break
   * - default
     - 79
     - 0
     - 42,465
   * - seed 2
     - 79
     - 0
     - 41,788
   * - seed 3
     - 79
     - 0
     - 41,712
   * - seed 4
     - 79
     - 0
     - 42,680
   * - seed 5
     - 79
     - 0
     - 41,598

Together the five draws covered about 166 of the die's 392 windows (the window of each draw
was read back from the centre of the shapes in its clipped GDS, which can place a window at the
die's edge one column off). About 226 windows, some 60% of the L, were never checked.

What failed or went unchecked
-----------------------------

- The repair path of the release's ECO stage was not exercised on the release 1.1 layout,
  because nothing failed when it ran. Run 3 exercised it and showed that it repairs the whole
  block within its margin, not only the new paths.
- The except list of ``[frozen]`` is copied by hand from the patch summary. The frozen check
  fails on a listed name that matches no change and on a change that no name covers, so a new
  patch run that changed the list would fail sign-off until the list is renewed.
- The nets that are taken over rest on Z3's proofs of the cones in the cell functions read from
  the Liberty files. The sign-off's equivalence check then proves the final netlist equal to
  the patched netlist, register by register, and passed.
- About 60% of the die's windows were never judged by the DRC deck, in any draw.
- Scan capture is not timed, as in release 1.0.
