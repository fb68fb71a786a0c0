First placement and the sort stage
==================================

The first placement at 17 knots (core 2153.28 x 1345.68 um, RTL of commit
f86a995) missed the slow-corner setup target on one stage only. The
worst endpoints were the sort stage's fraction registers::

    setup WNS slow ns   -0.285
    setup TNS slow ns   -3.059
    sort                   -0.285
    banks                   0.026

The path starts at a curve SRAM's clock pin (5.33 ns clock to A_DOUT at the
slow corner), then runs through saturation at 1536, the cell and fraction
split, six comparisons, the rank sums and the rank-ordered fraction mux into
the edge-3 register. Fencing the east-region units for global placement took
TNS to -0.276 ns and WNS to -0.100 ns, still on the same registers.

The rank-ordered mux does not need the curve data in the same cycle, so we
moved it into the vertex stage, where it runs beside the node map (commit
cd115d6). Latency stays 14 cycles (bench ``test=workload``).

.. list-table::
   :header-rows: 1

   * - run
     - KNOTS
     - setup WNS (ns)
     - sort stage slack (ns)
     - overflow
   * - first placement, 17 knots
     - 17
     - -0.285
     - -0.285
     - 0
   * - with east-region fences
     - 17
     - -0.100
     - -0.100
     - 0
   * - rank mux in vertex stage, 9 knots (record 03)
     - 9
     - +0.023 (banks)
     - +0.138
     - 0

Clocks were ideal in all three runs, with 5% derates and 0.26 ns uncertainty.
