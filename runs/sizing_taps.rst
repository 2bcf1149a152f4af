Sizing the tap count
====================

The plan sets ``TAPS`` at the first synthesis to the value whose cell count comes
nearest 50,000. We synthesized the whole RTL at commit ``e119ef9`` three times, with
``TAPS`` at 12, 16 and 20, using the project's synthesis script at SS (``make synth
TAPS=N FLOW=build/tapsN``).

.. list-table::
   :header-rows: 1

   * - taps
     - cells
     - cell area
     - distance from 50,000
   * - 12
     - 39,448
     - 9,218 um2
     - 10,552
   * - 16
     - 45,107
     - 10,016 um2
     - 4,893
   * - 20
     - 50,147
     - 10,787 um2
     - 147

So the design is built with 20 taps. In the unit syntheses, going from 16 to 20 taps
added about 3,500 cells to the filter and LMS (one more complex multiplier, four more
taps and their update paths) and about 2,700 to the solver (window, operand selection,
solution and reciprocal registers). The solve at 20 taps takes 60,208
cycles in the testbench's workload run, against a limit of 70,312 (45,000 scaled by
``(20/16)^2``), which is 38,533 cycles when normalized to 16 taps.

The first placement was made at 16 taps, before this choice, and gave +64.0 ps of
setup slack after detailed placement. It ran on the working tree of that time with the flow
scripts of commit ``9f85372``, and is kept in the table of runs as the run that proved
the flow on the real RTL.
