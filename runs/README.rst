Runs
====

Each row is a run that decided something. Slack is setup at SS in ``func`` with 5% OCV
and the specification's uncertainty, in ps. Before the clock tree is built the clocks
are ideal and the wires are estimated from the placement. Area is the cell area
without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis at 12, 16 and 20 taps
     - ``e119ef9``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,218 / 10,016 / 10,787 um2
     - `sizing <sizing_taps.rst>`_
   * - placement at 16 taps
     - ``9f85372``
     - detailed placement
     - +64.0
     - 0
     - not timed
     - not routed
     - not routed
     - 45,098 cells
     - `sizing <sizing_taps.rst>`_
   * - placement at 20 taps
     - ``f69df3e``
     - detailed placement
     - +61.3
     - 0
     - not timed
     - not routed
     - not routed
     - 8,230 um2, 52,597 cells
     - `placement <placement_20_taps.rst>`_
