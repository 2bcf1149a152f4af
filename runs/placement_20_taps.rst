Placement at 20 taps
====================

Commit ``f69df3e``, ``make place``: synthesis, the L floorplan with the trunk plan and
the scan swap, the power grid, global placement with the scan stitch, and detailed
placement. Timing is at SS in ``func``, with 5% OCV, the specification's uncertainty,
ideal clocks and wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SLVT
     - utilization over the L, halos included
     - WNS
     - TNS
   * - floorplan, cells unplaced
     - 50,241
     - 0.5%
     - 53.1%
     - -30.4
     - -224.9
   * - global placement
     - 52,537
     - 9.1%
     - 53.9%
     - +49.4
     - 0
   * - detailed placement
     - 52,597
     - 9.1%
     - 53.9%
     - +61.3
     - 0

The die is 274.32 x 137.16 um. The L's area at 53% comes from 7,349 um2 of cells,
613 um2 more once the 8,412 flops are scan flops, and 5,962 um2 of macro row with
halos and channels. The outline is not frozen yet.

The worst paths are the first stage of the filter's complex multipliers, which hold
a 12 x 18 product split into high and low halves, and the solver's forming MACs:

.. code-block:: text

   u_cancel_filter.group_lane[3].u_multiplier.re_low[24]/D   882.5  821.3   61.3 (MET)
   u_cancel_filter.group_lane[1].u_multiplier.im_low[25]/D   877.0  809.1   67.9 (MET)
   u_reacq_solver.u_mac_a.product_ii[16]/D                   881.4  809.3   72.1 (MET)

The worst path runs from an operand register through eight full adders and a few
SLVT gates to the product register, 821 ps of the 911 ps that the uncertainty leaves.
Placement repair moved 4,500 cells to SLVT, which brought the floorplan's -30 ps miss
to +49 ps. The clock tree, hold and routing were not run in this pass, so hold and
the port budgets against the real clock arrival are still unknown.
