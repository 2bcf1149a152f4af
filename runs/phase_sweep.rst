Clock-phase sweep of the testbench
==================================

Design review G5 found a race in the testbench: after an APB access, the first stream offer
could start while ``core_clk`` was high and be withdrawn at the falling edge before any rising
edge sampled it. It made the run ``test=frames +then=hangover_field`` fail at 833 ps (DROPS
0x38 for 0x39) on release 1.1's unchanged RTL, and at 83 of 161 periods from 0.800 to
0.960 ns; the releases at 941 ps passed only because of where the ``pclk`` edges fell. The
bench now carries one line at the start of its offer task (an offer made while ``core_clk`` is
high first waits for the falling edge, as the stream drivers' rule in the bench says). The
record of the race as first found, with the one-line mend on a copy of the bench, is in
`the grade's closure record <fast_closure.rst>`_.

To look for other races of the same kind, every run of the mended bench was run at 21
``core_clk`` periods, from 0.800 to 0.960 ns in 8 ps steps, with ``pclk`` and ``scan_clk`` at
their own periods, so that the APB accesses and resets fall at other phases of the core clock
at each period. ``make phase-sweep`` (``mk/phase.mk``) builds the bench once in Verilator, runs
every run of the configuration at every period side by side, and writes a table of results; a
run passes as under ``make sim`` (exit 0, last line ``BENCH PASS``, no ``BENCH FAIL`` or
``%Error``). ``make phase-sweep-fails`` is its bad input: release 1.1's bench with the G5 line
taken out fails its frames run at 833 ps with DROPS 0x38 for 0x39, as the frozen bench did; it
runs in CI.

Commit ``6081559``, outside CI, the two sweeps side by side (3 and 4 cores):

::

    make phase-sweep PHASE_NAME=release_1_0 PHASE_CPUS=8-10 PHASE_JOBS=3
    make eco-source
    make phase-sweep PHASE_NAME=release_1_1 SIM_DESIGN=eco/hangover/design.json PHASE_CPUS=11-14 PHASE_JOBS=4

.. list-table::
   :header-rows: 1

   * - configuration
     - runs
     - periods
     - runs made
     - failures
   * - release 1.0 (``design.json``: release 1.0's RTL, the bench)
     - 12
     - 21 (0.800 to 0.960 ns)
     - 252
     - 0
   * - release 1.1 (``eco/hangover/design.json``: the patched copy of RTL and bench, which the
       speed grade also runs)
     - 12
     - 21 (0.800 to 0.960 ns)
     - 252
     - 0
   * - bad input: release 1.1's bench without the G5 line, frames run only
     - 1
     - 1 (0.833 ns)
     - 1
     - 1 (DROPS 0x38 for 0x39, as expected)

The runs are ``workload``, ``smoke``, ``lms``, ``clip_solve``, ``solve_fullscale``,
``drops_and_pending``, ``resets``, ``frames``, ``core_reset``, ``apb_reset``, ``short_reset``
and ``lms_toggle``, with release 1.1's ``+then=`` hangover parts where its configuration lists
them. No other phase race showed up at these periods, so nothing new stands in
``signoff/pending``.

What the sweep does not cover: the periods between the 8 ps steps (the frames run alone was
swept in 1 ps steps over the same range when the race was found, with the mend on a copy, and
passed at all 161), ``pclk`` at periods other than its own 10 ns, and gate-level runs, which
the sign-off command's gate simulation makes only at each design's own period.
