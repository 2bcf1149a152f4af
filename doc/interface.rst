Apolda-SIC interface
====================

Apolda-SIC cancels the transmitter's echo in one receive chain. It takes a transmit
reference beat and a receive beat together, subtracts an estimate of the echo formed
from the transmit history and a set of complex taps, and sends the cancelled sample
downstream with a clip flag. An LMS loop keeps the taps up to date. After a clip burst
the block records a fresh snapshot of both streams and recomputes the taps from it by
least squares.

This page is what is seen at the ports and registers. It is the reference for the
bit-exact model (``model/apolda_model.py``) and for the testbench. The block is built
with ``TAPS`` taps, where ``TAPS`` is 12, 16 or 20 and ``G = TAPS/4`` is the number of
tap groups. The built value is reported in the ``ID`` register.

Ports
-----

All core ports are sampled and driven on the rising edge of ``core_clk``. The APB ports
use ``pclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_tvalid``
     - in
     - 1
     - core_clk
     - transmit reference beat valid
   * - ``tx_tdata``
     - in
     - 24
     - core_clk
     - transmit reference, Q in 23:12, I in 11:0, two's complement
   * - ``rx_tvalid``
     - in
     - 1
     - core_clk
     - receive beat valid
   * - ``rx_tdata``
     - in
     - 24
     - core_clk
     - receive sample, Q in 23:12, I in 11:0
   * - ``out_tvalid``
     - out
     - 1
     - core_clk
     - cancelled sample valid, one cycle per accepted beat
   * - ``out_tdata``
     - out
     - 32
     - core_clk
     - cancelled sample, Q in 31:16, I in 15:0
   * - ``out_tuser``
     - out
     - 1
     - core_clk
     - clip flag of the beat
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to core_clk
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr`` ``psel`` ``penable`` ``pwrite`` ``pwdata`` ``pstrb`` ``pprot``
     - in
     - 12, 1, 1, 1, 32, 4, 3
     - pclk
     - APB4 request; ``pprot`` is ignored
   * - ``pready`` ``prdata`` ``pslverr``
     - out
     - 1, 32, 1
     - pclk
     - APB4 response
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode`` ``scan_en``
     - in
     - 1, 1
     -
     - 0 in functional mode, both 1 in scan shift
   * - ``scan_in`` ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - chains 0 to 6 hold core_clk flops, chain 7 the pclk flops

None of the streams has a ``tready``. ``scan_out`` is 0 while ``scan_mode`` is 0.

Beats and frames
----------------

A beat is accepted in a cycle in which ``tx_tvalid`` and ``rx_tvalid`` are both 1, the
core is out of reset, and no beat was accepted in the three cycles before. That cycle
starts a frame of four cycles. Beats are numbered ``n = 0, 1, 2 ...`` in order of
acceptance from the end of the last core reset.

A cycle in which ``tx_tvalid`` or ``rx_tvalid`` is 1 but no beat is accepted drops what
is offered: a beat of one stream alone, or beats inside the frame of the previous
beat. Dropped beats change nothing but the ``DROPS`` count. Beats offered while the
core is in reset are ignored and not counted.

Every accepted beat gives exactly one output cycle with ``out_tvalid`` at 1, a fixed
latency ``L`` after it, in order. ``L`` counts clock edges from the edge that samples
the beat at the pins to the edge that drives ``out_tvalid`` high, and is at most 8.
``out_tdata`` and ``out_tuser`` hold their last values while ``out_tvalid`` is 0 and
are 0 after reset.

Sample arithmetic
-----------------

Below, ``x[n]`` is the transmit sample and ``r[n]`` the receive sample of beat ``n``,
both complex with 12-bit two's complement parts. ``x[m]`` is 0 for ``m < 0``. Taps
``w[k]``, ``k = 0 .. TAPS-1``, are complex with 18-bit two's complement parts, read as
fractions with 17 fractional bits (so 131072 is a gain of 1). ``>>>`` is an arithmetic
right shift (rounding toward minus infinity). ``sat_N`` clamps to the N-bit two's
complement range ``[-2^(N-1), 2^(N-1)-1]`` and ``ssat_N`` to the symmetric range
``[-(2^(N-1)-1), 2^(N-1)-1]``. Complex operations work part by part, and
``conj(a)·b = (ar·br + ai·bi) + j(ar·bi - ai·br)``.

Clip flag
   ``raw[n]`` is 1 when either part ``v`` of ``r[n]`` has ``v >= 2047 - GUARD`` or
   ``v <= -2048 + GUARD``. The flag is ``f[n] = raw[n] or raw[n-1] or ... or raw[n-4]``,
   so it holds for four beats after the last sample near full scale (``raw[m] = 0`` for
   ``m < 0``). ``out_tuser`` of beat ``n`` is ``f[n]``.

Estimate and output
   ``acc[n] = sum over k of w[k]·x[n-1-k]``, exact. ``y[n] = (acc[n] + 4096) >>> 13``.
   The cancelled sample is ``o[n] = sat_16(16·r[n] - y[n])``.

LMS update
   The update of beat ``n`` is made when ``LMS_EN`` is 1 as beat ``n`` is accepted and
   ``f[n]`` is 0. It refreshes the four taps ``k = 4g .. 4g+3`` of group
   ``g = n mod G``. With ``P = o[n]·conj(x[n-1-k])`` and ``h = 2^(STEP-1)`` (0 when
   ``STEP`` is 0), ``w[k]`` becomes ``sat_18(w[k] + ((P + h) >>> STEP))``. ``STEP`` is
   the value as beat ``n`` is accepted.

Update timing
   The estimate of beat ``n`` uses the taps after every update of beats up to
   ``n-4`` and none of beats ``n-3`` and later. This holds for any spacing of the beats,
   so the update of beat ``n`` is computed at once but applied to the taps only as beat
   ``n+3`` is accepted. With no further beats it waits. A core reset discards it.

Snapshots
---------

The block keeps two snapshot sets, A and B, of 512 beats each. A set is filled with
512 consecutive accepted beats. For row ``m = 0 .. 511`` of a set it holds
``xs[m]``, ``rs[m]`` and ``fs[m]``, the transmit sample, receive sample and flag of
the ``m``-th beat of the fill. Each beat goes into one 32-bit word per stream, I in
11:0, Q in 23:12, the flag in 24 and zeros above.

Reacquisition requests
   A burst ends at beat ``n`` when ``f[n-1]`` is 1 and ``f[n]`` is 0. A burst end makes
   a request when ``CTRL.REACQ_EN`` is 1. Writing 1 to ``CTRL.SOLVE`` makes a request
   too. The sequencer is idle, or busy from the start of a fill to the end of its solve.
   A request while it is busy sets the single pending flag (further requests merge into
   it).

Fill
   When the sequencer is idle and a request or the pending flag is present, the next
   fill starts at the first accepted beat with ``f = 0``, including the beat whose burst
   end made the request. Starting a fill clears the pending flag. Fills alternate
   between the sets, starting with A after reset. The set closes with its 512th beat.

Discard
   A closed set with more than 64 rows of ``fs[m] = 1`` is discarded: ``DISCARDS`` is
   counted, the pending flag is left as it is, and the same set is filled again from the
   next accepted beat with ``f = 0``.

Solve
   Otherwise the solver starts on the closed set at once, and the sequencer stays busy
   until the taps are written or the solve aborts. ``SWEEPS`` is the value when the set
   closes.

Solver arithmetic
-----------------

Rows ``m = TAPS .. 511`` with ``fs[m] = 0`` are used. With
``v_m = (xs[m-1], xs[m-2], ..., xs[m-TAPS])``:

1. ``R[i][j] = sum over used m of conj(xs[m-1-i])·xs[m-1-j]`` for ``0 <= i <= j < TAPS``
   and ``p[i] = sum over used m of conj(xs[m-1-i])·rs[m]``, exact.
2. ``Rs[i][j] = sat_32(R[i][j] >>> 2)`` and ``ps[i] = sat_32(p[i] >>> 2)``.
3. If any ``Re Rs[i][i]`` is 0 (no used rows, or a silent transmit column), the solve
   aborts.
4. ``Dmax`` is the largest ``Re Rs[i][i]``, and ``S`` is the least shift ``s >= 0`` with
   ``(Dmax >>> s) < 2^17``.
5. ``A[i][j] = ssat_18(Rs[i][j] >>> S)`` for ``i <= j``, ``A[i][j] = conj(A[j][i])`` for
   ``i > j``, and ``b[i] = ssat_24(ps[i] >>> S)``.
6. ``D[i] = Re A[i][i]``. If any ``D[i]`` is 0, the solve aborts.
7. ``Q[i] = min(floor(2^34 / D[i]), 2^21 - 1)``.
8. ``u[k]`` starts as the taps when the first sweep starts. Then for each sweep
   ``1 .. SWEEPS`` and each ``i = 0 .. TAPS-1`` in order:
   ``E = b[i]·2^17 - sum over j != i of A[i][j]·u[j]`` (exact, with the ``u[j]`` already
   updated in this sweep for ``j < i``) and
   ``u[i] = sat_18((E·Q[i] + 2^33) >>> 34)``, real part and imaginary part each scaled
   by the real ``Q[i]``.
9. The reseed writes ``u[k]`` into ``w[k]`` for every ``k``, in ``TAPS`` consecutive
   cycles, tap 0 first.

All sums and products are exact, so their order does not matter. ``|E|`` stays below
``2^41``. Clamping ``E`` to 37 bits before step 8's product gives the same ``u[i]``,
because any larger ``E`` saturates ``u[i]`` either way.

An abort leaves the taps unchanged and counts ``ABORTS``. A completed solve counts
``SOLVES`` and records in ``SOLVE_CYCLES`` the number of cycles from the cycle in which
the set's 512th beat is accepted to the cycle in which the last tap is written. The
specification's limit is 45,000 cycles at 16 taps, scaled by ``(TAPS/16)^2``.

Memories
--------

The snapshot sets and the solver's matrix are held in nine single-port SRAM macros. Each
macro has its chip enable high only at the clock edges that write it or read a word
that the block uses, so that it draws access power for real accesses alone. At every
other edge the chip enable is low, and that includes every edge while the sequencer is
idle.

.. list-table::
   :header-rows: 1

   * - macros
     - words x bits
     - contents
     - edges with the chip enable high
   * - set A and set B, each with transmit and receive macros for rows 0 to 255 and
       for rows 256 to 511 (eight macros)
     - 256 x 32
     - ``xs[m]`` or ``rs[m]`` with ``fs[m]``, one row a word
     - The write of each beat of a fill, in the transmit and receive macros of the half
       that holds its row. Each read of a row by the solver while it forms ``R`` and
       ``p``, in both macros of that half of the set being solved.
   * - matrix
     - 256 x 64
     - ``Rs[i][j]`` for ``i <= j`` and ``ps[i]``, one complex entry a word
     - The write of each entry, ``TAPS(TAPS+3)/2`` in all. One read of each
       ``Rs[i][i]`` for ``Q[i]``, ``TAPS`` in all, also when the solve aborts. One read
       an edge during the sweeps, ``TAPS^2`` a sweep.

The transmit and receive macros of one half are enabled together, and the two halves of
a set are not enabled at the same edge. At 20 taps and 8 sweeps, a solve enables the
matrix macro for 230 writes and 3,220 reads.

Registers
---------

The register file is an APB4 completer on ``pclk`` with no wait states. Addresses are
byte addresses, words are 32 bits, and ``paddr[1:0]`` is ignored. Writes honour
``pstrb``. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - RW
     - 0 ``LMS_EN``, 1 ``REACQ_EN``, 8 ``SOLVE`` (write 1, reads 0)
     - 0x2
     - LMS on, reacquisition on burst end, start a reacquisition
   * - 0x004
     - ``GUARD``
     - RW
     - 10:0
     - 16
     - clip guard in LSBs of the 12-bit sample
   * - 0x008
     - ``STEP``
     - RW
     - 4:0
     - 14
     - LMS step, ``mu = 2^-STEP``
   * - 0x00C
     - ``SWEEPS``
     - RW
     - 3:0
     - 8
     - Gauss-Seidel sweeps, 1 to 12. A write of 0 stores 1 and a write above 12
       stores 12.
   * - 0x010
     - ``STATUS``
     - RO
     - 0 ``FILLING``, 1 ``SOLVING``, 2 ``PENDING``, 3 ``SET`` (0 for A),
       4 ``CFG_PENDING``
     - 0x10
     - a fill in progress, a solve in progress, a request pending, set of the last
       fill, settings not yet in the core
   * - 0x014
     - ``COUNTS``
     - RO
     - 7:0 ``SOLVES``, 15:8 ``ABORTS``, 23:16 ``DISCARDS``, 31:24 ``DROPS``
     - 0
     - event counts, each modulo 256
   * - 0x018
     - ``SOLVE_CYCLES``
     - RO
     - 19:0
     - 0
     - length of the last completed solve
   * - 0x01C
     - ``ID``
     - RO
     - 7:0 ``TAPS``
     - TAPS
     - built tap count

An access to any other offset, and a write to a read-only register, completes with
``pslverr`` at 1 and changes nothing. A write to ``CTRL``, ``GUARD``, ``STEP`` or
``SWEEPS`` while the core is in reset, as the register file sees it, also completes with
``pslverr`` and changes nothing.

Settings reach the core through a handshake. The register file holds the image of
``CTRL``, ``GUARD``, ``STEP`` and ``SWEEPS``. After a write the whole image is sent to
the core, and a write during a transfer is sent in the next one, so the core always
ends on the last value written. ``SOLVE`` travels with the next transfer as a one-time
command, and two ``SOLVE`` writes before it leaves merge into one. ``CFG_PENDING`` is 1
from a write until the core has taken the image. It is also 1 while either side of the
crossing is in reset. The status fields (``FILLING`` to ``SOLVE_CYCLES``) are copies that
follow the core within a few ``pclk`` cycles.

Resets
------

Each reset input is released through a two-stage synchronizer in its own domain. The
core leaves reset at the second rising edge of ``core_clk`` after ``core_rst_n`` rises,
and a beat offered in the next cycle is accepted. The register file leaves reset at the
second rising edge of ``pclk`` after ``presetn`` rises, and an APB access whose setup
cycle follows that edge completes normally. While the register file is in reset,
``pready`` and ``pslverr`` are 0. A reset pulse of any length is seen by both domains.

.. list-table::
   :header-rows: 1

   * - event
     - core
     - register file
   * - ``core_rst_n`` alone
     - Taps, history, counters, flags, the sequencer and the settings return to their
       reset values. A fill or solve in progress is abandoned.
     - Keeps its image, and sends it again once the core is out of reset, without
       ``SOLVE``. Writes to core registers fail (``pslverr``) until two ``pclk`` edges
       after ``core_rst_n`` rises. Status reads return reset values until the core's
       copies arrive.
   * - ``presetn`` alone
     - Keeps its taps, history and sequencer. Its settings return to the reset values
       when the register file sends its reset image after ``presetn`` rises.
     - Returns to reset values, then sends its whole image.
   * - both
     - Reset values.
     - Reset values.

A transfer in flight when either reset is asserted is lost, and the image sent at the
end of the reset replaces it. A ``SOLVE`` in flight is lost. So every reset of one
domain alone ends in one state, whatever writes came before.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - reseed write and LMS update of one tap in one cycle
     - the reseed wins, and that tap's LMS step is lost
   * - LMS update computed before a reseed and applied after it
     - added to the reseeded tap
   * - beats during the reseed
     - an estimate may use some old and some new taps; which ones is not specified
   * - ``LMS_EN`` cleared with updates in flight
     - updates of beats accepted while it was 1 complete
   * - burst end or ``SOLVE`` during a fill or solve
     - sets the pending flag, served after the solve ends (by a new fill)
   * - burst end or ``SOLVE`` after a discard
     - the refill serves it
   * - settings written during a solve
     - ``SWEEPS`` is taken at the set's close, ``STEP`` and ``GUARD`` per beat
   * - APB write during a settings transfer
     - held in the image, sent in the next transfer
   * - APB write while the core is in reset
     - ``pslverr``, no change
   * - beat closer than four cycles, or one stream alone
     - dropped and counted in ``DROPS``
