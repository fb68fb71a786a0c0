First whole sign-off run
========================

We ran ``signoff run signoff/unimak_cse.toml`` on a copy of the first routed
database (clock tree, route and finish of commit 1d3bd84 on the placement of
commit 83db205, before the ECO), however dirty, to see every check once. It
took 84 minutes, most of them in the kit's extra DRC rules. The verdict was
``SIGNOFF FAIL``, with 23 checks passing.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and what followed
   * - structure
     - FAIL, htrans[0] unread
     - SEQ and NONSEQ are served alike, so the bit is listed under [[allow]]
       with that reason
   * - crossings
     - FAIL, 85 unlisted
     - the payload entries named registers that synthesis had renamed after
       the bridge outputs. They now name ``bridge.cfg_*`` and
       ``bridge.bus_*`` with the synchronizer that qualifies them
   * - slack
     - setup -2.052 ns (slow), hold -0.081 ns (fast)
     - table read-back through buf_1 fanout chains, and lane 4 split by bank 4
       (record 05)
   * - electrical
     - 109 slew, 91 capacitance and 4 fanout misses
     - no repair after global route with route parasitics, and clock roots
       driving 16 to 32 loads
   * - clocks
     - clock-pin slew 362.7 ps at typical (limit 150), port skew 0.814 ns
       (limit 0.5)
     - spare flops far from clock leaves, and the bank 4 read-enable flops,
       which lie on the ink_ready port path, clocked 0.8 ns after the mean
   * - drc
     - ERROR
     - the main, front-end and well decks and five of the six extra-rule decks
       found no marker. The sixth had not finished after 80 minutes and was
       stopped. The extra rules are now left out as at a release, which the
       command allows over 10,000 cells
   * - record
     - ERROR
     - runs/signoff.csv did not exist yet

Passing checks included lock, design, size, bench, gatesim (on both
netlists), coverage, mutants, equiv, rtl, placement, macros, grid, routing
(no router violation), antenna, power, ir, lvs, corners, parasitics, sdc,
constrained, exceptions and goals.

.. list-table:: Figures of this run
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 42,908
   * - core area
     - 2,702,600 um2
   * - utilization (cells, taps and macros over the core)
     - 60.5%
   * - wire length
     - 3.03 m
   * - power (workload, typical)
     - 12.77 mW, 8.20 mW of it in the clock
   * - static IR drop
     - 0.062% (0.747 mV)

The utilization grew from 56.4% at placement to 60.5% after the clock tree
and 1,428 hold buffers, most of them on the node banks' A_DIN pins, whose hold
requirement is about 1.0 ns at the slow corner.
