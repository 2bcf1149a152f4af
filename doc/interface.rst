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

This page describes release 1.5. Release 1.1 added the ``HANGOVER`` field (bits 19:16
of ``GUARD``), which sets the length of the clip flag's hangover. In release 1.0 bits
19:16 of ``GUARD`` read 0 and writes to them are ignored, and the hangover is fixed at
four beats. Every later release behaves as release 1.0 while ``HANGOVER`` stays at its
reset value of 4 (section Clip flag gives the exact condition).

Releases 1.1 to 1.3 take ``HANGOVER`` from every write of ``GUARD`` with ``pstrb[2]`` at 1.
Software written for release 1.0 writes ``GUARD`` as a whole word with bits 19:16 at 0,
and on those releases it sets ``HANGOVER`` to 0. Release 1.4 takes ``HANGOVER`` only when
bit 23 (``HANGOVER_WRITE``) of the write is 1 as well, so software written for release 1.0
runs on it unchanged, and so does release 1.5. Software written for releases 1.1 to 1.3
that sets ``HANGOVER`` must add bit 23 (section Registers). Apart from this and the resets
of release 1.5, everything on this page holds for every release.

The speed grade of release 1.1 (``apolda_sic_fast``, release 1.2) runs ``core_clk`` at
1.2 GHz and behaves as release 1.1 cycle for cycle. Release 1.3 (``apolda_sic_spares``) is
the speed grade laid out again with spare cells and behaves as release 1.2. Release 1.4
(``apolda_sic_metal``) is release 1.3 with the new write rule of ``HANGOVER``, made in the
metal layers alone, and also runs at 1.2 GHz. Release 1.5 (``apolda_sic_resets``) is
release 1.4 with three repairs at the resets, laid out again at 1.2 GHz in release 1.4's
slot with the same ports, pins and outline. Every figure on this page that is counted in
``core_clk`` cycles (latency, beat spacing, ``SOLVE_CYCLES``) holds for these releases
unchanged, so their sample rate is 300 MS/s. Figures in ``pclk`` cycles are unchanged.

Release 1.5 holds ``pready`` and ``pslverr`` at 0 from the moment ``presetn`` falls, so
that an APB access that meets the reset waits for its end. It also takes the core reset
into the register file, and ``presetn`` into the core side of the settings crossing,
through a registered copy, so some of the edges in section Resets come one clock cycle
later. Everything this page says of release 1.4 holds for release 1.5 as well, except
where section Resets gives the two apart.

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
     - core clock, 1.0625 GHz (1.2 GHz in the speed grade ``apolda_sic_fast`` and in
       releases 1.3 to 1.5)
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
beat. Each such cycle adds one to ``DROPS``, whether it drops the beat of one stream or
the beats of both, and changes nothing else. Beats offered while the core is in reset
are ignored and not counted.

Every accepted beat gives exactly one output cycle with ``out_tvalid`` at 1, a fixed
latency ``L`` after it, in order. ``L`` counts clock edges from the edge that samples
the beat at the pins to the edge that drives ``out_tvalid`` high, and is at most 8.
A core reset discards the beats in flight, so a beat whose output cycle would come at or
after the first clock edge in reset gives none. ``out_tdata`` and ``out_tuser`` hold
their last values while ``out_tvalid`` is 0 and are 0 after reset.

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
   ``v <= -2048 + GUARD``. Besides the flag, the core keeps ``a[n]``, the number of
   beats since the last one with ``raw`` at 1, which saturates at 15. With ``H[n]`` the
   value of ``HANGOVER`` as beat ``n`` is accepted,

   * ``f[n] = raw[n] or (f[n-1] and a[n-1] < H[n])``
   * ``a[n] = 0`` when ``raw[n]`` is 1, and ``a[n] = min(a[n-1] + 1, 15)`` otherwise

   starting from ``f[-1] = 0`` and ``a[-1] = 15`` after a core reset. ``out_tuser`` of
   beat ``n`` is ``f[n]``. This rule holds for every value of ``HANGOVER`` and for any
   history of changes to it. A change of ``HANGOVER`` leaves ``f`` and ``a`` as they
   are, and only a core reset sets them back.

   So a beat is flagged when it is near full scale itself, or when the beat before it
   was flagged and the last beat near full scale is at most ``H[n]`` beats back. While
   ``HANGOVER`` is unchanged, the flag holds for ``HANGOVER`` beats after the last
   sample near full scale. With 0 only the samples near full scale are flagged, and with
   15 the flag holds for 15 beats. For example, with ``HANGOVER`` 2 and beats 10 and 11
   near full scale, beats 10 to 13 are flagged and beat 14 is not. Only accepted beats
   count, so dropped beats and idle cycles do not shorten a hold.

   Release 1.0's flag, ``f[n] = raw[n] or raw[n-1] or ... or raw[n-4]`` with
   ``raw[m] = 0`` for ``m < 0``, follows from the rule at every beat ``n`` for which
   ``H[m]`` was 4 on each beat ``m`` from ``n-3`` to ``n`` (``m >= 0``). This is true
   of every beat while ``HANGOVER`` has been 4 since the last core reset. At other beats
   the two can differ, because a flag that has fallen rises again only with a new beat
   near full scale (section Hangover changes has an example).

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
   so the update of beat ``n`` is computed at once but applied to the taps only when beat
   ``n+3`` is accepted. It is written into its four taps two cycles after the cycle in
   which beat ``n+3`` is accepted. With no further beats it waits. A core reset discards
   it.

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
   The sequencer takes each beat three cycles after the cycle in which the beat is
   accepted, and a solve ends in the cycle in which its last tap is written, so a beat
   accepted in the two cycles before that cycle finds the sequencer idle. A request
   while the sequencer is busy sets the single pending flag (further requests merge into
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
8. ``u[k]`` starts as tap ``k`` with every LMS update applied as a beat accepted up to
   cycle ``c + TAPS(TAPS+3)(512-TAPS)/4 + 18·TAPS + 15 + k`` is accepted, and with none
   applied later, where ``c`` is the cycle in which the set's 512th beat is accepted
   (``c + 22,731 + k`` at 12 taps, ``c + 56,955 + k`` at 20). The solver copies the taps
   through the filter's read port one a cycle, tap 0 first, so an LMS update written
   during the copy reaches the taps of its group that are copied after it and not those
   copied before. Then for each sweep ``1 .. SWEEPS`` and each ``i = 0 .. TAPS-1`` in
   order:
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
``SOLVES`` and records in ``SOLVE_CYCLES`` the number of the cycle in which the last tap
is written minus the number of the cycle in which the set's 512th beat is accepted. The
specification's limit is 45,000 cycles at 16 taps, scaled by ``(TAPS/16)^2``.

The solver runs a fixed schedule, whatever the data and the beats, so every completed solve
takes exactly

   ``SOLVE_CYCLES = TAPS(TAPS+3)(512-TAPS)/4 + 20·TAPS + 28 + SWEEPS·TAPS^2``

cycles. The first term is the forming passes and the last the sweeps. At 16 taps and 8
sweeps this is 40,092 cycles, and at 20 taps 57,408 with one sweep and 60,208 with 8.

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

Clock regions
~~~~~~~~~~~~~

Four regions of the core run on gated copies of ``core_clk``, so that they draw clock
power only while they have work. Every gated clock rises together with ``core_clk``, and
each region is clocked at every edge while the core is in reset. Out of reset, a region's
clock runs only at the edges below. The macros above take their region's clock.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - edges with the clock running
   * - LMS
     - the LMS update pipeline
     - Every edge while ``LMS_EN`` is 1 in the core, and at most 16 edges after it is
       cleared, so that updates in flight complete.
   * - set A, set B
     - the set's four macros and the registers of their read data
     - The edge that writes each beat of a fill into the set. Every edge while the set is
       solved, from the edge after its close to the edge after the solve ends.
   * - solver
     - the reacquisition solver and the matrix macro
     - Every edge while a set is solved, from the edge after its close to the edge after
       the solve ends.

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
     - 10:0 ``GUARD``, 19:16 ``HANGOVER``, 23 ``HANGOVER_WRITE`` (write only, reads 0)
     - 0x40010
     - Clip guard in LSBs of the 12-bit sample, and clip flag hangover in beats (0 to
       15). A write takes ``HANGOVER`` only with ``pstrb[2]`` and ``HANGOVER_WRITE``
       both at 1.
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
     - a fill in progress, a solve in progress, the pending flag, set of the fill in
       progress or of the last one, settings not yet in the core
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

``FILLING`` is 0 while a discarded set waits for the first beat of its refill.
``PENDING`` is the pending flag of section Snapshots, which only a request during a fill
or a solve sets, so a request that finds the sequencer idle and waits for a beat with
``f = 0`` shows in no bit. ``SET`` changes when a fill starts.

An access to any other offset, and a write to a read-only register, completes with
``pslverr`` at 1 and changes nothing. A write to ``CTRL``, ``GUARD``, ``STEP`` or
``SWEEPS`` while the register file sees the core in reset also completes with
``pslverr`` and changes nothing (section Resets gives the edges).

.. warning::

   In releases 1.1 to 1.3 a write to ``GUARD`` with ``pstrb[2]`` at 1 writes ``HANGOVER``
   from bits 19:16, whatever bit 23 holds. Software written for release 1.0 that writes
   ``GUARD`` as a whole word, with bits 19:16 at 0, therefore sets ``HANGOVER`` to 0 on
   those releases, and the flag then covers only the samples near full scale. Release 1.4
   writes ``HANGOVER`` only when bit 23 (``HANGOVER_WRITE``) is 1 as well, so such a write
   leaves it as it was. A whole-word write of 0x00000064 gives ``GUARD`` 100 and leaves
   ``HANGOVER`` as it was (4 after ``presetn``), and 0x00820064 gives ``GUARD`` 100 and
   ``HANGOVER`` 2.

   Software written for releases 1.1 to 1.3 that sets ``HANGOVER`` must add bit 23 to the
   write, or release 1.4 changes ``GUARD`` alone. Bit 23 is ignored by releases 1.0 to 1.3,
   so a write with it set gives the same result on every release from 1.1 on.

The table gives the outcome of writes to ``GUARD`` in release 1.4, starting from its
reset value (``GUARD`` 16 and ``HANGOVER`` 4). The last column is the ``HANGOVER`` that
releases 1.1 to 1.3 hold after the same write.

.. list-table::
   :header-rows: 1

   * - write
     - ``pstrb``
     - ``pwdata``
     - ``GUARD``
     - ``HANGOVER``
     - read back
     - ``HANGOVER`` in 1.1 to 1.3
   * - whole word, release 1.0 software
     - 0xF
     - 0x00000064
     - 100
     - 4, kept
     - 0x00040064
     - 0
   * - whole word, bit 23 at 0
     - 0xF
     - 0x00020064
     - 100
     - 4, kept
     - 0x00040064
     - 2
   * - whole word, bit 23 at 1
     - 0xF
     - 0x00820064
     - 100
     - 2
     - 0x00020064
     - 2
   * - lane 2 alone, bit 23 at 0
     - 0x4
     - 0x00020064
     - 16, kept
     - 4, kept
     - 0x00040010
     - 2
   * - lane 2 alone, bit 23 at 1
     - 0x4
     - 0x00820064
     - 16, kept
     - 2
     - 0x00020010
     - 2
   * - ``pstrb[2]`` at 0, bit 23 at 0
     - 0xB
     - 0x00020064
     - 100
     - 4, kept
     - 0x00040064
     - 4
   * - ``pstrb[2]`` at 0, bit 23 at 1
     - 0xB
     - 0x00820064
     - 100
     - 4, kept
     - 0x00040064
     - 4

A write that leaves both fields as they were still completes without ``pslverr`` and
sends the image to the core.

Settings reach the core through a handshake. The register file holds the image of
``CTRL``, ``GUARD`` (with ``HANGOVER``), ``STEP`` and ``SWEEPS``. After a write the
whole image is sent to the core, and a write during a transfer is sent in the next one,
so the core always ends on the last value written. The core takes all the values of one
transfer at the same core clock edge. ``SOLVE`` travels with the next transfer as a
one-time command, and two ``SOLVE`` writes before it leaves merge into one.
``CFG_PENDING`` is 1 from a write until the core has taken the image. It is also 1 while
the register file is in reset or sees the core in reset. The status fields (``FILLING``
to ``SOLVE_CYCLES``) are copies of the core's. With both clocks at their rated
frequencies, the core takes the image, and ``CFG_PENDING`` reads 0, within 7 ``pclk``
cycles of the end of the last write's access cycle or of the rise of a reset input,
whichever is later. Outside a reset and the 7 ``pclk`` cycles after its end, the status
fields are at most 6 ``pclk`` cycles behind the core's own fields. Those change as the
sequencer takes a beat (section Snapshots), as it takes a ``SOLVE``, one cycle after the
core takes the transfer that carries it, and as a solve ends or aborts. ``DROPS``
changes two cycles after the cycle that it counts.

The flag of a beat is judged with the ``GUARD`` and ``HANGOVER`` that the core holds as
it accepts the beat, and its LMS update with ``LMS_EN`` and ``STEP`` from the same
cycle. A burst end at that beat makes its request with the ``REACQ_EN`` that the core
holds one core cycle later. A beat accepted before a write completes on APB is judged
with the old values, and a beat accepted after a read of ``CFG_PENDING`` as 0 that
follows the write is judged with the new ones. In between, the values switch at the
edge at which the core takes the transfer, so a beat accepted in that time may see
either image. Because ``REACQ_EN`` is taken a cycle later, a transfer that changes
``REACQ_EN`` together with ``GUARD`` or ``HANGOVER`` can meet one beat whose flag is
judged with the old ``GUARD`` and ``HANGOVER`` and whose burst end is judged with the
new ``REACQ_EN`` (section Hangover changes has an example). A test that needs a change
to judge given beats writes the settings and waits for ``CFG_PENDING`` to read 0 before
it sends them.

Resets
------

Each reset input is released through a two-stage synchronizer in its own domain. The
core leaves reset at the second rising edge of ``core_clk`` after ``core_rst_n`` rises,
and a beat offered in the next cycle is accepted. The register file leaves reset at the
second rising edge of ``pclk`` after ``presetn`` rises, and an APB access whose setup
cycle follows that edge completes normally. A reset pulse of any length is seen by both
domains.

Each reset is asserted at once. The first clock edge of a domain after its reset input
falls already finds that domain in reset. Each domain also takes the other's reset,
through a synchronizer of its own. The register file refuses writes to the core's
registers while it sees the core in reset, and the core stops taking settings transfers
when ``presetn`` falls. Release 1.5 takes both through a registered copy, so they start
one clock edge later, and the refusal of writes also ends one ``pclk`` edge later. When a
reset input changes within the setup time of a clock edge, that edge may count either
way, as for any asynchronous input.

.. list-table::
   :header-rows: 1

   * - effect
     - release 1.5
     - releases 1.0 to 1.4
   * - ``pready`` and ``pslverr`` at 0 while the register file is in reset
     - from the fall of ``presetn``
     - from the first ``pclk`` edge after the fall
   * - writes to ``CTRL``, ``GUARD``, ``STEP`` and ``SWEEPS`` fail with ``pslverr`` and
       change nothing, for a setup cycle that ends at
     - the second ``pclk`` edge after ``core_rst_n`` falls, or any later edge up to the
       third after it rises
     - the first ``pclk`` edge after ``core_rst_n`` falls, or any later edge up to the
       second after it rises
   * - a read returns ``CFG_PENDING`` at 1 from the setup cycle that ends at
     - the second ``pclk`` edge after ``core_rst_n`` falls
     - the first ``pclk`` edge after ``core_rst_n`` falls
   * - last ``core_clk`` edge at which the core takes a settings transfer
     - the first edge after ``presetn`` falls, or the last edge before ``core_rst_n``
       falls
     - the last edge before either reset falls

In release 1.5 an APB access in progress when ``presetn`` falls, or started while it is
low, therefore sees ``pready`` at 0 until the register file leaves reset. It then
completes at the same edge as an access whose setup cycle follows the second ``pclk``
edge after ``presetn`` rises, and a write takes effect. A bus master that is reset with
``presetn`` abandons the access instead. Releases 1.0 to 1.4 behave in the same way,
except for an access in its access cycle when ``presetn`` falls. It sees ``pready`` at 1
at the first ``pclk`` edge after the fall, with ``pslverr`` as decoded, and its write is
lost, because the reset clears the register file at that edge.

Also in release 1.5, a write whose setup cycle ends at the first ``pclk`` edge after
``core_rst_n`` falls completes normally and takes effect, and the image sent to the core
after its reset carries it (a ``SOLVE`` in that write is lost). A transfer that the core
takes at the first ``core_clk`` edge after ``presetn`` falls takes effect, and a
``SOLVE`` in it makes its request. After that edge the core takes no transfer until both
sides are out of reset, and the reset image sent after ``presetn`` rises then replaces
the settings.

.. list-table::
   :header-rows: 1

   * - event
     - core
     - register file
   * - ``core_rst_n`` alone
     - Taps, history, counters, flags, the sequencer and the settings return to their
       reset values (``f = 0``, ``a = 15``, ``HANGOVER`` 4). A fill or solve in
       progress is abandoned.
     - Keeps its image, and sends it again once the core is out of reset, without
       ``SOLVE``. Writes to core registers fail (``pslverr``) while it sees the core in
       reset. Status reads return reset values until the core's copies arrive.
   * - ``presetn`` alone
     - Keeps its taps, history, flag, ``a`` and sequencer. Its settings return to the
       reset values when the register file sends its reset image after ``presetn``
       rises.
     - Returns to reset values, then sends its whole image.
   * - both
     - Reset values.
     - Reset values.

A transfer that the core has not taken by the last edge in the first table is lost,
together with any ``SOLVE`` in it, and the image sent at the end of the reset replaces
it. So after a reset of one domain alone the core's settings are the register file's
image, whatever transfers were in flight.

``HANGOVER`` is therefore 4 after ``presetn``. After ``core_rst_n`` alone the core holds 4
only until the image arrives, and then takes again the value held in the register
file's image. For example, a write of 0x00820064 (``HANGOVER`` 2), a pulse of
``core_rst_n`` alone and then a write of 0x00000064 leave the core at ``HANGOVER`` 2 in
release 1.4. The same sequence with ``presetn`` alone in place of ``core_rst_n`` leaves it
at 4.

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
     - A beat accepted before the cycle in which tap 0 is written uses only the old taps.
       From that cycle until the row below applies, an estimate may use some old and
       some new taps, and which ones is not specified.
   * - beats after the reseed
     - A beat accepted three or more cycles after the cycle in which the last tap is
       written (the cycle that ``SOLVE_CYCLES`` counts to) uses only the new taps. When no
       beat was accepted in the six cycles before that cycle, this holds from two cycles
       after it.
   * - ``LMS_EN`` cleared with updates in flight
     - updates of beats accepted while it was 1 complete
   * - burst end or ``SOLVE`` during a fill or solve
     - sets the pending flag, served after the solve ends (by a new fill)
   * - burst end or ``SOLVE`` after a discard
     - the refill serves it
   * - burst end on the closing beat of a set that is then discarded
     - The closing beat still belongs to the fill, so the burst end sets the pending
       flag, and the set is discarded and counted as usual. The refill starts at the
       next accepted beat with ``f = 0`` and leaves the pending flag set, so ``STATUS``
       reads ``FILLING`` and ``PENDING`` during the refill. When the refill's solve
       completes or aborts, the pending flag starts a fill of the other set at the next
       accepted beat with ``f = 0``. The request is therefore served by that second
       fill, and the discard is followed by two solves. If the refill is discarded as
       well, the pending flag waits through each further refill. A ``SOLVE`` that the
       core takes no later than the closing beat's request acts in the same way.
   * - settings written during a solve
     - ``SWEEPS`` is taken at the set's close, ``STEP``, ``GUARD`` and ``HANGOVER``
       per beat
   * - APB write during a settings transfer
     - held in the image, sent in the next transfer
   * - APB write to a core register while the register file sees the core in reset
     - ``pslverr``, no change (section Resets gives the edges)
   * - beat closer than four cycles, or one stream alone
     - dropped and counted in ``DROPS``

Hangover changes
----------------

The core takes ``HANGOVER`` per beat, together with ``GUARD`` and at the times given in
section Registers. A change never reaches back to beats already accepted. ``f`` and
``a`` carry over from the last beat judged with the old value, and the flags of rows
already written to a snapshot set stay as they are. A write of ``HANGOVER`` below is one
that sets it, so in release 1.4 it has ``HANGOVER_WRITE`` at 1.

The examples below start from a beat near full scale at ``n = 100`` and none after it,
with ``REACQ_EN`` at 1.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``HANGOVER`` raised while the flag is held
     - The flag stays up until the last beat near full scale is more beats back than
       the new value. From 4 to 15 taken before beat 103, beats 100 to 115 are flagged
       and the burst ends at beat 116.
   * - ``HANGOVER`` raised after the flag has fallen
     - No change. The flag rises again only with a new beat near full scale.
   * - ``HANGOVER`` back to 4 from a lower value, by a write or by the reset image after
       ``presetn`` alone
     - The flag goes on from the ``f`` and ``a`` that the lower value left. With
       ``HANGOVER`` 0, beat 101 is unflagged and ends the burst. When the core takes 4
       before beat 102, beats 102 to 104 stay unflagged, and their LMS updates are made
       when ``LMS_EN`` is 1, although release 1.0's form would flag them. That form does
       not apply, because ``HANGOVER`` was not 4 on beat 101.
   * - ``HANGOVER`` lowered while the flag is held
     - The first beat judged with the new value is unflagged when it is not near full
       scale and ``a`` of the beat before is not below the new value. That beat is then
       a burst end. From 15 to 4 taken before beat 110, beat 110 is unflagged
       (``a[109] = 9``) and ends the burst.
   * - 0 written during a burst
     - The first beat judged with 0 is flagged only if it is near full scale itself, and
       if not it ends the burst. After that only beats near full scale are flagged. A
       run of consecutive beats near full scale is one burst, and the first beat after
       the run that is not near full scale ends it.
   * - 15 written during a burst
     - The burst lasts until 15 beats after its last beat near full scale. A beat near
       full scale within that time starts the 15 beats again.
   * - burst end made by a lowered ``HANGOVER``
     - A burst end like any other, with the outcomes of the rules in Snapshots. With the
       sequencer idle it makes a request, and the fill starts with that beat as row 0.
       During a fill or a solve it sets the pending flag, also on a closing beat
       (section Where requests meet). While a discarded set waits for its refill, the
       refill starts with that beat. The set it starts is then kept or discarded, and
       its solve completes or aborts, as for any other fill.
   * - ``HANGOVER`` changed during a fill
     - Rows after the change carry flags judged with the new value. They count towards
       the limit of 64 flagged rows and are left out of the solve as any flagged row. A
       set with beats near full scale can therefore be kept at one value and discarded
       at a higher one (at 15 one isolated beat near full scale flags 16 rows). An abort
       still depends only on the rows used.
   * - ``REACQ_EN`` and ``HANGOVER`` changed in one transfer
     - The beat accepted just before the core takes the transfer can have its flag
       judged with the old ``HANGOVER`` and its burst end with the new ``REACQ_EN``.
       With ``REACQ_EN`` 0 and ``HANGOVER`` 4 the burst ends at beat 105. A transfer
       with ``REACQ_EN`` 1 and ``HANGOVER`` 15 that the core takes before beat 105 holds
       the flag to beat 115, and the fill starts at beat 116. Taken after the request
       of beat 105, it leaves beat 105 as a burst end without a request, and no fill
       starts. Taken between the two, beat 105 ends the burst with a request, and a fill
       starts with beat 105 as row 0. Each of the three is correct when beat 105 is
       accepted while the transfer is in flight.
   * - ``GUARD`` written while a ``SOLVE`` is in flight or pending
     - Each write takes effect when its transfer reaches the core, in the order written.
       When both have arrived before the next beat (``CFG_PENDING`` read as 0), a fill
       that the ``SOLVE`` starts from idle begins at the first beat that the new
       ``GUARD`` and ``HANGOVER`` leave unflagged. A ``SOLVE`` that finds the sequencer
       busy sets the pending flag, and the fill that later serves it is flagged with the
       values the core holds at each of its beats.
   * - write to ``GUARD`` with ``pstrb[2]`` at 0
     - ``HANGOVER`` keeps its value and bits 23:16 of ``pwdata`` are ignored. The image
       is still sent, so the core keeps the same ``HANGOVER``.
   * - write to ``GUARD`` with ``pstrb[2]`` at 1 and ``HANGOVER_WRITE`` at 0
     - In release 1.4 ``HANGOVER`` keeps its value, as with ``pstrb[2]`` at 0, and the
       image is still sent. Releases 1.1 to 1.3 take bits 19:16.
   * - write to ``GUARD`` with only ``pstrb[2]`` at 1
     - Only ``HANGOVER`` changes, and in release 1.4 only when ``HANGOVER_WRITE`` is 1.
       ``GUARD`` keeps bits 10:0.
   * - write in the first ``pclk`` cycle after ``core_rst_n`` alone ends
     - It fails with ``pslverr`` and changes nothing while the register file still sees
       the core in reset (section Resets gives the last edge for each release), and
       completes normally after that. The image keeps the ``HANGOVER`` written before
       the reset and is sent again. Until the image reaches the core, beats are judged
       with ``HANGOVER`` 4 from ``f = 0`` and ``a = 15``.
   * - write in the first ``pclk`` cycle after ``presetn`` alone ends
     - It completes without ``pslverr``, after waiting for the register file to leave
       reset if it comes before that (section Resets). The core first takes the reset
       image (``HANGOVER`` 4) and then the written value, in the next transfer. In
       release 1.4 a write with ``HANGOVER_WRITE`` at 0 leaves ``HANGOVER`` at 4. The
       core's flag and ``a`` carry on through the reset, and beats accepted in between
       are judged with whichever value the core holds.
