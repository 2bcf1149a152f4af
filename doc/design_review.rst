Design review
=============

Before design work the plan was read against the requirements alone, and each finding
below comes with a worked case that breaks the plan as written. A second reading of the
plan added the last three rows. The column "covered by" names
the test or run that shows the fix, and the status of each is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One echo tap ``r[n] = 0.3j x[n-1]``. LMS converges to ``+0.3j`` but the plan's
       ``p = sum x r*`` solves to ``-0.3j``, so a reseed quadruples the residual.
     - high
     - One convention for estimate, LMS and normal equations
       (``R = sum conj(x) x^T``, ``p = sum conj(x) r``).
     - model unit test of the reseed on a known echo (LMS and solver taps agree), case
       ``clip_solve`` in the testbench
   * - R2
     - Group index ``n mod 4`` is right only at 16 taps. At 20 taps taps 16 to 19 never
       adapt, at 12 taps one beat in four addresses missing taps.
     - high
     - ``g = n mod (TAPS/4)``, counted from the first beat after reset.
     - model unit tests at 12, 16 and 20 taps with echo energy in the last group, case
       ``lms``
   * - R3
     - An update visible at beat ``n+2`` needs the whole estimate, error, broadcast,
       multiply and write loop in eight cycles, which does not fit.
     - high
     - The update of beat ``n`` is applied as beat ``n+3`` is accepted and first used by
       the estimate of beat ``n+4``, for every tap count and beat spacing.
     - testbench case ``lms``, every cancelled sample against the model
   * - R4
     - ``LMS_EN`` falls with an update in the last LMS stage. The gate freezes the
       stage, the ungated taps add the frozen delta every cycle and saturate.
     - high
     - Writes from a gated region are qualified by an ungated copy of its enable. Gates
       close only with their pipeline empty, and valid flags clear on reopening.
     - testbench run toggling ``LMS_EN`` in mid-traffic with a periodic stimulus, and
       a full solve compared with the model
   * - R5
     - In reset no gate is enabled, so gated flops never see the synchronous reset and a
       random reseed strobe can fire.
     - high
     - The synchronized core reset is ORed into every gate enable.
     - four-state simulation of the netlist from reset, gate-level runs from random and
       all-ones starts (sign-off)
   * - R6
     - A reset of one domain alone repeats a transfer (a spurious ``SOLVE``) or loses one,
       so the outcome depends on how many writes came before.
     - high
     - Each reset crosses as a level, toggles are held at 0 while either side is in
       reset, writes to core registers answer ``pslverr`` during a core reset, and the
       image without commands is sent again at the end of a reset.
     - testbench reset runs, each reset alone after one and after two writes and with a
       write in flight, and an access in the first cycle after each reset
   * - R7
     - Clips every 400 beats restart every 512-beat fill, so no set ever closes and the
       row exclusion in the solver is dead logic.
     - medium
     - Flags are recorded with their beats and their rows skipped. A set with more than
       64 flagged rows is discarded and refilled.
     - testbench case ``clip_solve`` (flags every 400 beats, a 65-row set discarded)
   * - R8
     - Transmit at ``-2048-j2048`` for 496 rows gives a diagonal of 4.16e9, past the
       32-bit range, so the stored diagonal wraps negative.
     - medium
     - 36-bit accumulators, ``R`` and ``p`` stored shifted right by two with saturation.
     - testbench case ``solve_fullscale``, model unit test
   * - R9
     - Gauss-Seidel with two matrix reads a cycle from a single-port macro. Eight sweeps
       take about 2,300 cycles, not 1,200, and 15 sweeps at 12 taps pass the limit.
     - medium
     - One MAC in the sweeps, solution and reciprocals in registers, ``SWEEPS`` 1 to 12
       with larger writes clamped.
     - testbench ``solve_cycles`` figure, read back of a clamped ``SWEEPS`` write
   * - R10
     - With 300 ps of insertion charged from the pin, about 90 ps remain for the output
       wire, and the output registers sat 50 to 100 um from their pins.
     - high
     - Port budgets count from the mean clock arrival, port registers sit at their pins
       on branches within 30 ps of the mean.
     - sign-off port budgets and port-register skew in both modes, floorplan check of pin
       sides
   * - R11
     - The macros take 5,900 um2 with halos and channels, not 5,000, so the planned
       250 x 125 um L starts near 59% and the strip under the macros near 70%.
     - medium
     - The L is sized from the macros' LEF sizes and the cell area after the scan swap.
       The solver's MACs sit at the elbow.
     - floorplan check of utilization over the L
   * - S1
     - A core reset shorter than a ``pclk`` period is never sampled by ``pclk``. The
       core returns to its defaults but the register file never resends, and the core
       repeats the last transfer.
     - high
     - ``core_rst_n`` is also caught by a reset synchronizer in the ``pclk`` domain, which
       asserts at once. The core side of the crossing stays in reset until the ``pclk``
       side has released.
     - testbench run with a core reset pulse shorter than a ``pclk`` period
   * - S2
     - ``presetn`` alone returns the registers to their defaults while the core keeps
       the old settings, so the outcome depends on earlier writes.
     - medium
     - The image is sent at the end of ``presetn`` as well as at the end of the core
       reset.
     - testbench case ``resets``
   * - S3
     - A second burst during a fill starts a fill of the free set, which then waits for
       the solver and reseeds 82,600 cycles after it closed.
     - medium
     - From the start of a fill to the end of its solve every request is held as the one
       pending request, and its fill starts only then.
     - testbench case ``drops_and_pending``

Release 1.1 hangover
--------------------

Release 1.1 adds the ``HANGOVER`` field in bits 19:16 of ``GUARD``, and the change got
the same kind of review before its patch was written. The review read the requirements,
the interface specification with the change, the change request, and the RTL and model
of release 1.0. It worked cases through them by hand and with the model: ``HANGOVER``
raised, lowered and rewritten while the flag is held, 0 and 15 during a burst, burst
ends in each state of the sequencer, writes with and without ``pstrb[2]``, ``HANGOVER``
0 with clips on consecutive beats in a fill and in a solve, ``SOLVE`` in a transfer with
a changed ``GUARD``, each reset alone in mid-traffic with an access in the first cycle
after it, and the settings crossing. No RTL was simulated. Cases without a fault are not
listed. Release 1.1 cases run in the testbench as ``hangover/NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Software for release 1.0 writes ``GUARD`` as a whole word (``pstrb`` 0xF, bits
       19:16 at 0), so ``HANGOVER`` becomes 0. Made at release 1.1, case ``resets``
       flags its guard-band beat alone, makes LMS updates on the four beats that release
       1.0 holds, and differs in every later output. Case ``smoke`` reads 0x00040010 as
       the reset value and 0x000F0005 after a write of 0xFFFFF805.
     - high
     - None in the design, because the place of the field is the customer's. The
       specification warns that such a write sets ``HANGOVER`` to 0, and that software
       must write ``GUARD`` with ``pstrb[2]`` at 0 or with the ``HANGOVER`` it wants in
       bits 19:16. The release 1.0 cases still come out of the model unchanged through
       its release switch, and every release 1.1 case is made at 1.1.
     - CI's ``make cases`` and compare, model tests ``test_reset_values``,
       ``test_write_masks_and_clamps``, ``test_strobes_write_their_lanes`` and
       ``test_hangover_4_is_release_1_0``, cases ``hangover/smoke``,
       ``hangover/resets`` and ``hangover/hangover_flag``
   * - H2
     - ``HANGOVER`` 0, beat 10 near full scale and beat 11 not, so beat 11 ends the
       burst. An APB reset alone then gives the core ``HANGOVER`` 4, while ``f`` and
       ``a`` stay. The rule leaves beats 12 to 14 unflagged and makes their LMS updates,
       but the claim that 4 gives release 1.0 (``raw[n]`` or ... ``raw[n-4]``) flags
       them.
     - medium
     - The flag is defined by the rule with ``f`` and ``a`` for every history of
       ``HANGOVER``. Release 1.0's form is given only as a consequence at beats ``n``
       with ``HANGOVER`` 4 on beats ``n-3`` to ``n``, which holds everywhere while it
       has been 4 since the last core reset. The ``presetn`` row lists ``f`` and ``a``
       among what the core keeps.
     - model tests ``test_release_1_0_form_where_hangover_was_4`` and
       ``test_hangover_4_from_an_apb_reset_keeps_a_fallen_flag``, cases
       ``hangover/hangover_discard`` (first step) and ``hangover/hangover_flag``
       (``APB_RESET`` with the flag held)
   * - H3
     - ``REACQ_EN`` qualifies a burst end one core cycle after ``GUARD`` and
       ``HANGOVER`` judge the flag. With ``REACQ_EN`` 0, ``HANGOVER`` 4 and a clip at
       beat ``m``, a transfer of ``REACQ_EN`` 1 and ``HANGOVER`` 15 that lands between
       the two for beat ``m+5`` starts a fill at ``m+5``, which neither image alone
       would do.
     - medium
     - None in the design, because release 1.0 already takes ``GUARD`` a cycle before
       ``REACQ_EN`` and ``HANGOVER`` goes with ``GUARD``. The specification states
       which values judge a beat, that a transfer switches at one core clock edge, and
       the three outcomes of the case. Tests wait for ``CFG_PENDING`` at 0 before the
       beats that a change must judge.
     - model test ``test_beat_needs_settle_after_write``, so no case has a beat with a
       transfer in flight. No run moves a transfer across a beat yet.
   * - H4
     - A set with more than 64 flagged rows whose closing beat is a burst end, here made
       by a lowered ``HANGOVER``. Two rows of the specification fit it (during a fill,
       after a discard), and the model refused it. The snapshot unit of release 1.0,
       which the patch leaves alone, sets the pending flag, keeps it through the refill,
       and starts a second fill after the refill's solve.
     - low
     - A row of the specification gives that outcome, and the model follows it.
     - model test ``test_burst_end_on_the_closing_beat_of_a_discarded_set``, case
       ``hangover/hangover_discard`` (``PENDING`` after the refill's solve, then a fill
       of set B)
   * - H5
     - The sign-off list of unread inputs held ``pwdata[16]`` to ``pwdata[19]`` and
       ``pstrb[2]``, with the reason that no register uses them. With ``HANGOVER`` in
       lane 2 that is false, and a patch that never reads ``pstrb[2]`` would pass the
       lint.
     - low
     - The five names are left out of the list in the release 1.1 configuration,
       ``signoff/apolda_sic_hangover.toml``.
     - ``signoff run --only design`` on that configuration, case
       ``hangover/hangover_flag`` (lane 2 alone, lanes 0 and 1 alone, lane 3 alone)

Release 1.2 speed grade
-----------------------

The speed grade at 1.2 GHz came with four findings of the plan's own review (G1 to G4, then
written for 1.25 GHz), and a second review by a reader who had no part in the grade. That
reader took the requirements, the plan with its speed grade section, the grade's locked
limits, the project's plan, constraints and sign-off record, worked the budgets at 833 ps, and
ran release 1.1's RTL and testbench at several periods in simulation. It found G5 to G7.
Areas it checked and found sound were the port budgets, the crossings' one-period bound, the
gate enables, the SRAM access, power and drop, scan shift, hold at FF, the solve and LMS
schedules, the utilization, the mean latencies and the trunk.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The period falls by 108 ps, and three multiplier families (filter lanes, forming
       MACs, LMS) were within 33.6 to 72 ps of the release 1.0 clock. A rebalance out of a
       product stage lands in the filter's accumulation loop or the MACs' accumulate loop,
       which cannot take a register under the frozen schedule.
     - high
     - A trial synthesis and placement at 833 ps records each family's worst path, SLVT
       count and the gain it needs before the layout. Every family reached its gain
       (74.4 ps at most) from synthesis at the new period, so no rebalance was made.
     - trial table in the design plan (Speed grade, Budgets), ``make family-report``; the
       grade's sign-off setup slack at SS (+25.7 ps)
   * - G2
     - The re-planned trunk moves the mean register arrival about 40 ps earlier at SS and
       24 ps at FF. A top level that keeps release 1.1's balance clocks its neighbours
       late against our port registers at FF.
     - medium
     - The plan and the integration notes give the grade's mean latency at SS and FF (and
       of pclk and scan_clk), and the top re-balances for the grade.
     - ``mean_at_registers`` of the grade's routed trunk table, the means of the whole
       sign-off run (293.2 and 172.9 ps), and its port skew (10.1 ps, limit 41.6 ps)
   * - G3
     - The balance target quoted set B's latest register (305.7 ps) as the solver tree's,
       whose mean was 297.5 ps. Aimed 5 ps short of 305 ps, the small trees land near
       305 ps again once routed.
     - low
     - The balance aims 5 ps short of the solver tree's mean, measured on the grade's own
       tree at the clock tree stage (``CTS_BALANCE_SHORT_PS``).
     - project clock check on the grade's layout (latest sink 302.6 ps, in the solver's
       own tree; skew 37.1 ps)
   * - G4
     - Release 1.0 started at 52.9% of the L. A larger netlist from synthesis at the
       faster period starts higher in the frozen outline, and a floorplan check that holds
       utilization to 53% fails.
     - low
     - The floorplan check takes ``--outline-of``: it holds the grade to release 1.1's
       outline and reports the utilization as measured.
     - floorplan check of the grade (CI step ``fast-floorplan``, and ``make fast-checks``
       against release 1.1's final DEF), with a smaller L as bad input in
       ``floorplan-check-fails``
   * - G5
     - The frozen testbench fails its run ``test=frames +then=hangover_field`` at 833 ps on
       release 1.1's unchanged RTL (``DROPS`` reads 0x38 for 0x39). The 300 single-stream
       offers after an APB read start where the APB task ends. At 833 ps that instant lies
       in the high phase of ``core_clk``, so the first offer is withdrawn at the falling
       edge before a rising edge samples it, and the core counts 299. Over 0.800 to
       0.960 ns in 1 ps steps the run fails at 83 of 161 periods, 0.940 and 0.942 ns among
       them, so the releases pass only by where the ``pclk`` edges fall. Gate simulation,
       coverage and the mutant draw need every run to pass, so they fail with it.
     - high
     - The testbench now carries one line at the start of its offer task: an offer made
       while ``core_clk`` is high first waits for the falling edge, as the bench's rule for
       its stream drivers says. It changes no check and no stimulus value. Releases 1.0 and
       1.1 are unchanged as released; their new build signs them off with the mended bench.
       Every run of the bench was then swept over 21 ``core_clk`` periods from 0.800 to
       0.960 ns for release 1.0's and release 1.1's configurations, to find other races of
       this kind; none failed.
     - the sign-off bench, gate simulation, coverage and mutant checks of all three designs;
       ``make phase-sweep`` (`runs/phase_sweep.rst <../runs/phase_sweep.rst>`_, 504 runs, 0
       failures); ``make phase-sweep-fails``, where the bench without the line fails its
       frames run at 833 ps as the frozen bench did (in CI). A read of ``DROPS`` repeated
       for 600 further cycles stayed at 0x38 in the frozen bench, so the count, not its
       copy, was short.
   * - G6
     - The request fixes the latency at 6 cycles, but the bench and the locked goal hold it
       only to at most 8. A grade with one more output register stage passed every run
       that the unchanged RTL passes and printed ``latency_cycles 7``.
     - medium
     - The grade's configuration adds a goal of exactly 6 cycles. The grade has no RTL
       patch, so no lockstep comparison with release 1.1's RTL was needed.
     - goals check of the grade's sign-off (``bench_latency_cycles`` at least and at most 6)
   * - G7
     - The frozen check skips supply pins, and its outline item compares only the die and
       core boxes, so nothing held the 69 M9 supply shapes to release 1.1's.
     - medium
     - ``layers = ["M9"]`` in the grade's ``[frozen]`` table, and the grade's LEF is
       compared with release 1.1's byte for byte.
     - frozen check of the grade's sign-off; ``make fast-lef-compare``, with a copy that has
       one VDD strap moved by 0.1 um as bad input (``fast-lef-compare-fails``)

Release 1.3 spare cells
-----------------------

The spare plan for release 1.3 had one review before the layout was built. It found S1 to S3,
and corrected the plan's counts without a failing case (about 56 clusters and 900 cells, 1.5%
of the cells, and about half a point of utilization, not one).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A spare scan flop fixed and marked dont_touch at the floorplan stops the clock tree
       stage. The stage moves every ungated sink off the root mux output onto the nearest tap,
       and the tree builder moves every sink of a gated net onto new leaf buffers. Neither can
       take a pin off a dont_touch instance, so the stage stops at the first spare flop. Taking
       the flops off the tree instead leaves about 110 flops unclocked and breaks the shift of
       every chain that holds them.
     - medium
     - Gates and tie cells are dont_touch. Flops are fixed but free, and the spare check
       confirms after routing that each keeps its master, place, tied D and chain position.
     - the release 1.3 layout through the clock tree stage (``make spares-final``); the spare
       check on the routed layout against the placed one (``make spare-check``), with its bad
       inputs (``make spare-check-fails``)
   * - S2
     - Spare flop clocks chosen at the floorplan see only macros, gates, enable flops and port
       registers in place, so a cluster near the LMS gate hangs on that gate while the logic
       around it is the ungated filter and taps. A tap write fix that takes that flop gets no
       edge while LMS is off. In the upper leg a solver fix near the left edge gets a flop on
       a snapshot gate that is closed during a solve. Release 1.1's hangover fix needed eight
       pclk flops, and every planned spare was on core_clk, so a spare taking ``pwdata`` would
       be an unsynchronized crossing.
     - medium
     - Spares are created after global placement. One flop of each cluster is on the ungated
       core_clk tree, and the other takes the most common gate branch or pclk among the
       registers nearest that cluster, or the ungated tree where none has eight there. The
       chains are stitched by domain, pclk spares into the pclk chain.
     - the spare check's count of flops by clock and region; scan shift through every chain
       on the routed netlist; the sign-off command's crossings check
   * - S3
     - A spare gate 14.1 um away adds about 28 um of M2 and M3 wire and its own delay, 33 to
       46 ps at SS with the 5% derate, against 20 to 26 ps of slack in the filter lanes, the
       LMS and the forming MACs at 833 ps. A one-gate metal fix there misses setup by 7 to
       25 ps. The plan gave the spares' reach only in micrometres.
     - low
     - The plan gives the reach in picoseconds, and says that a fault in those families that
       adds a gate needs new base layers. The integration notes repeat it.
     - none before a fix exists; the ECO of a later release times its own change at SS and FF

Release 1.4 metal-only change
-----------------------------

The plan of the metal-only change had one review before the change was built, and it found M1
to M5. Every test and run in the last column has been made, and each passed (metal closure
record).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - The planned AND takes ``pwdata[23]`` from its port straight into a spare NAND2. In
       release 1.3 the port has no load, so the sign-off's electrical check passes it. In
       release 1.4 the NAND2 would be its only load, and the check fails a port that meets
       logic with no buffer or pad in between. Release 1.1 met the rule with new port buffers
       for ``pwdata[19:16]`` and ``pstrb[2]``, and a metal-only change cannot add them.
     - medium
     - The only load of the port is a spare inverter or buffer (an INV on ``pwdata[23]``, an
       INV on the buffered ``pstrb[2]`` and a NOR2 of the two). The cut is made at the
       buffered ``pstrb[2]`` net, which the RTL reads only for the ``HANGOVER`` load, and not
       at a net traced back from the registers' D pins, because such a net can also carry the
       synchronous APB reset.
     - the whole sign-off run of ``apolda_sic_metal`` (electrical check), and the testbench's
       ``presetn`` runs after a ``GUARD`` write with bit 23 at 1
   * - M2
     - Release 1.3 marks every spare gate and tie cell dont_touch, and its final database
       keeps the flag. Moving ``spare_cCC_rRR_nand2_0/A`` off its tie net disconnects a pin of
       a dont_touch instance, which the router refuses, so the rewiring stops there.
     - medium
     - The stage clears dont_touch on the spares that it uses and on no others, rewires
       them, sets the flag again, and fails if any other spare has lost it.
     - the metal-only ECO stage (``make metal-final``), and the spare check with the used list
       (``make metal-spare-check``)
   * - M3
     - The integration notes send a metal fix through the flow's ECO stage. On any negative
       slack that stage removes the fill, repairs design and hold over the whole block and
       places the fill again. A hold miss of -2 ps at FF on the new path would add buffers and
       move fill, and the frozen base layers check would fail only at the end of a whole run.
       Release 1.1's run 3 added 1,093 buffers in this way.
     - medium
     - The metal-only stage only times both modes at SS and FF and fails on a miss. A hold
       miss is mended with listed spare BUF cells and timed again. The integration notes say
       that the flow's ECO stage is not used for a metal-only change.
     - the ECO stage's timing report, and the frozen ``base_layers`` check in the whole run
   * - M4
     - The bad-input copy of the spare check always moves ``spare_c00_r00_nand2_0/A``. The
       register file's ``pclk`` registers lie around ``c00_r00`` and ``c00_r01``, so the ECO
       is likely to take that very gate. The check would then fail on a listed spare that
       changed, and the rule about an unlisted spare in use would not be exercised.
     - low
     - The bad input takes the first spare that is not on the used list, and the run confirms
       that the failure names it.
     - the spare check's bad-input run (``make metal-spare-check-fails``)
   * - M5
     - Write 0x00820064 (``HANGOVER`` 2), pulse ``core_rst_n`` alone, then write 0x00000064.
       The register file keeps its image and sends it again, so the core ends at ``HANGOVER``
       2. A case written from the plan's "``HANGOVER`` 4 after a reset" would expect 4.
     - low
     - The plan gives 4 after ``presetn``, and after ``core_rst_n`` alone the value held in the
       image, which is sent again.
     - testbench runs of that sequence with ``core_rst_n`` alone and with ``presetn`` alone

Release 1.5 reset repairs
-------------------------

Three faults were found in release 1.4 after its release, where its resets meet the APB port
and the settings crossing. Release 1.5 repairs them, and each has a test or a run that fails on
release 1.4 and passes on release 1.5 (reset repair closure record).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A write of 9 to ``STEP`` (holding 14) is in its access cycle, with a bus master that
       is not reset with ``presetn``, when ``presetn`` falls 3 ns after the setup edge.
       ``pready`` and ``pslverr`` come from flops that the reset clears only at the next
       ``pclk`` edge, so the master sees ``pready`` 1 there and takes the write as done, and
       ``STEP`` reads 14 after the reset.
     - high
     - ``pready`` and ``pslverr`` are ANDed with the inverse of the register file's reset,
       which rises at once. The access waits and completes once the register file is out of
       reset, and the write takes effect.
     - testbench run ``apb_reset_access`` (``make resets-bench``, and ``make
       resets-bench-fails`` on release 1.4's RTL)
   * - R2
     - ``core_rst_n`` alone falls inside the setup window of the ``pclk`` edge that closes a
       write of 9 to ``STEP`` over 14. The register file's write decision takes the pclk-side
       core reset synchronizer's output, which falls at once, so each image flop decides on its
       own and ``STEP`` can end as 8, 15 or another mix, which is then sent to the core. The
       same holds on the core side for ``presetn`` alone and the settings registers, which only
       the core reset clears.
     - high
     - Each side takes the other domain's reset from a flop that registers its synchronizer's
       output, wherever the reset meets a register that it does not clear. The interface
       specification gives the new edges.
     - testbench runs ``core_reset_write_edge`` and ``apb_reset_transfer_edge`` at the edges
       that the copies set, and ``make reset-reach`` with its bad input on release 1.4's RTL
       (``make reset-reach-fails``), since a zero-delay simulation cannot show the race
   * - R3
     - The last settings transfer carried ``SOLVE``, and ``presetn`` falls. The pclk side
       clears its request at its next edge. If ``presetn`` reaches the core-side synchronizer
       more than about one ``core_clk`` period later, the core side sees the request fall with
       its acknowledge at 1, takes the old word again and starts a fill that nobody asked for.
       The constraints bounded ``presetn`` by 10 ns to both synchronizers.
     - medium
     - Release 1.5's functional constraints bound ``presetn`` by one core period towards
       ``core_clk`` and by 10 ns towards ``pclk``, written against the clocks so that the
       block's timing model carries the bound to the top level.
     - the whole sign-off run of ``apolda_sic_resets`` (slack and constrained checks), and the
       port slacks of its Liberty models (``make resets-views``)
