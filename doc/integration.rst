Apolda-SIC integration
======================

The modem carries four instances of Apolda-SIC, one for each receive chain. Every instance is
the same hard block, the flat top module ``apolda_sic`` routed in ASAP7 and signed off at 941 ps
at SS (0.63 V, 100 C). It talks to three neighbours. The receive decimation filter of its chain
sits in the block's notch, the transmit reference and the APB bus come in from the left, and
the cancelled samples leave at the bottom right towards the rest of the receive chain.

The figures below come from a build of commit ``6b48207`` from a clean checkout, which carries
the reworked clock trunk. Its whole sign-off run passed (SIGNOFF PASS) with +33.6 ps of setup
slack at SS and +5.8 ps of hold slack at FF. Each table names the run behind its figures, and a
later run can replace them in place.
The build of commit ``6081559`` from a clean checkout, which carries the testbench's line for
design review G5, gave the same final DEFs and the same LEF and Liberty views byte for byte, and
SIGNOFF PASS for all three designs, so the figures of ``6b48207`` stand for it.

Outline
-------

The block is an L inside a bounding box of 274.32 by 137.16 um. The notch takes the right half
of the box over its top 60%. The die in the DEF and the GDS is the whole rectangle, because the
router's pin checks reject pins on the inner edges of a polygon die. The notch has no rows and
carries a placement blockage and obstructions on every routing and cut layer from V0 up to Pad,
and the block has no cell, wire or supply shape in it.

The notch is reserved for the receive decimation filter of the same chain. The receive pins
face it, and their budget (below) leaves 375 ps outside the block, which only a neighbour at the
pins can meet. The block's own wires come as close as 0.06 um to the notch's left edge, and the
filter keeps its usual spacing from both inner edges, as it would from any neighbour.

Coordinates on this page are in um from the lower left corner of the bounding box, with the
instance in orientation N.

.. list-table:: Outline, flow final stage of commit ``6b48207``
   :header-rows: 1

   * - part
     - x (um)
     - y (um)
     - area (um2)
   * - bounding box (the die)
     - 0 to 274.32
     - 0 to 137.16
     - 37,625.7
   * - notch
     - 137.16 to 274.32
     - 54.864 to 137.16
     - 11,287.7
   * - bottom leg, full width
     - 0 to 274.32
     - 0 to 54.864
     -
   * - upper leg, nine SRAMs along its top
     - 0 to 137.16
     - 54.864 to 137.16
     -
   * - L
     -
     -
     - 26,338

Pins
----

Every signal pin is on the left edge, the bottom edge or the notch's two inner edges. The top
edge and the right edge carry none.

.. list-table:: Signal pins, final DEF of the flow final stage of commit ``6b48207``
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
     - neighbour
   * - ``rx_tdata[11:0]``, ``rx_tvalid``
     - notch, lower inner edge
     - M5
     - x 138.204 to 141.084 (bit 0 first, ``rx_tvalid`` last), y 54.564 to 54.764
     - receive decimation filter
   * - ``rx_tdata[23:12]``
     - notch, left inner edge
     - M4
     - y 55.884 to 58.524 (bit 12 first), x 136.86 to 137.06
     - receive decimation filter
   * - ``tx_tvalid``, ``tx_tdata[23:0]``
     - left
     - M4
     - y 47.148 to 53.772
     - transmit reference
   * - ``pclk``
     - left
     - M4
     - y 2.028
     - APB bus clock
   * - ``presetn`` and the APB ports
     - left
     - M4
     - y 14.412 to 26.412
     - APB bus
   * - ``out_tvalid``, ``out_tdata[31:0]``, ``out_tuser``
     - bottom, right fifth
     - M5
     - x 219.468 to 222.636
     - receive chain downstream
   * - ``core_clk``, ``core_rst_n``, ``scan_clk``
     - bottom centre
     - M5
     - x 134.220, 134.316, 134.412
     - core clock tree, reset, tester clock
   * - ``scan_en``
     - bottom
     - M5
     - x 96.012
     - test controller
   * - ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - bottom
     - M5
     - x 105.612 to 107.148
     - test controller

The receive pins are 0.024 um wide and 0.2 um long, 0.24 um apart, near the notch's inner
corner at (137.16, 54.864). They stand 0.1 um inside the L, because the router's checker wants
the wide-metal spacing between a pin and an obstruction. The filter's wires therefore reach
0.1 um across the notch edge to land on them. The filter hands over the I part and
``rx_tvalid`` across the notch's lower edge and the Q part across its left edge, which is where
its own output pins belong.

The pins on the outer edges are 0.024 um wide, reach 0.084 um into the block and stand on a
0.096 um pitch. The pin placer put the APB, output and scan pins in no particular bit order, and
the top level takes each position from the LEF abstract rather than from these ranges.

Orientation
-----------

The M9 supply straps run vertically on an 8 um pitch for each net, with VDD at x = 3.08 + 8k um
and VSS at x = 7.08 + 8k um (centres). A flip about the horizontal axis keeps both the strap
direction and these x positions. A flip about the vertical axis keeps the direction but moves
VDD to x = 7.24 + 8k and VSS to x = 3.24 + 8k, close to where an instance in N has the other
net, which matters wherever the top level's grid lines up with the straps. It also puts the
transmit and APB pins on the right edge. A quarter turn lays the straps across M9's vertical
direction.

.. list-table:: Orientations of an instance
   :header-rows: 1

   * - orientation
     - allowed
     - effect
   * - N
     - yes
     - as signed off, every neighbour as described above
   * - FS (mirrored top to bottom)
     - yes, where the downstream logic and the clock come from above
     - straps unchanged, transmit and APB still on the left, filter still in the notch. The
       notch moves to the bottom right, and the output, clock, reset and scan pins move to the
       top edge.
   * - FN (mirrored left to right)
     - no
     - transmit and APB pins face away from their sources, and VDD and VSS stand where an
       instance in N has the other net
   * - S (turned half way)
     - no
     - both of the above
   * - W, E, FW, FE
     - no
     - straps run horizontally on M9, and every edge faces the wrong neighbour

FS lets two instances stand back to back, one in N above a shared channel and one in FS below
it, with both sets of clock and output pins facing the channel.

Supplies
--------

The block's supply pins are its M9 straps, 0.8 um wide, vertical, VDD and VSS alternating 4 um
apart, so that each net repeats every 8 um. Signals use M1 to M7. M8 holds nothing but the
landings of the via stacks from M9 down to the cell rails and to the SRAMs' M4 supply pins.

.. list-table:: M9 supply pins, final DEF of the flow final stage of commit ``6b48207``
   :header-rows: 1

   * - net
     - shapes
     - left edges (um)
     - y (um)
   * - VDD
     - 17
     - 2.68 to 130.68, every 8
     - 1.071 to 136.089
   * - VDD
     - 1
     - 132.756, off the 8 um grid, beside the notch
     - 89.870 to 136.089
   * - VDD
     - 17
     - 138.68 to 266.68, every 8
     - 1.071 to 54.364, ending 0.5 um below the notch
   * - VSS
     - 17
     - 6.68 to 134.68, every 8
     - 1.040 to 136.089 (136.120 for the strap at 134.68)
   * - VSS
     - 17
     - 142.68 to 270.68, every 8
     - 1.040 to 54.364

The top level must connect its own grid to each of these 69 shapes, the short VDD strap
included. The drop analysis took all of them as ideal supplies, and the grid was sized for a
feed at least every 30 um along each strap (design plan, section Power grid). The top grid
should therefore reach each strap at that spacing or closer. In ASAP7 the layer above M9 is the
horizontal Pad layer, and straps on Pad with V9 cuts onto the block's straps are the natural way
in. Any drop in the top level's grid adds to the figures below.

.. list-table:: Static drop, whole sign-off run of commit ``6b48207``
   :header-rows: 1

   * - rail
     - drop
     - of 0.7 V
     - worst at
     - specification
     - share of it
   * - VDD
     - 5.87 mV
     - 0.84%
     - ``u_snapshot_unit.u_set_a_tx_lo.u_macro`` (7.26, 113.28)
     - 2%
     - 42%
   * - VSS
     - 4.75 mV
     - 0.68%
     - ``u_snapshot_unit.u_set_a_rx_lo.u_macro`` (33.98, 112.90)
     - 2%
     - 34%

The analysis is static, at TT (0.7 V), with the power of the workload given under Power below.
It carries the SRAMs at 3.0 mW each on top of their Liberty tables, which is the figure in the
sign-off limits (``power.macro_mw``) for both SRAM types. The 2% per rail is the block's own
limit from the specification. The project's documents do not state the chip's total drop
budget, so the share of it that one instance, or four, would take cannot be given here.

Clocks
------

``core_clk`` enters at the bottom centre and runs through the root clock mux onto a planned
trunk on M6 and M7, with four regional clock gates on it. ``pclk`` enters at the lower left and
has its own small tree at the left edge. ``scan_clk`` enters beside ``core_clk`` and reaches both
roots through their clock muxes when ``scan_mode`` is 1.

.. list-table:: Clock pins and insertion delay
   :header-rows: 1

   * - clock
     - pin
     - period
     - SS
     - FF
     - run, commit
   * - ``core_clk``
     - bottom, x 134.220, M5
     - 941 ps
     - 308.3 to 346.6 ps over 8,282 sinks, skew 38.3 ps
     - 180.1 to 202.5 ps, skew 22.3 ps
     - flow final stage, ``6b48207``
   * - ``core_clk``
     -
     -
     - 309.3 to 346.8 ps over 8,282 sinks, skew 37.5 ps
     - 180.8 to 203.9 ps, skew 23.1 ps
     - project clock check, ``6b48207``
   * - ``core_clk``, mean at the registers
     -
     -
     - 333.1 ps
     - 196.0 ps
     - whole sign-off run, ``6b48207``
   * - ``pclk``, mean at the registers
     - left, y 2.028, M4
     - 10 ns
     - 330.1 ps
     - 196.2 ps
     - whole sign-off run, ``6b48207``
   * - ``scan_clk``, mean at the registers
     - bottom, x 134.412, M5
     - 10 ns
     - 338.3 ps
     - 199.3 ps
     - whole sign-off run, ``6b48207``

The project clock check extracts the wires again and reports nominal arrivals, where the final
stage reports arrivals midway between early and late. Its latest sink at SS
(``u_snapshot_unit.b_tx_low_word[4]``) is 3.2 ps under the 350 ps insertion budget of the
design plan (section Clock trunk).

All four instances come from one layout and have the same insertion. The top level balances
its tree to the four ``core_clk`` pins and takes the block's mean arrival as the latency of the
block's registers, because the port budgets count from that mean. In the same sign-off run
every ``core_clk`` port register was within 3.2 ps of the mean at SS (limit 47 ps) and every
``pclk`` port register within 0.7 ps.

The regional gates need nothing from the top level. Each gate's enable comes from a flop in
``clock_sequencer`` placed 3 um from it, ORed with the synchronized core reset so that every
gated region is clocked through reset. The gates' test enables are driven by ``scan_en``.

.. list-table:: Regional clock gates, latency at the gate's clock pin at SS, flow final stage of commit ``6b48207``
   :header-rows: 1

   * - gate
     - region
     - position (um)
     - planned
     - routed
     - off the plan
   * - ``u_gate_lms``
     - ``lms_update``
     - 141.16, 27.54
     - 180.5 ps
     - 171.0 ps
     - -9.5 ps
   * - ``u_gate_set_a``
     - snapshot set A, four SRAMs
     - 27.76, 86.13
     - 183.7 ps
     - 189.6 ps
     - +5.9 ps
   * - ``u_gate_set_b``
     - snapshot set B, four SRAMs
     - 81.22, 86.13
     - 179.7 ps
     - 185.7 ps
     - +6.0 ps
   * - ``u_gate_solver``
     - ``reacq_solver`` and the matrix SRAM
     - 120.31, 86.13
     - 180.8 ps
     - 178.6 ps
     - -2.2 ps

The limit is 25 ps off the plan. The project clock check of the same build puts the gates at
-11.3, +7.0, +6.0 and -2.6 ps off the plan, in the order of the table. The solver gate opens
for every solve (60,208 cycles at 20 taps in the workload of the whole sign-off run) and the
set gates for every fill, and the block's current steps up when they open. Only the static drop
has been analysed.

Port timing
-----------

The budgets are set for setup at SS, and the same input and output delays hold at TT and FF.
They count from the mean clock arrival at the block's registers, not from the clock pin
(design review, R10). The minimum of 0 on each port assumes that the top-level registers on the
other side are clocked at that mean arrival, as balanced clocking gives. The port registers of
``rx_*``, ``tx_*`` and ``out_*`` are fixed within 4 um of their pins. Every input was timed as driven by a
``BUFx2_ASAP7_75t_R`` and every output as loading 3 fF, in both modes, clocks included. A
top-level driver or load far from these changes the slack and should be timed with the views.

.. list-table:: Port budgets in mode ``func``, from the functional constraints and the design plan (section Timing budgets)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block, max / min
     - inside the block at SS
   * - receive samples
     - ``rx_tvalid``, ``rx_tdata``
     - ``core_clk``
     - input 375 / 0 ps
     - 941 - 375 - 30 = 536 ps
   * - transmit reference
     - ``tx_tvalid``, ``tx_tdata``
     - ``core_clk``
     - input 470 / 0 ps
     - 941 - 470 - 30 = 441 ps
   * - cancelled samples
     - ``out_tvalid``, ``out_tdata``, ``out_tuser``
     - ``core_clk``
     - output 425 / 0 ps
     - 941 - 425 - 30 = 486 ps
   * - APB requests
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - ``pclk``
     - input 4,000 / 0 ps
     - 10,000 - 4,000 - 300 = 5,700 ps
   * - APB responses
     - ``pready``, ``prdata``, ``pslverr``
     - ``pclk``
     - output 4,000 / 0 ps
     - 5,700 ps
   * - core reset
     - ``core_rst_n``
     - none
     - ``set_max_delay -ignore_clock_latency`` 941 ps to its synchronizers, no hold check
     -
   * - APB reset
     - ``presetn``
     - none
     - ``set_max_delay -ignore_clock_latency`` 10 ns to its synchronizers, no hold check
     -

``pprot`` drives no logic in the block and has no slack. In mode ``shift`` every data port has
2,000 / 0 ps against ``scan_clk`` (see Scan).

The figures to use at the top level are those with every budget counted from the clock edge at
the block's clock pin plus the block's mean clock arrival, which is what the budgets say. At that
reference the flat routed block and its Liberty model agree within 0.9 ps at every one of the
1,224 port checks (both modes, SS and FF), and OpenROAD's timer gives the same model figures as
the router's to 0.01 ps. ``make views`` measures the mean arrivals on the flat block under the
constraints as written and writes them into a constraints file for each model
(``apolda_sic_func_ss.sdc`` beside ``apolda_sic_func_ss.lib``, and so on).

.. list-table:: Mean clock arrival at the registers, clock driven by ``BUFx2_ASAP7_75t_R``, ``make views`` of the release 1.0 build (commit ``8512620``)
   :header-rows: 1

   * - clock
     - mode
     - SS
     - FF
   * - ``core_clk``
     - ``func``
     - 333.1 ps
     - 195.8 ps
   * - ``pclk``
     - ``func``
     - 331.6 ps
     - 196.7 ps
   * - ``scan_clk``
     - ``shift``
     - 338.4 ps
     - 199.1 ps

The sign-off run, and ``make views`` under the constraints as written, hang each budget on the
register that the budget helper finds nearest the mean instead (``at_mean_arrival``, a
``-reference_pin``). The neighbour's clock then arrives with that register's early and late
arrival, and the two timers treat an output budget's reference pin in opposite ways, so the
three sets of figures differ. The table gives the worst port of each interface. Flat and model
at the mean come from ``port_slacks.csv`` of ``make views`` with the views scripts of this
revision on the release 1.0 build (commit ``8512620``), and the sign-off figures from the release
run on the same build.

.. list-table:: Worst port slack in mode ``func``, SS setup / FF hold, ps
   :header-rows: 1

   * - interface
     - sign-off, release run
     - ``make views``, flat, as written
     - ``make views``, flat at the mean
     - ``make views``, model at the mean
   * - receive samples
     - +298.5 / +19.5
     - +297.0 / +16.9
     - +325.9 / +32.8
     - +325.9 / +32.9
   * - transmit reference
     - +211.0 / +20.4
     - +205.9 / +20.3
     - +234.8 / +36.2
     - +234.8 / +36.2
   * - cancelled samples
     - +326.3 / +53.7
     - +312.1 / +47.1
     - +295.6 / +38.4
     - +295.0 / +38.2
   * - APB requests
     - +5,130.4 / +21.2
     - +5,116.5 / +16.4
     - +5,146.2 / +34.4
     - +5,146.1 / +34.4
   * - APB responses
     - +5,467.9 / +74.0
     - +5,456.1 / +72.7
     - +5,435.8 / +57.0
     - +5,435.2 / +57.0
   * - ``core_rst_n``, SS setup only
     - +924.3
     - +924.0
     - +924.0
     - +923.9
   * - ``presetn``, SS setup only
     - +9,981.8
     - +9,982.2
     - +9,982.2
     - +9,982.1

We traced the differences on single paths. On ``core_clk`` at SS the reference register of the
views (``u_cancel_filter.group_lane[0].u_multiplier.p_im[29]``) is clocked at 304.1 ps early and
362.0 ps late, against a mean of 333.1 ps.

- Inputs as written are launched at the reference register's late arrival for setup and at its
  early arrival for hold, so both checks lose 29 to 30 ps at SS and 16 to 18 ps at FF against
  the mean. Both timers do this. They still differ by up to 15 ps on inputs (``pwrite`` hold at
  SS, +58.2 ps in the views as written against +73.1 ps in the sign-off timer), because the
  router's timer takes the inputs of a gate that carry the same signal as switching together.
  At SS that makes the root clock muxes, whose clock drives two inputs each, 3.5 ps
  (``core_clk``) and 6.1 ps (``pclk``) slower late, and the gate that ``pwrite`` drives on
  several inputs 7.9 ps faster early.
- For outputs the router's timer captures at the reference register's early arrival for setup
  and its late arrival for hold, and then credits the clock reconvergence pessimism of the tree
  that the launching register shares with the reference register (45.4 ps for ``out_*`` at SS,
  which share the trunk's east branch and the root buffer of the tree below it). The
  neighbour's register shares no part of the block's tree, so that credit is optimistic.
- The sign-off timer (OpenSTA) captures an output at the reference register's late arrival for
  setup and its early arrival for hold, without any credit. At ``out_tdata[9]`` (SS setup) the
  neighbour's edge is 360.7 ps in the sign-off, 304.1 + 45.4 = 349.5 ps in the views as
  written, and 333.1 ps at the mean, which gives +326.3, +312.1 and +295.6 ps. Of the 14.2 ps
  between the first two, 11.1 ps come from that edge and 3.1 ps from the launch, mostly the
  clock mux. The other reference register that the sign-off picks accounts for 0.7 ps, and the
  two extractions for less than 1 ps.
- Where the launching register shares little of the tree with the reference register, the two
  timers differ by the reference register's whole early-to-late spread. In mode ``shift`` at SS
  the APB responses read +7,522.0 ps in the sign-off and +7,462.5 ps in the views as written,
  59.5 ps apart, and +7,488.6 ps at the mean.

In mode ``shift`` the model and the flat block at the mean agree within 0.8 ps. The smallest
hold slack there is +30.4 ps (``scan_in`` at FF) and the smallest setup slack +7,103.3 ps
(``paddr`` at SS).

The resets are the one place where the models themselves were wrong. The router folds the
synchronizers' clock latency into the model's check of ``core_rst_n`` and ``presetn`` and writes
it as a setup check, while the constraints bound both ports by ``set_max_delay
-ignore_clock_latency``. Under that bound the release 1.0 models read 151 to 300 ps more slack
than the block (``core_rst_n`` in mode ``func`` at SS, +1,220.2 ps against +924.0 ps). ``make
views`` now writes these checks as recovery checks without the latency, from the slack that the
block has under the bound, and they agree with the flat block within 0.1 ps. The release 1.0
views also compared the model in a wrapper under the constraints as written. There the budget
helper finds no register and counts from the clock pin, while the model carries the whole clock
latency, so every port differed by 174 to 362 ps. The comparison at the mean replaces it.

To time a model at the top level:

- Load one mode at one corner, with the constraints file of that model. It holds the block's
  clocks, drivers, loads, derates, case analysis and exceptions as written, less the SRAM
  derates, whose cells are inside the model. Each port budget stands as a plain delay from the
  clock edge at the block's pin, the mean arrival included (the title line gives it). ``apolda_sic.func.resolved.sdc`` and ``apolda_sic.shift.resolved.sdc`` name
  registers inside the block and serve only the routed netlist with its SPEF.
- The models carry the clock latency in their arcs and give their delays without derates, while
  their setup, hold and recovery checks already hold the block's 5% derates. Apply the block's
  ``set_timing_derate -early 0.95`` and ``-late 1.05`` to the model instance (cells and wires, not
  checks), as its constraints file does. Without them ``out_tdata[9]`` arrives 24.8 ps early at
  SS (496.8 against 521.6 ps from the clock pin).
- Keep ``set_max_delay -ignore_clock_latency`` for the reset inputs, which the models time as
  recovery checks.

``port_slacks.csv`` lists every port in both modes at SS and FF, under the constraints as
written (``flat_written_ps``) and at the mean (``flat_ps``, ``model_ps``), with the model's slack
minus the flat one. ``make views`` fails where the two differ at a port by more than 3 ps
(``PORT_TOLERANCE``), or where only one of them times a port. ``make port-check-fails`` runs that
comparison on a copy of the model's slacks with ``out_tdata[9]`` 10 ps late at SS and
``presetn`` missing at FF in mode ``shift``, and it failed on both. The release 1.0 models fail
it too, on the two resets.

We did not time the models at TT, for which no views are written, nor a top level with the
routed netlist and SPEF. The sign-off report lists an input port's slack only where the port is
the worst start of an endpoint. We therefore re-timed the release run's layout and parasitics in
OpenROAD under the constraints as written. In mode ``func`` that gave every output slack of the
report to 0.01 ps and the same worst input slack for each interface as the table above. The
release run's own worst port checks, TT included, follow.

.. list-table:: Port checks in the whole sign-off run of commit ``6b48207``
   :header-rows: 1

   * - check
     - mode, corner
     - worst
     - at
   * - output setup
     - ``func``, SS
     - +326.3 ps
     - ``out_tdata[9]``
   * - output hold
     - ``func``, SS
     - +109.2 ps
     - ``out_tdata[8]``
   * - output hold
     - ``func``, FF
     - +53.7 ps
     - ``out_tdata[8]``
   * - setup, worst path of the corner
     - ``func``, TT and FF
     - +284.4 and +320.0 ps
     - from ``tx_tvalid``
   * - output setup
     - ``shift``, SS
     - +7,439 ps
     - ``scan_out[3]``
   * - output hold
     - ``shift``, FF
     - +47.3 ps
     - ``prdata[9]``
   * - recovery
     - ``func``, SS
     - +924.3 ps
     - from ``core_rst_n``

None of the streams has a ``tready``. The downstream logic must take every cycle in which
``out_tvalid`` is 1, and the block drops, and counts in ``DROPS``, any beat that arrives within
the frame of the one before.

Resets
------

``core_rst_n`` and ``presetn`` are active low and asynchronous. Each is asserted into the block
at once and released through a two-stage reset synchronizer in its own domain. Each is also
caught by a synchronizer in the other domain, so a pulse of any length, even one shorter than a
``pclk`` period, reaches both sides of the settings crossing (design review, S1). The logic
takes the synchronized reset synchronously, because ASAP7 scan flops have no asynchronous
reset. The clocks must therefore run for a reset to take effect, and a reset applied with a
clock stopped completes on the first edges after the clock restarts. The top level does not
need to synchronize either reset.

After release, the core takes a beat offered in the cycle after the second ``core_clk`` edge
following the rise of ``core_rst_n``, and an APB access whose setup cycle follows the second
``pclk`` edge after ``presetn`` rises completes normally.

A reset of one domain alone ends with the core's settings equal to the register file's image,
whatever writes came before (the interface specification, section Resets, gives the full table).

- ``core_rst_n`` alone returns the taps, history, counters and settings of the core to their
  reset values and abandons any fill or solve. The register file keeps its image and sends it
  again, without ``SOLVE``, once the core is out of reset. While the register file sees the
  core in reset, writes to ``CTRL``, ``GUARD``, ``STEP`` and ``SWEEPS`` complete with
  ``pslverr`` and change nothing. Release 1.5 sees the core reset one ``pclk`` edge later at
  both ends (the interface specification, section Resets, gives the edges).
- ``presetn`` alone leaves the core running on its taps, history and sequencer. When
  ``presetn`` rises the register file sends its reset image, so the core's settings return to
  their reset values too (design review, S2). Note that this turns ``LMS_EN`` off in a running
  canceller, and a bus reset of one instance should be followed by writing its settings again.
  In release 1.5 a settings transfer that the core takes at the first ``core_clk`` edge after
  ``presetn`` falls still takes effect, ``SOLVE`` included (interface specification, section
  Resets).

The streams accept no beat while the core is in reset. The valid registers of ``rx_*`` and
``tx_*`` are held at 0 by the core reset, and no beat is accepted or counted. An APB access that
meets ``presetn`` can wait for the register file to leave reset (the interface specification,
section Resets, gives when it completes in each release), so the bus must not address an
instance whose ``presetn`` is held low for long. After a reset, the settings reach the core only
once both sides of the crossing are out of reset. ``presetn`` must reach the core-side
synchronizer within one ``core_clk`` period of the ``pclk``-side one, which release 1.5's
constraints hold.

Scan
----

The block has eight scan chains of SDFH flops, stitched by location, each within one clock
domain, so no chain needs a lockup latch. The 20 synchronizer flops, 8 for the resets and 12 for
the settings and status handshakes, are not in any chain. ``scan_out[n]`` is ``scan_mode`` ANDed
with the QN of the last flop of chain ``n``. SDFH has only QN and every flop inverts, so a chain
whose parity is 1 delivers the pattern inverted.

.. list-table:: Scan chains, chain file of the flow of commit ``6b48207``
   :header-rows: 1

   * - chain
     - flops
     - domain in ``func``
     - parity at ``scan_out``
   * - 0
     - 1,181
     - ``core_clk``
     - 1
   * - 1 to 6
     - 1,180 each
     - ``core_clk``
     - 0
   * - 7
     - 139
     - ``pclk``
     - 1

The project's scan shift check passed on the final netlist of the same build, with 256 bits
through each chain at 100 MHz.

``scan_mode`` and ``scan_en`` are static in each mode, and neither is timed.

.. list-table:: Driving the test ports
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - resets
   * - functional
     - 0
     - 0
     - ``core_clk`` and ``pclk`` run, ``scan_clk`` held at 0
     - as needed
   * - scan shift
     - 1
     - 1
     - ``scan_clk`` at up to 100 MHz, ``core_clk`` and ``pclk`` held at 0
     - both held high

The shift constraints give ``scan_clk`` a 10 ns period with 300 ps of setup uncertainty, and every
data input and output 2,000 / 0 ps against the mean arrival of ``scan_clk``. In functional mode
``scan_in`` reaches only deselected scan inputs and is held at 0 in the constraints. It can be
tied low.

Both clock muxes are plain muxes, not glitch-free ones. To avoid a runt pulse on a clock root,
``scan_mode`` must change only while ``core_clk``, ``pclk`` and ``scan_clk`` are all low. A shift
leaves pattern data in every flop, so both resets are applied before the block goes back to
functional use.

Only the functional and shift modes are constrained. Capture (``scan_mode`` at 1, ``scan_en`` at
0) has no constraints and was not timed, and the equivalence checks compared the netlists with
``scan_en`` at 0 only. In capture one clock drives both domains, so the paths between them, which
the functional constraints leave without a hold check, become ordinary hold paths. Capture needs
its own timing before patterns are run at speed.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/views/`` from the database of the final
stage. They are as current as the last ``make final``.

.. list-table:: Views built by ``make views``
   :header-rows: 1

   * - view
     - contents
     - corners and modes
   * - GDS, ``apolda_sic.gds``
     - the routed layout merged with the kit's cell layouts. The SRAMs have no layout in the
       kit and appear as their LEF pins only.
     -
   * - LEF abstract, ``apolda_sic.lef``
     - the L outline with the notch left free, the signal pins, the M9 supply straps as pins,
       and obstructions over the L
     -
   * - Liberty timing models, ``apolda_sic_func_ss.lib`` and the like
     - one model for each mode and corner, from propagated clocks on the extracted wires,
       without the block's assumed input drivers, so that the top level's own drivers are
       timed into them
     - ``func`` and ``shift``, each at SS and at FF
   * - netlist, ``apolda_sic.v``
     - the routed netlist in Verilog, scan chains stitched
     -
   * - SPEF, ``apolda_sic_ss.spef`` and ``apolda_sic_ff.spef``
     - extracted parasitics of the routed block
     - slow and fast
   * - SDC, ``apolda_sic.func.sdc`` and ``apolda_sic.shift.sdc``
     - the block's constraints as written. They source the sign-off command's budget helper,
       which hangs each port budget on the register nearest the mean clock arrival.
     - ``func`` and ``shift``
   * - SDC, ``apolda_sic.func.resolved.sdc`` and ``apolda_sic.shift.resolved.sdc``
     - the same constraints as the timer holds them on the routed block, with every budget's
       reference pin resolved, and without the port drivers, as the models take them. They
       need no other file.
     - ``func`` and ``shift``
   * - trunk plan CSV, ``trunk_routed.csv``
     - each gate's planned position and latency, its routed latency at SS and at FF and the
       difference, and the insertion delay and skew across ``core_clk`` at both corners
     - SS and FF
   * - ``port_slacks.csv``
     - worst setup and hold slack of every port, on the routed block and on its timing model
       in a wrapper, side by side
     - ``func``, at SS and at FF

Scan shift has models of its own, because each mode holds constant the pins that the other
times: ``func`` ties ``scan_mode`` and ``scan_en`` low, and ``shift`` holds ``core_clk`` and
``pclk`` low. Every library names its cell ``apolda_sic``, so a session loads the library of
one mode. The models give the L's 26,338 um2 as the area and the whole block's leakage at
their corner, 1.79 mW at SS and 1.20 mW at FF (``make views`` of the clean build of
``6b48207``).

The kit has one set of RC rules, so the slow and fast SPEF carry the same wires (47.50 pF of
wire capacitance in both, whole sign-off run of ``6b48207``). The block's die is a rectangle
while the block itself is an L, and the abstract has to show the notch as free space that the
filter can use.

LEF 5.8 describes a rectilinear block by shapes on an OVERLAP layer, but the ASAP7 technology
LEF defines none (its definition is commented out), and an ``OBS`` on ``OVERLAP`` in the block
LEF names a layer that does not exist, which OpenROAD's LEF reader rejects. The abstract
therefore keeps the bounding box as its ``SIZE`` and describes the L by obstructions alone.
On every layer the block uses (M1 to M9 and the implant layers), two rectangles cover the bottom
leg, (0, 0) to (274.32, 54.864), and the upper leg, (0, 54.864) to (137.16, 137.16). Nothing
covers the notch. Each signal pin has a window in the obstruction of its layer, from the pin
to the nearest edge of the L and 0.096 um to either side, so that the receive pins are reached
from the notch. A router sees the notch as free. A placer judges a block by its ``SIZE``, so
OpenROAD's ``check_placement`` reports a cell in the notch as overlapping the block. To place
the filter's cells in the notch, add an ``OVERLAP`` layer to a run-time copy of the technology
LEF and an ``OBS LAYER OVERLAP`` with the same two rectangles to a copy of this LEF. With that,
OpenROAD's detailed placer accepted a cell in the notch and refused one in the L, in one trial
on an earlier version of the abstract, before the pin windows were added.

``make lef-check`` reads the LEF back under a small top with rows over the whole bounding box.
It finds the notch free of obstructions, places a buffer at points over the notch (all legal)
and over the L (all caught), and routes a buffer in the notch to ``rx_tvalid`` with no
violation. ``make lef-check-fails`` runs it on three broken copies of the LEF, and it fails on
each. Routing to the left-edge pins (transmit and APB) was not tried, and the abstract carries
no antenna data.

Power
-----

At the workload's activity (the testbench run ``test=workload``, 66.7 us at 941 ps) in mode
``func`` at TT, the block draws 67.4 mW. Four instances at this activity draw about 269 mW.
The SRAM share is an estimate. Their Liberty tables give 13.4 mW, and the sign-off adds the
3.0 mW for each SRAM that the limits state in ``power.macro_mw``, 27.0 mW for the nine.

.. list-table:: Power at the workload, mode ``func``, TT, whole sign-off run of commit ``6b48207``
   :header-rows: 1

   * - part
     - mW
     - basis
   * - clock network
     - 4.5
     - Liberty tables, workload activity
   * - flops
     - 12.7
     - Liberty tables, workload activity
   * - combinational cells
     - 9.8
     - Liberty tables, workload activity
   * - SRAMs, from their Liberty tables
     - 13.4
     - typical view only, estimate
   * - SRAMs, 3.0 mW each added
     - 27.0
     - assumption in the sign-off limits, estimate
   * - total, leakage of 1.2 mW included
     - 67.4
     - macros 40.4 mW

In the workload set A and the matrix SRAM come to about 5.6 mW each, and set B's four SRAMs,
which stay idle, to 3.1 mW each (the sign-off's power by instance, with the 3.0 mW added). A
workload that fills set B as well moves power and drop between the two sets.

Release 1.1
-----------

Release 1.1 adds ``HANGOVER`` in ``GUARD`` bits 19:16 (see the interface specification,
Registers), made as a functional ECO on the routed layout of release 1.0. For the top level the
block is the same hard block. The outline, every pin shape and the pin order are unchanged, as
the sign-off's frozen check shows, and the LEF abstract that ``make eco-views`` writes equals
release 1.0's byte for byte (``cmp views/apolda_sic.lef views/hangover/apolda_sic.lef``). The
clock trunk, its four gates and the trunk plan are unchanged. The release 1.1 views are built
into ``build/eco/hangover/views/`` and committed under ``views/hangover/``.

What the top level sees differently:

- ``pwdata[16]`` to ``pwdata[19]`` and ``pstrb[2]`` are now read, each through a port buffer
  of its own, so they load their nets like the other APB inputs. They were unconnected in
  release 1.0.
- The new read data of ``GUARD`` adds logic behind ``paddr``, ``pwrite`` and ``penable``. The
  APB port slacks move by up to 40 ps (``paddr[4]`` setup at SS, +5.36 ns left against the
  4.0 ns budget), and the other ports by less than 1 ps (``make views`` against ``make
  eco-views`` on the layouts of both releases, built from the release 1.1 commit). Model and flat layout still agree within 0.73 ps.
- The Liberty models change in their port tables and leakage by the few cells of the patch.
- Software written for release 1.0 that writes ``GUARD`` as a whole word with bits 19:16 at 0
  sets the hangover to 0. Write ``GUARD`` with ``pstrb[2]`` low, or with the wanted hangover
  in bits 19:16 (the reset value is 4, which behaves as release 1.0).

The routed latency of each gate is within 0.2 ps of release 1.0's, and the insertion delay
(309.3 to 346.8 ps at SS) and skew (37.5 ps) are unchanged by the project clock check of the
release 1.1 layout, so a top level balanced to release 1.0 needs no change.

Release 1.2 speed grade
-----------------------

The 1.2 GHz grade ``apolda_sic_fast`` takes the same slot as release 1.1. It is release 1.1's
RTL synthesized and laid out again at 833 ps, so for the top level it is a different hard
block with the same footprint. Its LEF abstract equals release 1.1's byte for byte
(``make fast-lef-compare``: outline, notch, every pin shape, the pin order and the 69 M9 supply
shapes), and the sign-off's frozen check holds ports, pins, pin order, outline and M9 against
release 1.1's layout. ``make fast-views`` builds its views into ``build/fast/views/``, and the
LEF and Liberty are committed under ``views/fast/``.

What the top level sees differently:

- ``core_clk`` runs at 833 ps. The port budgets keep their picoseconds (receive 375, transmit
  470, output 425 ps from the mean arrival, APB 4.0 ns), so the block's own share is 108 ps
  smaller on each. The crossings and the core reset are bounded by one core period, 833 ps.
- The trunk is planned again, and the block's clock arrives about 40 ps earlier at SS and 23 ps
  earlier at FF. The top must balance its trees to the grade's means, not release 1.1's:

.. list-table:: Mean clock arrival at the registers, whole sign-off run of the grade
   :header-rows: 1

   * - clock
     - grade, SS
     - grade, FF
     - release 1.1, SS
     - release 1.1, FF
   * - ``core_clk``
     - 293.2 ps
     - 172.9 ps
     - 333.1 ps
     - 196.0 ps
   * - ``pclk``
     - 308.1 ps
     - 186.8 ps
     - 330.1 ps
     - 196.2 ps
   * - ``scan_clk`` (shift)
     - 299.0 ps
     - 176.5 ps
     - 338.3 ps
     - 199.3 ps

- Insertion is 265.5 to 302.6 ps at SS over 8,286 sinks (skew 37.1 ps) and 159.8 to 182.0 ps at
  FF (skew 22.2 ps), by the project clock check. Every ``core_clk`` port register is within
  10.1 ps of the mean at SS (limit 41.6 ps, 5% of the period), and the releases at 941 ps sit
  3.2 ps from their mean against a limit of 47 ps. These notes gave 34.8 ps before, which is
  the spread of the ``scan_clk`` port registers in shift (limit 500 ps), read as the
  ``core_clk`` figure.
- The port budgets count from the mean arrival, so a port register that moves further from the
  mean takes the difference from the top's budget. A later change of the grade's trunk must
  watch this figure.
- The workload draws 76.4 mW at 833 ps with the SRAMs at 3.4 mW each, against 67.4 mW for
  release 1.1, and the static drop is 0.95% a rail (whole sign-off run of the grade).
- Worst hold is +9.5 ps at FF, in shift (+11.2 ps in func), and worst setup +25.7 ps at SS in
  func. A top level that finds hold inside the block 4 to 6 ps worse than alone still has margin.
- In the grade the APB ready output ``pready`` also feeds the block's write decode. The models
  time every input's setup with the outputs at their drivers' capacitance limit, as any timing
  model must, so with ``pready`` lightly loaded the setup of ``paddr[4]`` to ``paddr[11]``,
  ``penable`` and ``pwrite`` reads 12 ps pessimistic at SS (5 ps at FF), against about 5.1 ns of
  slack. The port comparison of ``make fast-views`` times the flat block at the same loads and
  agrees with the models within 0.69 ps.

The grade is signed off at commit ``6081559``: its whole sign-off run and its release run gave
SIGNOFF PASS, with the testbench's line for design review G5. Its views in ``views/fast/`` are
those of that build, which equal the committed ones byte for byte. The README lists what stands
open.

Release 1.3 spare cells
-----------------------

Release 1.3 (``apolda_sic_spares``) is the grade laid out again with spare cells, so that the
next fix can be made in metal only. It takes the grade's slot: the same synthesized netlist,
constraints and trunk plan, a LEF equal to release 1.2's byte for byte (``make
spares-lef-compare``), and a frozen check against release 1.2's layout for ports, pins, pin
order, outline and M9. ``make spares-views`` writes its views into ``build/spares/views/``, and
the LEF and Liberty are committed under ``views/spares/``. For the top level only the clock
arrival moves, by a few picoseconds:

.. list-table:: Mean clock arrival at the registers, record run of release 1.3
   :header-rows: 1

   * - clock
     - release 1.3, SS
     - release 1.3, FF
     - release 1.2, SS
     - release 1.2, FF
   * - ``core_clk``
     - 297.6 ps
     - 176.0 ps
     - 293.2 ps
     - 172.9 ps
   * - ``pclk``
     - 296.7 ps
     - 179.0 ps
     - 308.1 ps
     - 186.8 ps
   * - ``scan_clk`` (shift)
     - 303.1 ps
     - 179.5 ps
     - 299.0 ps
     - 176.5 ps

Every ``core_clk`` port register is within 5.4 ps of the mean at SS (limit 41.6 ps). Worst
setup is +25.6 ps at SS in func and worst hold +10.3 ps at FF, on the scan link between two
spare flops. The workload draws 76.5 mW and the static drop is 0.95% a rail.

The spares
~~~~~~~~~~

There are 58 clusters of 16 cells, 42 in the bottom leg and 16 in the upper leg, 928 cells in
all. Each holds two SDFHx1 scan flops, three AOI22x1, one OAI22x1, one XOR2x1, two NAND2x1, two
NOR2x1, two INVx1, one BUFx2 and a TIELO and a TIEHI cell, all LVT. Their names carry the grid
position (``spare_cCC_rRR_KIND``), and ``build/spares/flow/spare_cells.csv`` lists each with its
place and clock. The 116 flops are clocked as follows:

.. list-table:: Spare flops by clock, spare check of the routed layout
   :header-rows: 1

   * - clock
     - ``flop_core``
     - ``flop_local``
   * - ungated ``core_clk``
     - 58
     - 23
   * - ``u_gate_solver`` branch
     - 0
     - 27
   * - ``u_gate_lms`` branch
     - 0
     - 6
   * - ``pclk``
     - 0
     - 2

The two ``pclk`` flops sit in the clusters by the register file at the left end of the bottom
leg. The set A and set B gates have no spare flop of their own. A fix there takes a flop on the
ungated tree only if it may run while the set's gate is closed.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A fix takes the nearest cluster's cells by name and leaves the base layers alone. Gate inputs
come off their tie net (``spare_cCC_rRR_lo`` or ``_hi``) and go to the logic, and the gate's
output is wired to its load. Spare flops are already on a clock tree and in a scan chain, with D
tied low. A fix rewires D and QN and leaves CLK, SE and the chain link as they are, so the tree
stays balanced and the flop stays scan-tested. A fix that needs a flop on a clock that the
cluster does not offer takes one from a neighbouring cluster, or needs new base layers. The fix
is made by a stage of its own that only rewires and times, as release 1.4's is (Release 1.4
metal-only change below). The flow's ECO stage is not used, because on any miss it adds
buffers and places the fill again, which changes the base layers. The spare check takes the
list of spares that the fix used and holds every other spare to the start layout.

A spare is not free in time. Every row site lies within 13.8 um of a cluster centre, 7.2 um on
average. A spare gate there adds 32 to 51 ps at the mean distance and 46 to 62 ps at the
largest, at SS with the 5% derate, INVx1 the least and XOR2x1 the most (``checks/spare_reach.py``,
plan, Spare cells). The filter lanes, the LMS and the forming MACs have 20 to 26 ps of setup
slack at 833 ps, so a fix there that adds a gate needs new base layers. A fix that only
rewires cells already in place is not limited this way.

Release 1.3's figures here come from its whole sign-off run with ``--record`` (layout of
``2c3c4eb``). ``make signoff`` in a fresh clone of ``f4fbbab`` rebuilt the same final DEF
(``0e1c05be``) and views, matched all 20 recorded figures and gave SIGNOFF PASS, and so did the
release run on that build (release history, Release 1.3).

Release 1.4 metal-only change
-----------------------------

Release 1.4 (``apolda_sic_metal``) is release 1.3 with one change made in metal only, so it
takes release 1.3's slot with the same base layers, cells, pins and LEF (``make
metal-lef-compare``: equal to release 1.3's byte for byte). ``make metal-views`` writes its
views into ``build/metal/views/``, and the LEF and Liberty are committed under
``views/metal/``. The Liberty differs from release 1.3's only where ``pwdata[23]`` now has a
load and setup and hold arcs to ``pclk``. The clock trees, their sinks and the scan chains are
those of release 1.3, and the mean clock arrivals at the registers are the same to 0.01 ps.

Software
~~~~~~~~

A write to ``GUARD`` now sets ``HANGOVER`` only when ``pstrb[2]`` and bit 23
(``HANGOVER_WRITE``) are both 1, and bit 23 reads 0 (interface, Registers). Software written
for release 1.0 runs unchanged: its whole-word writes of ``GUARD`` leave ``HANGOVER`` at 4, or
at the value the register file last took. Software written for releases 1.1 to 1.3 that sets
``HANGOVER`` must add bit 23, for example 0x00820064 in place of 0x00020064 for ``GUARD`` 100
and ``HANGOVER`` 2. Without bit 23 such a write sets ``GUARD`` and leaves ``HANGOVER`` as it
was.

Masks
~~~~~

The change rewires three spares of cluster ``c00_r01`` by the register file and one pin of
the logic, and routes seven nets again. ``make metal-eco-report`` compares the final GDS with
release 1.3's layer by layer. These drawing layers differ, and each is a mask to make again:
M2, M3, M4 and M5, and the vias V1, V2, V3 and V4. M1, M6, M7, M8, M9, V5 to V8 and every base
layer are unchanged. The differences lie within 0 to 11.3 um in x and 15.2 to 29.8 um in y,
at the left end of the bottom leg, where ``pwdata[23]`` enters on M4.

The procedure as run
~~~~~~~~~~~~~~~~~~~~

The change is made by ``flow/metal_eco.tcl`` on release 1.3's final database
(``make metal-final``):

1. Query. The buffered ``pstrb[2]`` net is the output of the one buffer on the port
   (``port_buffer3470``, net ``port_net3470``). The four ``HANGOVER`` image registers are found
   by name. The stage follows the net forward through the logic and fails unless it reaches
   the D pins of those four registers and nothing else (22 gates in release 1.3). On release
   1.0's layout, where ``pstrb[2]`` meets no buffer, the query fails (``make
   metal-query-fails``).
2. Spares. The cluster nearest the registers' centre (``c00_r01``, 5.1 um away) gives INVx1
   ``inv_0`` for ``pwdata[23]``, INVx1 ``inv_1`` for the buffered ``pstrb[2]`` and NOR2x1
   ``nor2_0`` for the AND of the two. dont_touch is cleared on those three and set again, and
   the stage fails if any of the other 925 spares lost it.
3. Rewiring and routing. The inputs come off their tie nets, the one load of ``port_net3470``
   (``_084733_/A1``) moves to the NOR2's output, and the wires of the seven touched nets are
   destroyed and routed incrementally. The fill stays. The router's checker then reads 0
   markers.
4. Timing. Both modes are timed at SS and FF on extracted wires, and any miss fails the stage.
   No cell is added, removed, moved or resized. A hold miss on the new path would be mended by
   naming free spare BUFx2 cells in ``METAL_HOLD_BUFFERS``, which go in series ahead of the
   ``pwdata[23]`` inverter. None was needed: hold through ``pwdata[23]`` is +45.1 ps at FF.
5. The release's final stage, GDS merge and views follow as they are, and the sign-off's frozen
   check compares the result with release 1.3's final DEF.

The used spares are listed, with their new connections, in ``build/metal/flow/used_spares.txt``.

The spares left
~~~~~~~~~~~~~~~

Cluster ``c00_r01`` has 13 free cells: three AOI22x1, one OAI22x1, one XOR2x1, two NAND2x1,
one NOR2x1, one BUFx2, its two flops and the two tie cells. Every other cluster keeps all 16.
The two ``pclk`` spare flops remain, in the clusters by the register file.

Release 1.5 reset repairs
-------------------------

Release 1.5 (``apolda_sic_resets``) is release 1.4's RTL with the reset repairs of the design
review's rows R1 to R3, synthesized and laid out again. It takes release 1.4's slot with the same
ports, pins, pin order, outline and M9 straps, and its LEF equals release 1.4's byte for byte
(``make resets-lef-compare``). ``make resets-views`` writes its views into
``build/resets/views/``, and the LEF and Liberty are committed under ``views/resets/``. The cells
are placed and routed afresh, so the Liberty's arcs and the mean clock arrivals differ from
release 1.4's by a few picoseconds:

.. list-table:: Mean clock arrival at the registers, record run of release 1.5
   :header-rows: 1

   * - clock
     - release 1.5, SS
     - release 1.5, FF
   * - ``core_clk``
     - 295.7 ps
     - 174.6 ps
   * - ``pclk``
     - 287.4 ps
     - 173.0 ps
   * - ``scan_clk`` (shift)
     - 300.6 ps
     - 177.7 ps

Constraints
~~~~~~~~~~~

The functional constraints bound ``presetn`` by one core period (833 ps) towards ``core_clk``
and by 10 ns towards ``pclk``, so that its core-side synchronizer asserts within one core
period of the pclk-side one (interface specification, section Resets). The bound is written
against the clocks, and the constraints of the Liberty models carry it unchanged::

   set_max_delay -ignore_clock_latency -from [get_ports {presetn}] -to [get_clocks {core_clk}] 833.0000
   set_max_delay -ignore_clock_latency -from [get_ports {presetn}] -to [get_clocks {pclk}] 10000.0000

The top level must route ``presetn`` to every instance within these bounds, as it routes
``core_rst_n``. Releases 1.0 to 1.4 carry only the 10 ns bound.

Software and scan
~~~~~~~~~~~~~~~~~

The registers are those of release 1.4. Software sees three changes at the resets, all in the
interface specification, section Resets: an access in flight when ``presetn`` falls waits for
the end of the reset, the first write after ``core_rst_n`` falls still completes, and writes to
core registers are refused up to the third ``pclk`` edge after ``core_rst_n`` rises, one edge
later than before. The two registered copies of the resets are scan flops, so the core chains
hold 1198 and 1197 flops and the ``pclk`` chain 150, and the 20 synchronizer flops stay out of
the chains. All 928 spares are free, in the clusters and places of release 1.3.

What the figures rest on
------------------------

- The SRAMs are black boxes with typical timing views only. Paths through them are timed with
  that view at every corner and twice the cell derate. They are estimates, as are the SRAMs'
  power and the drop that follows from it.
- The activity comes from a simulation without cell delays, which leaves glitch power out.
- The drop is static, at TT, with the M9 supply shapes taken as ideal supplies.
- The DRC deck ran on 79 of the die's 392 windows, and the other windows were not checked.
  42,430 markers lie in 16 rules that the kit's own cells also break, and are not judged
  (whole sign-off run of ``6b48207``).
- ASAP7 has no LVS deck. The sign-off traced metal and vias to the cells' pins and extracted no
  devices.
- The worst hold slack is +5.8 ps at FF in both modes, on the scan path from
  ``u_cancel_filter.u_lms_update.delta_low[11]`` to ``u_cancel_filter.hold[2][0][12]/SI``
  (whole sign-off run of ``6b48207``). The latest ``core_clk`` sink is 3.2 ps under the 350 ps
  insertion budget (346.8 ps at SS), and the gates are within about 11 ps of the plan, against a
  limit of 25 ps (project clock check of ``6b48207``). An ECO inside the block therefore has
  little room on hold and on insertion delay.
