Apolda-SIC design plan
======================

Apolda-SIC removes the transmitter's echo from one receive chain of the 4x4 backhaul
modem, so the modem carries four of them. Transmit reference and receive beats arrive
together, one pair every four cycles of the 1.0625 GHz core clock (265.6 MS/s). The
block subtracts a ``TAPS``-tap complex estimate of the echo, sends 16-bit cancelled
samples with a clip flag downstream, tracks the echo with an LMS loop, and after a
clip burst recomputes the taps by least squares from a fresh snapshot of both
streams. Its behaviour at the ports and registers is given in the interface
specification, and the review of this plan in the design review table.

The block is one flat hardened level, top module ``apolda_sic``, in ASAP7, signed off
at 941 ps at the SS corner (0.63 V, 100 C) with 5% OCV. The modes are ``func`` and
``shift``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - work per beat
   * - input registers
     - ``stream_input``
     - core, ungated
     - port registers, frame rule, dropped beats
   * - clip detector
     - ``clip_detector``
     - core, ungated
     - guard compare on both parts, four-beat hangover
   * - cancellation filter
     - ``cancel_filter``
     - core, ungated
     - transmit history, ``TAPS/4`` complex 12 x 18 multipliers each taking four taps
       a frame, adder tree, round, subtract, saturate, output registers, tap
       registers and the LMS apply
   * - LMS
     - ``lms_update``
     - ``u_gate_lms``
     - error times conjugate history for the four taps of one group, step shift
   * - snapshot
     - ``snapshot_unit``
     - core, with sets A and B on ``u_gate_set_a`` and ``u_gate_set_b``
     - request, fill, close and discard control, eight 256x32 macros
   * - solver
     - ``reacq_solver``
     - ``u_gate_solver``
     - normal equations, reciprocals, Gauss-Seidel sweeps, reseed, the 256x64 matrix
       macro
   * - register file and crossings
     - ``apb_registers``, ``config_sync``
     - pclk and core
     - APB4 registers, settings image and status copies through toggle handshakes
   * - clock sequencer
     - ``clock_sequencer``
     - core, ungated
     - one enable flop for each regional gate

Data path
---------

Tap ``k`` weights the transmit beat that arrived ``k+1`` beats before the receive
beat, so every product that the estimate of beat ``n`` needs is known when beat
``n-1`` arrives. The filter therefore forms the estimate of beat ``n+1`` during the
frame of beat ``n``. Each of the ``TAPS/4`` multipliers takes one tap a cycle, so four
cycles cover all taps, which is why beats must be at least four cycles apart.

The receive sample is scaled to 16 bits (``16·r``) and the rounded estimate is
subtracted with saturation. That cancelled sample is also the LMS error. The LMS
takes the four taps of group ``n mod (TAPS/4)`` for beat ``n`` and holds the four
deltas until beat ``n+3`` is accepted. Applying them then makes the estimate of beat
``n+4`` the first to see them, for every tap count and every spacing of the beats. The
loop from estimate to tap write takes about nine cycles, and the earliest next use is
twelve cycles later at the full beat rate.

Word widths follow from the sample and tap formats:

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - width
   * - product ``w·x`` (one part)
     - ``2^17 · 2^11 = 2^28``
     - 29 bits signed
   * - estimate sum at 20 taps
     - ``20 · 2^29 < 2^34``
     - 35 bits signed
   * - LMS product ``o·conj(x)``
     - ``2 · 2^15 · 2^11 = 2^27``
     - 28 bits signed
   * - normal-equation diagonal, 496 rows at full scale
     - ``496 · 2 · 2048^2 = 4.16e9``
     - 36-bit accumulators, stored ``>>> 2`` in 32 bits (1.04e9 fits)

Reacquisition
-------------

When a clip burst ends, or software writes ``SOLVE``, the snapshot unit fills the next
set with 512 beats. Flagged beats are recorded and their rows skipped by the solver.
A set with more than 64 flagged rows is discarded and filled again. From the start of a
fill to the end of its solve every further request waits as a single pending request,
so no closed set waits for the solver.

The solver forms the upper triangle of ``R`` and the vector ``p``,
``TAPS(TAPS+3)/2`` entries (152 at 16 taps), on two complex multiply-accumulators. One
stream pass reads the set in order through a window register of the last ``TAPS``
transmit samples, and each MAC accumulates one entry over the pass, so every macro
gives at most one read a cycle. The results go to the matrix macro, 32 bits a part.
The solver then scales the matrix to 18 bits by a common shift, takes the
reciprocals of the diagonal with a sequential divider, and runs ``SWEEPS``
Gauss-Seidel sweeps on one MAC, which reads one matrix entry a cycle from the
single-port macro. The result is written into the taps one a cycle.

.. list-table::
   :header-rows: 1

   * - step (planned cycles)
     - 12 taps
     - 16 taps
     - 20 taps
   * - forming, two MACs, passes overlapped
     - 22,500
     - 37,700
     - 56,600
   * - scaling, reciprocals and pipeline
     - 500
     - 500
     - 500
   * - 12 sweeps of ``TAPS^2 + 2 TAPS`` cycles
     - 2,000
     - 3,500
     - 5,300
   * - reseed
     - 12
     - 16
     - 20
   * - total, set closed to last tap written
     - 25,000
     - 41,700
     - 62,400
   * - limit, 45,000 scaled by ``(TAPS/16)^2``
     - 25,300
     - 45,000
     - 70,300

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - ``core_clk``
     - 941 ps
     - modem PLL, pin at the bottom centre
     - everything but the register file
   * - ``pclk``
     - 10 ns
     - asynchronous, pin on the left edge
     - register file and its half of each crossing
   * - ``scan_clk``
     - 10 ns
     - tester
     - both roots when ``scan_mode`` is 1

Both roots go through a ``clock_mux`` wrapper. In ``func`` the case analysis holds
``scan_mode`` and ``scan_en`` at 0. In ``shift`` both are 1, ``scan_clk`` clocks
both domains and every clock gate is forced on through its test enable.

Each reset is released through a two-stage reset synchronizer in each clock domain,
so a pulse of any length is seen on both sides. Logic takes the synchronized reset
synchronously, because ASAP7 scan flops have no asynchronous reset, and the
synchronizer flops are not scanned.

Regional clock gates
--------------------

Four gates hang on the core clock trunk. Each gate's enable is a flop in
``clock_sequencer`` placed beside the gate, followed by one OR with the synchronized
core reset, so every gated region is clocked through reset.

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - on while
   * - ``u_gate_lms``
     - ``lms_update``
     - ``LMS_EN`` is 1 and until its pipeline is empty
   * - ``u_gate_set_a``
     - set A's four macros and their registers
     - set A fills or is read by the solver
   * - ``u_gate_set_b``
     - set B's four macros and their registers
     - set B fills or is read by the solver
   * - ``u_gate_solver``
     - ``reacq_solver`` and the matrix macro
     - from the set's close until the last tap is written

Every write from a gated region into ungated registers (tap updates, reseed, status)
is qualified by the enable flop of that region, and a region clears its valid flags
when it reopens.

RTL freeze
----------

The RTL is frozen from commit ``737ef86`` on, with the outline it set: die 274.32 um by
137.16 um, the L's area 26,338 um2. The Makefile pins that height (``DIE_HEIGHT``), so a
later netlist change no longer moves the outline, and the limits hold the die area between
37,625 and 37,626 um2. The sizing below from the synthesized cell area is still printed at
every floorplan beside the pinned height (136.99 um derived, 137.16 um on the row grid, and
52.9% over the L with halos at the floorplan of ``6b48207``). A change of the RTL needs a
reason from a report, a review finding or a failing test, and is written down with it.

Floorplan
---------

The outline is an L. Its bounding box is W by H with W = 2H, and the notch takes the top
right half of the width and 60% of the height, 30% of the box, so the L's area is
``1.4 H^2``. The receive decimation filter sits in the notch at chip level, so the notch
has no rows and carries a hard placement blockage and obstructions on every routing and
cut layer. The die itself is the rectangle, because the router's pin checks reject pins on
the inner edges of a polygon die. The receive pins sit 0.1 um inside the L on the notch's
two inner edges.

The size follows from the first synthesis at 20 taps (``flow/floorplan.tcl`` prints the
figures):

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells after synthesis
     - 7,349 um2
   * - swap of 8,412 flops to scan flops
     - 613 um2
   * - macro row: nine macros with 2 um halos and 6 um pin channels
     - 5,962 um2
   * - L at 53% utilization
     - 26,271 um2, so H = 137.0 um
   * - die, rounded to pairs of rows
     - 274.32 x 137.16 um, L area 26,338 um2

The macro row sets a floor of its own: its 129.6 um length plus margins needs H of at least
132.8 um, so area and row bind at almost the same size.

The upper leg (the left half, top 60%) carries the nine macros in one row along its top
edge, set A at the left, set B next and the matrix macro nearest the notch. fakeram pins
all lie on one edge, so each facing pair (one macro mirrored) shares a 6 um pin channel.
Under the row sit the snapshot control and the solver's address and window logic. The
bottom leg (full width, bottom 40%) follows the data from left to right: transmit port
registers and the history line at the left edge, the APB register file below them, then
the LMS, multipliers and tap registers, the clip detector and subtractor under the notch,
and the output registers at the bottom right. Port registers for ``rx_*``, ``tx_*`` and
``out_*`` are placed within 4 um of their pins before global placement.

.. list-table:: Pins
   :header-rows: 1

   * - ports
     - edge
   * - ``tx_*``
     - left, upper half of the bottom leg
   * - APB, ``pclk``, ``presetn``
     - left, lower half
   * - ``rx_*``
     - both inner edges of the notch, near the inner corner
   * - ``out_*``
     - bottom, the right fifth
   * - ``core_clk``, ``scan_clk``, ``core_rst_n``
     - bottom centre
   * - ``scan_*``
     - bottom, left of centre

Clock trunk
-----------

``core_clk`` enters at the bottom centre, passes the root ``clock_mux``, and runs on M6 and
M7 at double width and spacing to a hub in the middle of the bottom leg. From the hub the
trunk runs west and east along the bottom leg, and north up the notch's inner edge into the
upper leg, where it turns west under the macro row. Each gate and its sequencer flop (3 um
apart) sits on the trunk where its region starts. Delay pads bring every gate to about
180 ps, and the ungated taps to about 210 ps, so that the leaf trees below all taps can be
built to one depth. ``flow/trunk_plan.tcl`` writes the plan at floorplan
(``build/flow/trunk_plan.csv``) with a BUFx12f stage at 19.9 ps, wire at 0.075 ps/um with
buffers at most 60 um apart, 25 ps through the clock gate and 30 ps through the root mux.

.. list-table:: Planned gate positions and latencies
   :header-rows: 1

   * - gate
     - position (um)
     - planned latency
   * - ``u_gate_lms``
     - 141.2, 27.5
     - 180.5 ps
   * - ``u_gate_set_a``
     - 27.8, 86.1
     - 183.7 ps
   * - ``u_gate_set_b``
     - 81.2, 86.1
     - 179.7 ps
   * - ``u_gate_solver``
     - 120.3, 86.1
     - 180.8 ps

Set A's plain path already takes 183.7 ps, so it is not padded down to 180. The budget
is 350 ps of insertion, pin to every sink through the gates, and 80 ps of skew.
``pclk`` has its own small tree at the left edge.

Insertion margin
~~~~~~~~~~~~~~~~

Release 1.0 meets the specification's 350 ps insertion limit by 3.2 ps. The clock check reads
the latest core_clk sink at 346.8 ps at SS on extracted wires, the clock pin of
``u_snapshot_unit.b_tx_low_word[4]``. The 98 registers below the set B gate are the 98 latest
sinks (345.6 to 346.8 ps), and the 20 latest lie within 0.3 ps of each other on four of that
tree's five leaf buffers. Arrivals are nominal, midway between early and late, as the check
reports them, and were read at every cell of the path on the check's own extraction. The 20
share one path down to the tree root:

.. list-table:: Path to the latest sink at SS
   :header-rows: 1

   * - segment
     - cells
     - delay (ps)
     - arrival (ps)
   * - pin to trunk root
     - port buffer BUFx2 (19.6 ps), root mux OA222x2 (40.4 ps)
     - 62.5
     - 62.5
   * - trunk to the set B gate
     - five BUFx12f: root, hub, north arm, solver and set B branch points
     - 123.2
     - 185.7
   * - set B gate
     - ICGx1
     - 27.1
     - 212.8
   * - balance
     - three BUFx2
     - 68.3
     - 281.1
   * - tree root
     - BUFx8, fanout 5
     - 38.3
     - 319.5
   * - leaf and last wire
     - BUFx12f, fanout 21
     - 27.3
     - 346.8

Set B's own tree is shallow. With its three balance buffers taken out, its registers end at
301.6 to 302.7 ps. The tree that sets the insertion is the solver's, with 4,004 registers under
an ICGx4 and three buffer levels, 160 ps from the gate's clock pin to its latest register at
338.5 ps. The balance in the clock tree stage adds BUFx2 steps at the root of every other tree
until that tree ends within 10 ps of the solver tree's mean, as the placement estimate prices
it. A step costs 17 to 30 ps, so a small tree can end well past that mean, and once routed, set
A and set B moved another 4 to 5 ps past it. Set B ends 10.7 ps past the solver tree's mean of
335.6 ps, set A (342.8 to 344.0 ps) 7.9 ps past it, and the ungated solver tap (338.6 to
340.4 ps) 4.0 ps past it. The trunk adds to this, because the plan prices neither the port
buffer nor the mux as built (30 ps planned), so the trunk root runs 33 ps behind the plan. Set
A and set B keep no pads and arrive 6 to 7 ps late, and the solver keeps one of its two pads.

We tried three kinds of change for a later release. The ECO trials take balance buffers out of
the release's routed database, join each buffer's loads to its input net and route that net
again (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``,
as the ECO stage does). The flow trials run the stages from the clock tree to the final views
again from the release's detailed placement, with an edited ``trunk_plan.csv``. The unchanged
plan gives 346.8 ps again, so the trials compare directly with the release. Every layout was
then read by the clock check (``checks/clock_targets.tcl``, which ``make clock-targets`` runs,
with ``CLOCK_DEF`` and ``CLOCK_PLAN`` set to the trial's files). The worst setup and hold over
SS and FF come from the extraction that the ECO stage uses, in func, for the ECO trials, and
from the final stage's report for the flow trials.

.. list-table:: Trials at SS, measured
   :header-rows: 1

   * - change
     - latest sink (ps)
     - skew (ps)
     - gates against their plan (ps)
     - setup / hold (ps)
   * - release 1.0
     - 346.8, set B registers
     - 37.5
     - -11.3 to +7.0
     - 26.6 / 6.1
   * - (a) one balance BUFx2 fewer at set B
     - 344.0, set A registers
     - 34.7
     - as released
     - 26.6 / 6.1
   * - (a) one fewer at set B, set A and the solver tap
     - 338.5, solver registers
     - 29.2
     - as released
     - 26.6 / 6.1
   * - (a) no balance at set B
     - 344.0, set A registers
     - 42.4
     - as released
     - 26.6 / 4.4
   * - (b) solver gate planned one pad earlier (156.9 ps)
     - 328.1, set B registers
     - 35.0
     - -11.1 to +7.0
     - 34.8 / 13.0
   * - (c) root buffer moved up to the hub, hub taken out
     - 342.7, set B registers
     - 37.4
     - -18.2 to +2.5
     - 29.3 / 8.7
   * - (c) north arm straight from the root, its buffer at y = 45 um
     - 338.2, set B registers
     - 33.1
     - -17.9 to +0.7
     - 23.5 / 12.1
   * - (b) and (c), solver gate planned at 137.0 ps with no pads
     - 310.1, set B macros
     - 40.1
     - -17.9 to +0.3
     - 28.4 / 12.5
   * - (b) and (c), upper-leg gates planned with no pads (set A 165.8, set B 160.4, solver 137.0 ps)
     - 305.7, set B registers
     - 37.8
     - -11.8 to +0.9
     - 24.0 / 13.2

(a) Rebuilding set B's tree with fewer levels, larger buffers or other cluster sizes does not
help by itself, because the balance pads any small tree back up to the solver's. What helps is
a balance that stops short. One step fewer at set B gains only 2.8 ps, since set A is next, and
one fewer at each of the three overshooting trees gains 8.3 ps, down to the solver tree. The
worst hold at FF into set B's macros (``wd_in``) falls to 12.9 ps, from over 16.7 ps, and from
set A's registers from 16.2 to 12.2 ps, and the design's worst slacks stay as released. Taking
all of set B's balance out costs skew, puts set B's macros 21 ps later, as the gate then drives
the tree root directly, and brings the worst hold at FF to 4.4 ps. In the flow this means
aiming the balance about 5 ps short of the solver tree's mean, since routing moves the small
trees that much later.

(b) Every tree follows the solver, so the solver gate's latency is what moves the insertion.
Planned one pad earlier, the gate arrives at 160.1 ps (+3.2 ps against the new plan) and the
latest sink at 328.1 ps, 18.7 ps earlier. The solver enable keeps 348.9 ps of setup and
262.8 ps (SS) and 139.1 ps (FF) of hold.

(c) The clock pin has little to give, and the specification fixes it at the bottom centre. It
already sits below the north arm, so moving it along the bottom edge shortens the path to the
solver gate by 14 um at most, about 1 ps at the plan's 0.075 ps/um (estimate). The root buffer
has more. Moving it up to the hub gains only 4 ps, because the mux then drives 23 um of trunk
and takes 49.6 ps. Taking the north arm straight from the root, with its buffer at mid height,
reaches the solver branch point 27 ps earlier. With the plan unchanged, however, the pad trim
kept pads for the solver and set B, so only 8.6 ps reached the latest sink, and set A, which
has no pads, went to -17.9 ps against its plan. A faster root mux (an AO22x2 in the mux
wrapper) would take about 10 ps off every sink by the cells' Liberty at 2 fF and 20 ps of input
slew, an estimate that was not built.

A later release would therefore rewrite the plan with the port buffer and the mux at their
measured delays, take the north arm from the root, plan the upper-leg gates without pads, and
aim the balance short of the solver tree. The last flow trial plans the upper-leg gates at the
arrivals that the shorter arm gives and has everything but the balance change. It puts the
latest sink at 305.7 ps with every gate within 11.8 ps of its plan. Set B's registers are again
the latest there, 8.2 ps past the solver tree's mean, and a balance that stops short would
leave the insertion at about 300 ps, where the solver tree and the west tap end (299.7 and
300.6 ps, estimate). The SLVT share of the flow trials was 2.7 to 5.0%, against 1.9% in the
release, since repair chose differently. No trial was run through sign-off, the ECO trials were
neither filled nor checked for DRC and were timed in func only, and the hand-off views were not
written for any of them.

Power grid
----------

Cell rails run on M1 and M2. The mesh is M9 vertical straps, 0.8 um wide and 8 um apart
for each net, which are the block's supply pins. Stacks join the M9 straps to the M2 rails
at every crossing, and to the macros' M4 supply pins at every crossing of a strap and a pin
of its net. The plan's M8 horizontal straps are left out: on the cell rows a horizontal
strap lies over rails of the other supply along their whole length and the grid generator
refuses it, and over the macros they cut the stacks to a third, which gave 2.02% of drop at
set A's macros in sign-off. The sizing note ``flow/pdn_sizing.rst`` gives the estimates.
Power uses M8 and M9 only, besides the rails, as the specification asks.

Scan
----

There are eight chains. Chains 0 to 6 hold the core_clk flops (1,181 and six of 1,180),
chain 7 the 139 pclk flops, so no chain crosses a clock domain and no lockup latches are
needed. Flops are swapped for SDFH scan flops after the floorplan and stitched by location
after the first global placement, in a serpentine over horizontal bands. SDFH has only QN,
so every second flop inverts and the chain file records the parity. The 20 synchronizer
flops stay out of the chains. In the RTL each ``scan_out`` bit is ``scan_mode`` ANDed with
its ``scan_in`` bit, an empty chain, and the stitch puts the chain between the two.

Timing budgets
--------------

Setup uncertainty is 30 ps on core_clk and 0.3 ns on pclk, hold uncertainty 10 ps, with 5%
OCV on cells and nets and 10% on the macros, which have a typical view only. Port budgets
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - receive pin to input register
     - 941 - 375 - 30 = 536 ps, register within 4 um of its pin
   * - transmit pin to input register
     - 941 - 470 - 30 = 441 ps
   * - output register to pin
     - 941 - 425 - 30 = 486 ps
   * - SRAM read
     - 240 ps clock to data (10% derated), then one register
   * - LMS error broadcast
     - one whole cycle from the error register to the LMS input registers
   * - complex multiply, 12 x 18
     - two pipeline stages
   * - gate enable
     - sequencer flop and one OR gate to the gate, inside one cycle

Crossings between pclk and core_clk carry a ``set_max_delay`` of one core period with
``-ignore_clock_latency`` and ``set_false_path -hold``, never a clock group, because the
data is held stable while its request toggle is in flight.

Speed grade at 1.2 GHz
----------------------

The wider-channel modem runs the same canceller at 1.2 GHz (833 ps, 300 MS/s). The grade
``apolda_sic_fast`` is release 1.1 cycle for cycle: the RTL is release 1.0's with the hangover
patch, synthesized again at 833 ps, and laid out from there in release 1.1's outline with its
pins, pin order and M9 straps. Latency (6 cycles), one beat every four cycles and the solve
schedule are those of release 1.1. No RTL change was needed, so the grade has no patch of its
own. Its flow is the release's (``mk/fast.mk``, build folder ``build/fast``), with the settings
below, and its constraints are ``constraints/apolda_sic_fast.func.sdc``, where the period is set
once and the crossings' bounds follow from it. The shift constraints are the release's.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The port budgets keep their picoseconds, so the block's share of every port path shrinks by
the full 108 ps. Figures are from the grade's sign-off run on the layout of ``build/fast``
(setup at SS, hold at FF, both modes), described in the closure record.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 833 ps
     - at 941 ps
     - grade, measured
   * - receive pin to input register
     - 833 - 375 - 30 = 428 ps
     - 536 ps
     - met, port registers within 10.1 ps of the mean (limit 41.6 ps)
   * - transmit pin to input register
     - 833 - 470 - 30 = 333 ps
     - 441 ps
     - met
   * - output register to pin
     - 833 - 425 - 30 = 378 ps
     - 486 ps
     - met
   * - APB, pin to register and register to pin
     - 4.0 ns of 10 ns
     - the same
     - met
   * - SRAM read, clock to data 240 ps (10% derated), then one register
     - 803 - 264 = 539 ps for the wire and setup
     - 647 ps
     - met
   * - LMS error broadcast, error register to every tap-update register
     - 803 ps, one cycle less clock to output
     - 911 ps
     - met, LMS family +23.4 ps at the final stage's estimate
   * - complex multiply, 12 x 18, two pipeline stages
     - 803 ps a stage
     - 911 ps
     - met, filter lanes +20.5 ps, forming MACs +26.3 ps at the final stage's estimate
   * - gate enable, sequencer flop and one OR against the gate's own arrival
     - 803 ps less the leaf delay
     - 911 ps
     - setup +296.5 ps at SS, hold +97.5 ps at FF (project clock check)
   * - crossings, ``set_max_delay`` of one core period
     - 833 ps
     - 941 ps
     - met

The multiplier families share the speed, so G1 of the design review asked for a trial ahead of
the layout. Synthesis at 833 ps and placement, with ideal clocks, gave the table below, beside
release 1.0's first placement at 941 ps (``make family-report``, which reads the worst path into
each family's registers and counts SLVT cells in their fan-in cones). Release 1.0 lost 27.6 ps
from placement to sign-off (61.2 to 33.6 ps), so a family needs the period's 108 ps less what
it kept above that loss at 941 ps. Every family gained more than it needed, from synthesis at
the new period with SLVT taken where the paths needed it, and none called for a rebalance.

.. list-table:: Trial at 833 ps, placement, ideal clocks
   :header-rows: 1

   * - family
     - slack at 941 (release 1.0)
     - slack at 833 (trial)
     - gain needed
     - gain reached
     - SLVT in the cone, 941 / 833
   * - filter lanes
     - 61.2 ps
     - 35.5 ps
     - 74.4 ps
     - 82.3 ps
     - 2,232 / 3,187 of 11,033 / 11,904 cells
   * - filter accumulation
     - 81.0 ps
     - 60.6 ps
     - 54.6 ps
     - 87.6 ps
     - 384 / 650 of 7,553 / 7,740
   * - LMS
     - 80.3 ps
     - 44.1 ps
     - 55.3 ps
     - 71.8 ps
     - 643 / 966 of 4,856 / 5,071
   * - forming MACs
     - 71.9 ps
     - 44.0 ps
     - 63.7 ps
     - 80.1 ps
     - 618 / 723 of 4,905 / 5,260
   * - sweep MAC
     - 81.3 ps
     - 51.2 ps
     - 54.3 ps
     - 77.9 ps
     - 701 / 693 of 4,706 / 4,890

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops and clock buffers stay LVT, and SLVT is taken only on late cones, as in the release. We
planned about 12% of cells in SLVT from the trial (1.2% after synthesis, 11.8% after the
placement's repair), against the limit of 25%. The layout ends at 11.9% of 59,780 cells by the
project's SLVT script on the final DEF. The
synthesized netlist is 52,476 cells (50,241 at 941 ps), and the floorplan starts at 53.9% of
the frozen L with halos, which the floorplan check reports as measured (G4).

Trunk
~~~~~

The trunk is planned again from release 1.0's trials (Insertion margin above). The plan prices
the port buffer and root mux together at their measured 60 ps (19.6 and 40.4 ps), takes the
north arm straight from the root, plans the upper-leg gates without pads, and hangs the solver
gate on the arm's last buffer 12.8 um away, since a buffer of its own cost every upper-leg sink
about 20 ps. The bottom leg is planned at 165 ps, so that its trees end with the solver's. The
balance aims every tree 5 ps short of the solver tree's mean, measured on the grade's own tree
at the clock tree stage (G3), and keeps a step only where it lands nearer that aim. These
settings are the grade's make variables (``TRUNK_ROOT_PS``, ``TRUNK_NORTH_FROM``,
``TRUNK_UPPER_PADS``, ``TRUNK_SOLVER_HOP``, ``TRUNK_GATE_TARGET_PS``, ``CTS_BALANCE_SHORT_PS``),
and are empty for the releases, whose trunk is unchanged.

.. list-table:: Grade trunk, planned at floorplan and routed (SS, project clock check)
   :header-rows: 1

   * - gate
     - position (um)
     - planned
     - routed
     - against the plan
   * - ``u_gate_lms``
     - 141.2, 27.5
     - 166.1 ps
     - 155.8 ps
     - -10.3 ps
   * - ``u_gate_set_a``
     - 27.8, 86.1
     - 173.9 ps
     - 166.8 ps
     - -7.1 ps
   * - ``u_gate_set_b``
     - 81.2, 86.1
     - 150.0 ps
     - 161.6 ps
     - +11.6 ps
   * - ``u_gate_solver``
     - 120.3, 86.1
     - 127.2 ps
     - 135.4 ps
     - +8.2 ps

Insertion is 265.5 to 302.6 ps at SS over 8,286 sinks (skew 37.1 ps) and 159.8 to 182.0 ps at
FF, against the limit of 350 ps, so the grade keeps 47 ps where release 1.0 keeps 3.2 ps. The
latest sink is in the solver's own tree (``u_reacq_solver.window[7][25]``). The mean arrival
at the registers, which the top level balances to, is 293.2 ps at SS and 172.9 ps at FF (whole
sign-off run), 39.9 and 23.1 ps earlier than release 1.1's 333.1 and 196.0 ps.

Spare cells (release 1.3)
-------------------------

Release 1.2 is the base of the next tape-out, and a fault found after that should be mendable
in metal only, by rewiring cells that are already placed. Release 1.3 is the grade laid out
again with spare cells. It takes the grade's synthesized netlist, constraints, footprint and
trunk plan as they stand (``mk/spares.mk``, build folder ``build/spares``, configuration
``signoff/apolda_sic_spares.toml``), so its RTL is release 1.1's and its LEF is release 1.2's
byte for byte.

Clusters
~~~~~~~~

The spares sit in clusters on a grid of 14 by 7 squares of 19.59 um over the die. A square gets
a cluster when at least 10% of it is standard-cell rows. That leaves out the 28 squares of the
notch and the 12 under the macro row, and gives 58 clusters. The two squares beside the matrix
macro hold only the narrow strip of rows between the macro and the notch (16 and 17%), but
without them the top of that strip lay 51 um from the nearest cluster. Each cluster is placed
at the centroid of the rows in its square, on free sites clear of the fixed cells, the macro
halos, the notch and a 2 um square around each buffer, pad and tap site of the trunk plan,
where the clock tree stage later puts its cells.

Each cluster has 16 cells, 7.72 um of row and 2.09 um2:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - inputs tied to
   * - 2 scan flops (``flop_core``, ``flop_local``)
     - SDFHx1
     - D to TIELO
   * - 3 AOI22
     - AOI22x1
     - TIEHI
   * - 1 OAI22
     - OAI22x1
     - TIELO
   * - 1 XOR2
     - XOR2x1
     - TIELO
   * - 2 NAND2
     - NAND2x1
     - TIEHI
   * - 2 NOR2
     - NOR2x1
     - TIELO
   * - 2 INV
     - INVx1
     - TIEHI
   * - 1 BUF
     - BUFx2
     - TIELO
   * - TIELO and TIEHI
     - TIELOx1, TIEHIx1
     - 

All gates are LVT. The mix follows what a small fix takes. Release 1.1's hangover change took
16 flops (eight on ``pclk``, eight on ``core_clk``), 57 gates and 6 inverters, and a mux is an
AOI22 with an inverter. The split of the inputs between the two tie cells keeps each at 18
inputs or fewer. Gate outputs are left open.

The names start with ``spare_`` and carry the grid position, for example
``spare_c03_r01_aoi22_2`` or ``spare_c03_r01_flop_core``, with the tie nets
``spare_c03_r01_lo`` and ``spare_c03_r01_hi``, so an ECO finds them with ``get_cells
spare_c03_r01_*``. ``flow/spare_cells.tcl`` writes the list with places and clocks to
``build/spares/flow/spare_cells.csv``.

On the routed layout of release 1.3 the 58 clusters hold 928 cells, 1.53% of the 60,470 cells,
and 121 um2 of cell area (the spare check). Utilization over the L with halos is 55.0% after
detailed placement (54.6% in release 1.2) and 56.5% at global routing (56.2%), by the stage
reports.

When they are made
~~~~~~~~~~~~~~~~~~

The clusters are created by ``flow/spare_cells.tcl`` after global placement, both its passes,
and before the scan stitch, so that the clock of each spare flop can follow the logic that ends
up around it. For this release the timing-driven pass therefore runs before the stitch, where
the grade stitches between the two passes. The spares' sites are legal when they are made, and
the cells are fixed at once, so the detailed placement that follows moves the other cells off
them.

Gates and tie cells are dont_touch, so that no repair, resizing or buffer removal touches them.
The flops are fixed but not dont_touch, because the clock tree stage has to move their clock
pins onto taps and leaf buffers, and it cannot take a pin off a dont_touch cell (design review
S1). The spare check confirms after routing that each flop keeps its master, place, tied D and
chain position.

Clocks and chains
~~~~~~~~~~~~~~~~~

Each spare flop takes its clock from the tree, so a flop that a fix uses needs no clock wire
of its own and the tree is balanced with it in place. ``flop_core`` of every cluster is on the
ungated ``core_clk`` tree, so a fix in ungated logic (filter, taps, output) always has one
nearby. ``flop_local`` takes the clock of the registers around the cluster, those nearer to it
than to any other cluster. Since ``flop_core`` already gives the ungated tree, it takes the
most common regional gate branch or ``pclk`` among them, and stays on the ungated tree where
none of those has eight registers there (design review S2). The ``pclk`` registers of the
register file sit among core registers, so a vote of the eight nearest registers, which an
earlier layout used, put no cluster on ``pclk``. The routed layout has 81 spare flops on the
ungated tree (58 ``flop_core`` and 23 ``flop_local``), 27 on the solver's gate, 6 on the LMS
gate and 2 on ``pclk`` beside the register file (the spare check).

The scan stitch takes the spare flops like any other, by domain and by place. ``core_clk``
spares join the seven core chains, which stay within one flop of each other, and ``pclk``
spares the ``pclk`` chain, so a flop that a fix uses stays scan-tested. The equivalence and RTL
checks need no entry for the spares, because the gates drive nothing and the flops hold a
constant outside shift.

Reach in time
~~~~~~~~~~~~~

Every standard-cell site of release 1.3 lies within 13.8 um of a cluster centre, 7.2 um on
average (the spare check). A spare gate at distance d adds a wire of d to its input and d back
from its output, its own delay, and load on the driver that feeds it. ``checks/spare_reach.py``
prices that from the SS Liberty tables with the flow's M2 and M3 figures (0.17 fF/um,
0.041 kohm/um), a 30 ps input slew, 2 fF already on the driver, one input as the spare's load
and the 5% late derate:

.. list-table::
   :header-rows: 1

   * - spare
     - added at 7.2 um
     - added at 13.8 um
   * - INVx1
     - 32.2 ps
     - 45.8 ps
   * - NOR2x1
     - 34.7 ps
     - 47.7 ps
   * - NAND2x1
     - 39.1 ps
     - 52.4 ps
   * - AOI22x1, OAI22x1
     - 40.2 to 40.4 ps
     - 53.2 to 53.4 ps
   * - BUFx2
     - 40.7 ps
     - 50.7 ps
   * - XOR2x1
     - 51.3 ps
     - 61.6 ps

A metal-only fix that adds a gate therefore holds only on paths with 35 to 60 ps of setup slack.
The filter lanes, the LMS and the forming MACs have 20 to 26 ps at 833 ps (Budgets at 833 ps
above), so a fault there that adds a gate needs new base layers (design review S3). A fix that
only rewires existing cells, or adds a gate on a path with that much slack, can use the spares.
The integration notes repeat this.

Metal-only change (release 1.4)
-------------------------------

Release 1.4 changes how a write to ``GUARD`` sets ``HANGOVER``, and it is made in metal only on
release 1.3's routed database, whose base layers go into the next tape-out. Software written for
release 1.0 writes ``GUARD`` as a whole word with bits 19:16 at 0. On releases 1.1 to 1.3 such a
write sets ``HANGOVER`` to 0, and the clip flag then has no hangover, as the interface
specification warns under ``GUARD``. Release 1.4 removes this trap by asking for one more bit
before ``HANGOVER`` is written.

The release is signed off as ``apolda_sic_metal`` (``signoff/apolda_sic_metal.toml``), with the
grade's modes, clocks and limits, and it builds in ``build/metal``. ``make metal-final`` builds
release 1.3 and then makes the change on its final database, ``make metal-views`` writes the
views, and ``make metal-signoff`` runs the sign-off. Releases 1.0 to 1.3 stay buildable and
unchanged.

Function
~~~~~~~~

A write to ``GUARD`` takes ``HANGOVER`` from bits 19:16 only when ``pstrb[2]`` is 1 and bit 23
(``HANGOVER_WRITE``) is 1. Bit 23 lies in the same byte lane as ``HANGOVER`` and reads 0. Apart
from this bit, the register map, the settings image, the handshake, the reset image (``HANGOVER`` 4) and the core
are as in release 1.3.

.. list-table:: Writes to ``GUARD`` in release 1.4
   :header-rows: 1

   * - ``pwdata``
     - ``pstrb``
     - ``GUARD``
     - ``HANGOVER``
   * - 0x00000064
     - 0xF
     - 100
     - kept
   * - 0x00820064
     - 0xF
     - 100
     - 2
   * - 0x00020064
     - 0xF
     - 100
     - kept, because bit 23 is 0
   * - 0x00820000
     - 0x4
     - kept
     - 2

A kept ``HANGOVER`` is the value that the register file holds in its image. After ``presetn``
that is 4. After ``core_rst_n`` alone the core returns to its defaults, but the register file
keeps its image and sends it again, so the core gets the ``HANGOVER`` last written and not 4.
For example, a write of 0x00820064, a pulse of ``core_rst_n`` alone and a write of 0x00000064
leave ``HANGOVER`` at 2. Software for releases 1.1 to 1.3 that sets ``HANGOVER`` must add bit 23,
and the interface specification and the integration notes say so.

The RTL and testbench change is a patch in ``eco/metal/``, which ``make metal-source`` applies to
a copy of release 1.1's patched sources, the sources that the grade uses. The specification, the
model and the cases change with it. The testbench patch is written from the specification,
apart from the RTL patch. The patched RTL is synthesized once
(``make metal-synth``) as the reference netlist of the equivalence check (``files.synth`` in the
configuration), and that netlist is not laid out.

Why metal only
~~~~~~~~~~~~~~

A spare gate costs time (Reach in time above). An INVx1 adds 32.2 to 45.8 ps and a NOR2x1 34.7
to 47.7 ps at SS, from the mean to the largest distance to a cluster, so the two in series cost
less than 100 ps by that estimate. The new gates sit on the ``pclk`` path from ``pstrb[2]`` and
``pwdata[23]`` to the ``HANGOVER`` image registers. ``pclk`` runs at 10 ns and the APB inputs
arrive 4.0 ns into the period, which leaves the block 5.7 ns after the 0.3 ns of setup
uncertainty, and 100 ps is of no consequence there. The filter lanes, the LMS and the forming
MACs keep 20 to 26 ps of setup at 833 ps (Budgets at 833 ps above), so one spare gate there
misses, and a fault in those families needs new base layers. That is why this change suits
metal only where a fix in the filter lanes would not.

The cut
~~~~~~~

The RTL reads ``pstrb[2]`` only for the ``HANGOVER`` load, so the change is made at the buffered
``pstrb[2]`` net, behind the port buffer that release 1.1 added. Its loads take ``pstrb[2]`` AND
``pwdata[23]`` instead, which is the patched RTL's condition. The stage finds that net and the
four ``HANGOVER`` image registers by query, and it fails unless the net reaches only their load
logic. ``make metal-query`` runs the query alone on release 1.3's layout. ``make
metal-query-fails`` runs it on release 1.0's layout, where ``pstrb[2]`` is unread and meets no
buffer, and expects it to fail.

We do not cut a net traced back from the registers' D pins. After synthesis such a net can
also carry the synchronous APB reset (for example the select of a mux that loads the reset value
as well as the written one), and ANDing it with ``pwdata[23]`` would stop ``presetn`` from
restoring ``HANGOVER`` 4.

Spare cells used
~~~~~~~~~~~~~~~~

The sign-off's electrical check wants every port to meet a buffer, inverter or pad before any
logic. In release 1.3 ``pwdata[23]`` has no load, so the check passes it. Release 1.1 met the
rule for ``pwdata[19:16]`` and ``pstrb[2]`` with new port buffers, which a metal-only change
cannot add. The only load of ``pwdata[23]`` is therefore a spare inverter or buffer, and the AND
is made of three spares:

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - inputs
     - output net
   * - inverter on ``pwdata[23]``
     - INVx1
     - ``pwdata[23]``
     - ``metal_pwdata23_n``
   * - inverter on the strobe
     - INVx1
     - buffered ``pstrb[2]``
     - ``metal_pstrb2_n``
   * - NOR2 of the two
     - NOR2x1
     - ``metal_pwdata23_n``, ``metal_pstrb2_n``
     - ``metal_hangover_write``, which takes over the loads of the buffered ``pstrb[2]`` net

The buffered ``pstrb[2]`` net then drives the strobe inverter alone. The cells come from the
cluster nearest to the centre of the four registers, or from the next cluster if that one is
short. A spare is free while each of its inputs sits on its cluster's tie net and its output is
open. Should the new path miss hold, the miss is mended with spare BUFx2 cells named in
``METAL_HOLD_BUFFERS``, which go in series ahead of the ``pwdata[23]`` inverter, and the stage is
timed again. The stage writes the spares that it used, with their new connections, to
``build/metal/flow/used_spares.txt``. ``pwdata[23]`` leaves the configuration's list of unread
inputs. The change needs no flop, so the clock trees and their sinks stay as in release 1.3, and
so do the scan chains.

The stage
~~~~~~~~~

The metal-only stage (``flow/metal_eco.tcl``) starts from release 1.3's final database. Release
1.3 marks every spare gate and tie cell dont_touch, and the router will not disconnect a pin of a
dont_touch instance. The stage therefore clears the flag on the spares that it uses, rewires
them and sets the flag again, and it fails if any other spare has lost it. It moves the used
inputs off their tie nets, connects the outputs, destroys the wires of the touched nets and
routes them incrementally (``global_route -start_incremental`` and ``-end_incremental``,
then ``detailed_route``). It then extracts, times both modes at SS and FF and fails on any miss.
The release's final stage and the GDS merge follow as they are. No cell is added, removed, moved
or resized.

The flow's own ECO stage is not used. On any negative slack it removes the fill, repairs the
whole block with new buffers and places the fill again, which the frozen base layers forbid.

The locked limits freeze the ports, the base layers (the same cells in the same places, fill
included), the pins, the pin order, the outline and the M9 straps against release 1.3's final
DEF. The LEF is therefore release 1.3's, which is release 1.2's.

Checks
~~~~~~

The spare check takes the list of used spares (``make metal-spare-check``). It confirms that
those spares and no others changed, only in the listed connections, and that every other spare
is as in release 1.3. ``make metal-spare-check-fails`` gives it two bad inputs. One is release
1.3's layout under release 1.4's list. The other is a copy of release 1.4's layout in which one
more spare is used, picked from those off the list, and the run confirms that the failure names
that spare.

The ECO report gives the cells and nets changed and the metal and via layers that differ from
release 1.3, because each of those layers is a mask to be made again. DRC draws are added until
the windows that hold the changed wires have been judged.

Targets
~~~~~~~

Every target of the grade holds as in release 1.3:

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - setup and hold, ``func`` and ``shift``, SS and FF
     - no negative slack
   * - clock insertion
     - at most 350 ps
   * - clock skew
     - at most 80 ps
   * - each regional gate against its planned latency
     - within 25 ps
   * - each gate enable against its gate's arrival
     - setup and hold met
   * - port registers against the mean arrival at the registers
     - within 41.6 ps
   * - SLVT share of the cells
     - at most 25%
   * - IR drop
     - at most 2%

Every target holds, with the figures of release 1.3 to 0.1 ps. The measured figures, with the
runs that made them, are in the closure record of the metal-only change
(``runs/metal_closure.rst``).

Reset repairs (release 1.5)
---------------------------

Release 1.5 repairs three faults of release 1.4 where its resets meet the APB port and the
settings crossing. It is signed off as ``apolda_sic_resets`` (``signoff/apolda_sic_resets.toml``)
with the grade's modes, clocks and limits, builds in ``build/resets`` and takes release 1.4's
slot in the top level: the frozen table keeps release 1.4's ports, pins, pin order, outline and
M9 straps, and the LEF must equal release 1.4's byte for byte. Releases 1.0 to 1.4 stay
buildable and unchanged, faults included.

Faults
~~~~~~

Every reset enters through a two-stage synchronizer, whose output falls as soon as the reset
input falls, at any point of the clock period. The logic takes that output as a synchronous
reset. A register that the same reset clears is safe whatever edge the fall lands near, since
it is cleared at the next edge. Release 1.4 also used two synchronizer outputs in load enables:

- The register file refused writes to core registers with the pclk-side copy of the core reset,
  straight from its synchronizer. A fall of ``core_rst_n`` just before the edge that closes a
  write's setup cycle let each image flop and the ``pslverr`` flop decide on their own, so
  ``STEP`` could end as a mix of the old and the written value, which the register file then
  sends to the core after the reset.
- The core side took settings transfers with the core-side copy of ``presetn`` in the enable of
  the settings registers, which only the core reset clears, with the same race at the core edge
  of the transfer.

``pready`` and ``pslverr`` came from flops that the register file's reset clears at the first
``pclk`` edge in reset. A master that is not reset with ``presetn`` and is in the access cycle
when it falls therefore saw ``pready`` 1 at that edge and took a write as done, which the reset
then undid. Finally the constraints bounded ``presetn`` by 10 ns to both synchronizers, where the
core-side one must follow the pclk-side one within about one ``core_clk`` period (Constraints
below).

Fix
~~~

The RTL change is a patch in ``eco/resets/``, which ``make resets-source`` applies to a copy of
release 1.4's patched sources:

- ``pready`` and ``pslverr`` are the response flops ANDed with the inverse of the register
  file's reset, so they drop to 0 the moment ``presetn`` falls. An access in flight waits and
  completes once the register file is out of reset.
- The pclk side decides from ``core_in_reset_q``, a flop that registers the pclk-side core reset
  synchronizer's output. Writes are refused from the second ``pclk`` edge after ``core_rst_n``
  falls, and up to the third edge after it rises.
- The core side takes the settings and the ``SOLVE`` command with ``apb_reset_core_q``, a flop
  that registers the core-side ``presetn`` synchronizer's output. A transfer taken at the first
  ``core_clk`` edge after ``presetn`` falls still takes effect, and none is taken from the
  second edge on. The handshake flops keep the synchronizer's output itself, since ``presetn``
  clears them.

Each copy samples a signal that can change anywhere in the period, and so acts as one more
synchronizer stage. It has a whole period to settle before any register uses it, 10 ns at
``pclk`` and 833 ps at ``core_clk``. The new edges are given in the interface specification,
section Resets.

The change adds two flops and two gates, and it could have been made in metal with spares of both
clocks near the crossing. The limits of this release keep the ports, pins, outline and M9 but not
the base layers, so it is laid out again from its own synthesis by the grade's stages, with the
grade's trunk plan and spare clusters, which keeps all 928 spares free for the next metal-only
fix.

Constraints
~~~~~~~~~~~

When ``presetn`` falls, the pclk side clears the settings request at its next edge. The core side
sees that request fall two ``core_clk`` edges later, and if it is still out of reset with the
acknowledge at 1, it takes the last word again, with a ``SOLVE`` in it. Its synchronizer must
therefore assert within about one ``core_clk`` period of the pclk-side one. Release 1.5's
functional constraints (``constraints/apolda_sic_resets.func.sdc``) bound ``presetn`` by 10 ns
towards ``pclk`` and by one core period towards ``core_clk``, written against the clocks so that
the bound also reaches the constraints of the block's timing model for the top level.

Checks
~~~~~~

``make reset-reach`` finds, for each reset synchronizer, every register bit whose D input its
output reaches through logic alone, and fails any whose D is not a constant while that reset is
asserted. It passes on release 1.5 and fails on release 1.4, naming the ``STEP`` image and the
core's ``cfg_step`` among 85 faulty bits (``make reset-reach-fails``). The testbench patch in
``eco/resets/`` adds runs for each fault, and ``make resets-bench-fails`` shows them failing on
release 1.4's RTL.
