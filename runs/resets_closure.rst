Release 1.5 closure: reset repairs
==================================

Release 1.5 (``apolda_sic_resets``) repairs release 1.4 where its resets meet the APB port and
the settings crossing (design review, R1 to R3; plan, Reset repairs). The RTL patch in
``eco/resets/`` holds ``pready`` and ``pslverr`` at 0 with the register file's reset and takes
the other domain's reset from a registered copy in the register file's write decision and in
the core's settings and ``SOLVE`` enables. The constraints bound ``presetn`` by one core period
towards ``core_clk``. The block is synthesized and laid out again by the grade's stages, with
its trunk plan and spare clusters, into release 1.4's slot.

Runs
----

1. First RTL patch, a copy of the pclk-side synchronizer's output for the write decision. The
   layout from its own synthesis (``make resets-final``, about 5 minutes with 8 threads) closed
   in the flow's ECO stage at +22.1 ps setup and +8.2 ps hold. Its views failed the port
   comparison for ``presetn``: the new bound was written to the synchronizer's pins, which the
   timing model does not have, so the model took the 10 ns bound (flat 791.1 ps, model
   817.4 ps, 26.4 ps apart)::

      port_slacks fault: presetn func ff setup: model 824.28 ps, flat 810.70 ps, +13.58 ps apart

   The bound is now written towards ``core_clk`` (``-to [get_clocks core_clk]``), and the view
   script takes a bound towards one clock in place of the port's general bound for that clock.
   Release 1.4's views rebuilt with the new script equal the committed ones byte for byte.
2. A trial that took the copy from the synchronizer's first stage, so that writes would be
   refused up to the second ``pclk`` edge after ``core_rst_n`` rises as in release 1.4, was laid
   out and failed the sign-off's crossing check::

      fail reset/core_rst_n: core_rst_n to u_config_sync.u_core_reset_pclk.stage1: stage 1 of 2
      (u_config_sync.u_core_reset_pclk.stage1) must feed one flip-flop of its own clock and
      nothing else, and feeds u_config_sync.core_in_reset_q, u_config_sync.u_core_reset_pclk.rst_n_sync

   The copy registers the synchronizer's output again, and the end of the refusal moves to the
   third ``pclk`` edge after the rise, which the interface specification states.
3. Layout of the patch as released, with the constraints as released: the flow's ECO stage
   timed both modes at SS and FF with no failing check (setup +28.8 ps, hold +11.9 ps at FF,
   shift hold +11.0 ps), and the router's checker read 0 markers. The LEF equals release 1.4's
   byte for byte.
4. ``signoff run signoff/apolda_sic_resets.toml --record --only logic,layout,decks,timing,project
   -j 12`` (own ``--out``, about 12 minutes): every check passed but goals, which wanted the
   bench's figures, and 13 figures were written to ``runs/signoff.csv``::

      PASS  frozen       5 of 5 items passed, 209 s
      PASS  slack        42 of 42 items passed, 210 s
      PASS  constrained  19 of 19 items passed, 578 s
      PASS  drc          3 of 3 items passed, 668 s
      figures: synth_cells=52509 ... setup_slack_ns=0.034212 hold_slack_ns=0.012109

5. ``signoff run ... --record --only function -j 12`` (own ``--out``): design 14 of 14, bench 17
   of 17, coverage (lines 100%, branches 98.8% by the bench alone), mutants 28 of 30 and 19 of
   20, and the bench's figures written to ``runs/signoff.csv``.
6. ``make resets-checks``: every project check passed (below).
7. DRC draws with seeds 2, 3 and 4 (``signoff run ... --only drc --seed N -j 3``, each in its own
   ``--out``, on cores 12 to 14 beside the clean build): PASS each, 0 judged markers. With the
   default draw of run 4 they judged 151 of the 392 windows (``checks/drc_windows.py``)::

      cells   228 windows,  151 judged,   77 not judged
      wiring   52 windows,    0 judged,   52 not judged
      empty   112 windows,    0 judged,  112 not judged

8. ``make signoff`` in a fresh clone of ``74c7d0e`` (2 h 33 min 4 s): SIGNOFF PASS for all six
   designs, release 1.5's as its release run (30 passed, record 20 of 20), every project check
   passing, and release 1.5's final DEF ``62817c81`` equal to the working build's (clean builds
   record).

Project checks
--------------

``make resets-checks`` on the layout of run 3::

   SCAN SHIFT PASS: 2048 bits through 8 chains
   RESET STATE PASS
   CLOCK TARGETS PASS
   vt_share: PASS SLVT is 7.6% of 60437 cells, limit 25%
   spare check: PASS
   lef_notch: PASS
   build/resets/views/apolda_sic.lef equals views/metal/apolda_sic.lef byte for byte
   RESET REACH PASS
   the reset reach check failed on release 1.4's RTL, as it should

The clock check read 263.4 to 305.6 ps of insertion at SS (skew 42.2 ps) and 157.4 to 181.0 ps
at FF (23.6 ps), and the gates at -10.7 to +10.5 ps from the plan. The spare check found the 928
spares in 58 clusters as in release 1.3, with the largest distance from a site to a cluster
centre 13.8 um. The core chains hold 1198 and 1197 flops and the pclk chain 150, one more each
than release 1.3 for the two copies.

The reset reach check
---------------------

A zero-delay simulation cannot show a race between an asynchronous assertion and a clock edge,
so ``make reset-reach`` looks for its cause in the RTL. For each of the four reset
synchronizers it finds every register bit whose D input the synchronizer's flops reach through
logic alone, and it asks whether that D is a constant while the synchronizer's flops are 0, with
every other flop and input free. A register that the same reset clears, or a registered copy of
the reset, passes; anything else is a fault.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - release 1.4: bits reached, faults
     - release 1.5: bits reached, faults
   * - ``u_core_reset_sync``
     - 2247, 0
     - 2247, 0
   * - ``u_apb_reset_sync``
     - 125, 0
     - 125, 0
   * - ``u_config_sync.u_core_reset_pclk``
     - 124, 59
     - 66, 0
   * - ``u_config_sync.u_apb_reset_core``
     - 37, 26
     - 11, 0

Release 1.4's 85 faulty bits are the register file's image (``image_guard``,
``image_hangover``, ``image_lms_en``, ``image_reacq_en``, ``image_step``, ``image_sweeps``), its
``prdata`` and ``pslverr``, and the core's ``cfg_guard``, ``cfg_hangover``, ``cfg_lms_en``,
``cfg_reacq_en``, ``cfg_step`` and ``cfg_sweeps``. The four clock gates pass, since the core
reset forces their enables on, and no synchronizer reaches an SRAM pin in either release. The
check reads the RTL only, and it judges no output port: ``pready`` and ``pslverr`` reach their
ports from the register file's reset by design.

Mutants
-------

The default draw left three survivors. Mutants 20 and 103 are the grade's and are answered in
the mutant record. Mutant 7 is new, in the core-side take reset::

   survivor 7 (all): config_sync.sv:124: '!core_reset_n || !apb_reset_core_q || !apb_up_seen'
   stuck at 0, in the logic of u_config_sync.core_take_rst

With the three terms gone, ``core_take_rst`` is ``!core_up_seen``, which the raw link reset
clears at the first ``core_clk`` edge in either reset, one edge after the fall as the copy does.
After ``presetn`` the core side comes up before the pclk side, but the handshake flops stay
cleared by the raw link reset until ``apb_up_seen`` rises, so no transfer can be taken in
between, and a ``SOLVE`` taken at the first edge of a core reset reaches a sequencer that the
core reset already clears. We found no sequence at the ports that tells the mutant apart, so no
test was added. This reasoning was not proved: the project's mutant proofs compare one clock
domain, and this mutant needs both. It stays open.

Not run
-------

- A test of the ``SOLVE`` in a write whose setup cycle ends at the first ``pclk`` edge after
  ``core_rst_n`` falls, which the specification gives as lost while the rest of the write lands.
- DRC of the 241 windows that none of the four draws picked, the 52 over the SRAMs among them.
