Routed layout and whole sign-off run
====================================

Run of commit ``737ef86``: ``make final`` (every stage from the power grid on, since the grid
changed), then ``signoff run signoff/apolda_sic.toml --record -j 12`` on its DEF, GDS and
synthesized netlist, both modes (``func``, ``shift``) at SS, TT and FF. The verdict was
**SIGNOFF PASS**: 28 checks passed; frozen, antenna, rebuilt, levels, faults and record were
not applicable. The figures it recorded are in ``runs/signoff.csv``. ``make
floorplan-check`` passed on the same build.

Layout, from the flow's final stage (extracted wires, SS and FF)
-----------------------------------------------------------------

- worst setup slack +25.7 ps, worst hold slack +8.0 ps, no negative slack
- router checker: 0 markers
- core_clk at SS: 8,282 sinks, insertion 306.7 to 338.9 ps, skew 32.2 ps; at FF 179.0 to
  200.6 ps, skew 21.7 ps
- gate latency against the trunk plan at SS: ``u_gate_lms`` -13.6 ps, ``u_gate_set_a``
  +6.2 ps, ``u_gate_set_b`` +6.2 ps, ``u_gate_solver`` -20.5 ps (limit 25 ps; the solver
  gate has the least margin, 4.5 ps)

Excerpts of the sign-off reports
--------------------------------

::

    slack setup/func/SS      0.030919 ns, u_reacq_solver.u_mac_a.product_ii[0] to
                             u_reacq_solver.u_mac_a.sum_real[30]
    slack hold/func/SS       0.034723 ns
    slack output_hold/SS     0.1015 ns, out_tdata[9]
    hold, worst of all modes and corners  0.008126 ns
    ir drop/VDD              0.83857 % (at most 2), 5.87 mV at u_set_a_tx_lo.u_macro
    ir drop/VSS              0.67829 % (at most 2), 4.75 mV at u_set_a_rx_lo.u_macro
    drc deck                 ran 258 rules, 0 judged markers
    clocks port_skew/SS      core_clk 0.0142 ns (at most 0.047), pclk 0.0008 ns
    clocks slew/TT           31.8 ps (at most 60)
    lvs                      0 of 197 ports lack their label; no missing wires or cells
    coverage                 lines 100 %, branches 98.753 % (396 of 401)
    mutants                  all 96.667 % (29 of 30), control 95 % (19 of 20)
    power                    67.3 mW, of which macros 40.4 mW
    cell area                8,517 um2, 56,306 placed cells

What the run does not show
--------------------------

- The DRC deck ran on 79 of the die's 392 windows; the others were not checked. 42,328
  markers lie in 16 rules that the command does not judge because the kit's own cells
  break them too.
- The SRAMs are black boxes taken as their LEF pins: the kit ships no layout for them. Their
  timing views are typical only (paths through them are estimates). Their power is what the
  Liberty tables give (13.4 mW for the nine at the workload) plus the specification's 3 mW
  for each macro that the configuration adds (27.0 mW), 40.4 mW in all, so the power and the
  drop are estimates too.
- ASAP7 has no LVS deck: metal and vias were traced to the cells' pins, and no device was
  extracted.
- Activity for power comes from a run without cell delays, so glitch power is left out.
- Mutant 20 (the matrix RAM's chip enable stuck at 1) and mutant 104 (``state == LOAD``
  stuck at 1 for ``tap_rd_index``) survive; both were judged unobservable at the ports by
  reasoning, and no test shows them.

Earlier whole runs
-----------------

The whole run at ``82a09bf`` (M5 straps over the macros with six rows of cuts) passed, with
0.68% of drop, but the grid put power on M5, where the specification allows signals only,
and the project's floorplan check failed its layer test; ``737ef86`` replaced it.

The whole run at ``93e2117`` (the M5 straps over the macros, before the row limit) failed
only ``drc``: 13 markers of M6.W.2 (M6 wider than 0.64 um) in the macros' M5 to M8 stacks,
which were 1.5 um tall. ``82a09bf`` limits them to six rows of cuts. Drop there was 0.68%,
setup +29.8 ps, hold +11.3 ps.

The whole run on the layout of ``2a53820`` failed ``slack`` (scan shift hold -34 ps where
the pclk and core trees meet, repaired in ``9382d02`` by a hold stage in ``shift``), ``drc``
(3,407 V6 spacing markers in the grid's via arrays and 13 M7 width markers over the macro
row), ``ir`` (2.018% at set A's macros) and ``record``.
