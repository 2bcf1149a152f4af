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
