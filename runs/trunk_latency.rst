Clock trunk: gate latency against the plan
==========================================

On the layout of ``737ef86`` (and again on the clean rebuild of ``c4be48a``) the solver
gate's clock pin was reached 20.5 ps before its planned 180.8 ps at SS, against a 25 ps
limit. The other gates were within 14 ps. The plan written at floorplan stays as it is, so
the trunk build was changed.

Cause
-----

We measured the arrival at every trunk cell of the routed layout of ``c4be48a`` on extracted
wires, and the same arrivals at the clock tree stage on the placement estimate.

- The trunk routes on M6 and M7 at double spacing. It extracts at about 0.11 fF/um (the hub
  net, 127 um long, has 14.3 fF of wire), while the estimate priced it at the layer table's
  minimum-pitch 0.147 fF/um (18.7 fF). Every trunk end read 7 to 9 ps late at the clock tree
  stage.
- The pad trim took a pad out while its end read more than 5 ps late, so the pads went in
  whole steps of 20 to 30 ps. The solver gate read +6.2 ps with one BUFx12f pad left, lost it,
  and ended at -12.4 ps by the estimate and -20.5 ps once routed.
- The set A and B gates have no pads left to trim. Their latency (+6 ps) comes from the trunk
  itself, which already runs about 34 ps behind the plan at its root, where the port buffer
  and the clock mux sit.

Fix
---

``flow/cts.tcl`` now prices M6 and M7 at 0.11 fF/um from the pad trim through the balance, and
each gate keeps the chain of its first pads, with the last one of any pad cell, that lands
nearest 10 ps ahead of its plan. Gates on the plan itself would put the latest sinks at the
insertion limit, since the leaf trees take about 150 ps where the plan allows 95.

Putting the solver's 4,005 registers 18 ps later moved every other tree with them, through
the balance, and the first trials went over the 350 ps insertion limit. Three more changes
followed, each from the trials' region arrivals:

- the balance keeps the new wire pricing, under which the solver's wide tree no longer reads
  17 ps late against 7 to 15 ps for the others;
- the balance adds BUFx2 only, and the tree builder gets a 20 ps skew bound, since a BUFx4
  at a tree's root overshot the latest tree by up to 12 ps;
- each macro is fed through a BUFx4, and the macro feeds on a gate's net stay ahead of that
  gate's balance buffers, which had delayed the set A and B macros into the latest sinks.

Hold repair at global route now keeps 15 ps, because detailed routing took up to 8 ps of hold
off the SRAM data inputs at FF in the trials.

Trials
------

Flow final stage of each trial, from the detailed placement of ``c4be48a``. The insertion in
the last column is the project's clock check, which reads the final DEF with its own
extraction. Logs were not kept.

.. list-table::
   :header-rows: 1

   * - trial
     - gates against the plan (ps)
     - insertion at SS (ps)
     - skew (ps)
     - setup / hold (ps)
   * - ``c4be48a`` as built
     - -20.5 to +6.2
     - 306.7 to 338.9
     - 32.2
     - +25.7 / +8.0
   * - trunk pricing, trim 5 ps ahead, one pad at a time
     - -1.9 to +6.4
     - 324.7 to 362.5
     - 37.8
     - +29.0 / +5.1
   * - trim 10 ps ahead over whole chains
     - -9.5 to +5.8
     - 324.9 to 360.0
     - 35.1
     - +27.3 / +12.0
   * - the same, balance on the new pricing
     - -9.4 to +5.8
     - 321.3 to 355.5
     - 34.2
     - +26.4 / +11.0
   * - BUFx2 balance, tree skew bound 20 ps
     - -9.3 to +6.3
     - 320.1 to 348.1
     - 28.0
     - +24.9 / +2.2
   * - hold margin 15 ps at global route
     - -9.3 to +6.3
     - 319.8 to 347.7 (clock check 350.2, a miss)
     - 27.9
     - +26.7 / +11.2
   * - macro feeds, ``8309c18``
     - -9.5 to +6.0
     - 308.3 to 346.6 (clock check 346.8)
     - 38.3
     - +26.6 / +6.1

The final trunk has every gate within 11.3 ps of its plan by the clock check, 13.7 ps inside
the limit, where the solver gate had 4.5 ps. The price is margin elsewhere: the latest sink
is 3.2 ps under the 350 ps insertion limit (11.1 ps before), and skew rose from 32 to 38 ps
of its 80. Both are listed as weak in the README.
