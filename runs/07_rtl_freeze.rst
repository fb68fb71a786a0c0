RTL freeze
==========

The RTL is frozen at commit c83d7af. Its last change came from the table-port
paths of record 05 (``banks/table_bank`` and ``banks/table_target`` reaching
the five banks' gates and the read-back mux in one cycle). ``node_banks`` now
decodes the bank at staging into one select flop for each bank, and those
flops alone drive the bank gates and an AND-OR read-back. The access latency
seen at the bus is unchanged. The bench, coverage and mutants passed on that
commit (``signoff run --only lock,design,bench,coverage,mutants``)::

    PASS  coverage     3 of 3 items passed, 40 s
    PASS  bench        15 of 15 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 133 s
    figures: bench_mpixels_per_s=114.94 bench_klines_per_s=47.89 bench_latency_cycles=14

From here on an RTL change needs a reason from a report, a review finding or a
failing test, and an ECO is a script on the frozen design's database.

Size at freeze
--------------

The figures come from the flow's own reports of the synthesis and placement
of commit c83d7af with the back end of commit 7cc6507 (``synth_size.txt``,
``spares.txt``, ``make check-utilization``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis, without synthesis buffers
     - 40,549
   * - flops
     - 3,597
   * - standard-cell area after synthesis, with tie cells
     - 539,040 um2
   * - standard-cell area placed, with scan, repair and spares
     - 674,539 um2
   * - spares at placement
     - 24,181 um2 in 283 groups (3.96% of the placed logic)
   * - macro area (five 512x64 and four 256x16 SRAMs)
     - 863,020 um2
   * - core derived at 56% and 1.6:1
     - 2081.1 x 1300.7 um
   * - core outline, fixed since the first synthesis
     - 2078.40 x 1300.32 um (aspect 1.598)
   * - die outline
     - 2093.8 x 1315.4 um
   * - utilization at placement
     - 56.89%

The derived core is within 0.2% of the fixed one, so the outline stands. The
cell count is 23% over the planned 33,000 cells, as recorded in 01.

The spare grid holds about 4% of the placed logic because the clock tree, hold
buffers and electrical repair made the final cell area 1.25 times the placed
one in the run of commit ab65a8c (record 06), and the specification's 3.0 to
3.5% applies to the final cell area.
