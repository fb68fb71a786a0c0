Clean-checkout build and the repaired database
==============================================

Clean checkout
--------------

``make signoff`` ran from a fresh clone of commit ccd0fbc with an empty build
folder (flow and back end at 6 threads, sign-off at ``-j 6``). It rebuilt
synthesis, floorplan, scan, grid, placement, spares, stitching, clock tree,
routing, finish and views, then started the sign-off command. Every check
except drc had reported when this record was written:

- passed: lock, design, size, structure, crossings, antenna, coverage,
  equiv, placement, bench, grid, parasitics, corners, power, routing, macros,
  rtl, gatesim, exceptions, constrained, sdc, ir, lvs, mutants
- failed: electrical (28 slew, 44 capacitance and 10 fanout pins), slack
  (setup -1.094 ns, banks/table_bank to banks/tbl_rdata, 69 endpoints),
  clocks (clock-pin slew 391.9 ps at typical on 41 pins)
- drc ran the kit's extra rules, which that commit still asked for, and had
  not finished. Its verdict was not read.

That commit did not yet hold the project's own check scripts, so the
``make checks`` step after the sign-off command cannot pass there. We ran the
scripts of the current tree on that build's outputs instead:

.. list-table::
   :header-rows: 1

   * - check
     - result on the clean-checkout build
   * - scan flush
     - PASS, 17 chains, 3,714 cells, longest 225, each flushed in exactly its
       defined length (after the fix to its name reading)
   * - four-state reset
     - PASS, 0 unknown of 396 samples on the RTL and the final netlist
   * - utilization
     - PASS, 56.36% placed, outline 2093.8 x 1315.4 um, aspect 1.592
   * - TopMetal2
     - PASS, no shape on TopMetal2
   * - clock slew
     - N/A, no SDC sets set_max_transition -clock_path
   * - spares
     - FAIL, 2.66% of the final cell area, one port buffer 81.7 um from a group

Repaired database
-----------------

The back end of commit ab65a8c (clock-leaf and fanout repair, port-register
pull-in, repair after global route, ECO with electrical repair) ran on the
lane-region placement in the main build, and the whole sign-off command ran
on its final database with ``--record``::

    fail setup/func/slow_1p08V_125C: -0.24983 ns (at least 0), g_lane[1].lane/sum_ink[1]$_DFF_P_/Q
         to limiter/limited_ink[7]$_SDFF_PP0_/D; 3 of 7901 endpoints miss, by 0.3086 ns in all
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst crossbar/slot_fraction[34]$_DFF_P_/Q 360.3 fF
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[10], ...
    fail slew/func/typ_1p20V_25C: 234.5 ps (at most 150), banks/g_bank[4].captured[54]$_DFF_P_/CLK; 8 of 3714 pins over

Hold is met at every corner and mode (worst +0.040 ns), and port skew is
within its limit. The other 26 checks pass, drc (main, front-end and well
decks, without the extra rules) and lvs among them. Static IR drop is 0.081%,
power 13.09 mW on the workload at typical, and utilization 60.1% of the core.
The verdict was ``SIGNOFF FAIL``, since the pending list was written during
the run. Each remaining miss stands in ``signoff/pending`` with its cause, and
a rerun of slack, electrical and clocks against that list shows all three
OPEN.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - first run (record 04)
     - clean checkout, ccd0fbc
     - repaired, ab65a8c
   * - setup WNS, func slow
     - -2.052 ns
     - -1.094 ns
     - -0.250 ns
   * - setup endpoints missing
     - 155
     - 69
     - 3
   * - hold WNS, fast
     - -0.081 ns
     - met
     - met
   * - slew / capacitance / fanout pins
     - 109 / 91 / 4
     - 28 / 44 / 10
     - 0 / 5 / 0
   * - clock-pin slew over 150 ps at typical
     - 99 pins
     - 41 pins
     - 8 pins
   * - port skew
     - 0.814 ns
     - met
     - met
