Clean-checkout sign-off after freeze
====================================

Back-end changes
----------------

The whole sign-off run of record 06 left four kinds of misses. Each got a
change in the flow before this run:

- ``scan_out`` ports shared the chain-end flop's net with logic
  (port_buffers). Stitching now puts a buffer of its own beside each chain's
  last flop.
- Five flop outputs were over 300 fF after the ECO. ``curves/coord_valid``
  drives a NOR2 857 um away, and the extracted wire read 320 fF where the
  resizer's estimate stayed under its margin, so it never acted. Every
  electrical repair now buffers wires longer than 600 um. A sample of 648
  nets over 150 um gave a median ratio of extracted to estimated wire
  capacitance of 1.02 (90th percentile 1.43), so the estimate itself stands
  and only the long detoured nets needed the limit.
- Eight clock pins were over 150 ps at typical, all on leaves that the tree
  stage judged on placement parasitics. The ECO now reads the extracted
  wires and puts a leaf buffer at every register clock pin over 0.15 ns at
  the slow corner. The worst pin of record 06 read 0.285 ns slow against
  234.5 ps typical, so 0.15 ns stands for about 125 ps.
- Spares fell to 2.62% of the final cell area, and a port buffer stood
  81.7 um from a group. The grid pitch went from 101 x 87 um to 87 x 74 um,
  which holds 3.96% of the placed logic, and every port pin gets a group
  within reach.

Global route
------------

The first clean runs of commits 7cc6507 and 4972d0a stopped in global route.
The long-wire buffers crowd the 38 um channel where the curve tables face
each other, and the incremental route after the third repair pass ended with
one gcell over capacity at a table's inner pin corner::

    violation type: Horizontal congestion
        comment: capacity:8 usage:9 overflow:1
        bbox = (187.2000, 684.0000) - (194.4000, 691.2000) on Layer -
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A region adjustment of Metal3 over that channel raised the layer's resource
from 291,943 to 8,940,143 in the router's report, which is no real capacity,
so it was dropped. The router also takes ``-allow_congestion`` from the start
of an incremental route and not from its end (a trial of commit b884c8e
stopped with GRT-0232 where only the end carried it).

The clean run of commit 27f962a then routed every net again after the repair
passes, with Metal3 at 0.4. That route ended without overflow, but it cost
the estimate 0.4 ns of setup against the third pass (setup -0.196 to
-0.622 ns, fast hold +0.080 to -0.324 ns). With Metal3 at 0.4 from the first
route (commit ad2839b) the repair passes stayed free of overflow, the strict
incremental route after them passed, and no full route was needed::

    Total          1401964        392973           28.03%             0 /  0 /  0
    5_1_grt_pass_3 slow: setup WNS 0.183 TNS 0.00, hold WNS 0.146 TNS 0.00
    5_1_grt slow: setup WNS 0.010 TNS 0.00, hold WNS 0.146 TNS 0.00
    5_1_grt fast: setup WNS 2.785 TNS 0.00, hold WNS 0.080 TNS 0.00

ECO
---

Two clean runs reached the ECO and stopped in its detailed route after the
diode repair::

    [INFO GRT-0015] Inserted 7 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The ECO's incremental global route ends with a little overflow on a routed
database, and the diode repair routes its nets again in the global router,
which then marks the guides congested. ``grt::set_allow_congestion`` before
the repair did not change that (commit 6e6f4a9). ``repair_antennas
-allow_congestion`` did (commit f37d0a6).

The first ECO round left the extracted layout short of the last few
picoseconds, so the same scripted stage now runs twice (``5_3_eco`` from the
routed database, ``5_4_eco`` from the first round's result). The second
round touched 428 nets against 1,304 in the first.

.. list-table:: Flow's own extraction, slow setup and fast hold (ns)
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - before the first ECO round (5_2_route)
     - -0.289
     - -0.026
   * - after the first round (5_3_eco)
     - -0.077
     - -0.025
   * - after the second round (5_4_eco, 6_final)
     - +0.037
     - +0.056

How the recorded run was made
-----------------------------

``make signoff`` ran in a fresh clone of commit ad2839b with an empty build
folder, flow at 8 threads, back end at 6 and sign-off at ``-j 8``. Synthesis,
floorplan, scan, grid, placement, spares, stitching, clock tree, global and
detailed route ran from that commit. Its ECO stage failed twice with
DRT-0352 as above, and the clone was brought to commit f37d0a6 before the
stage ran for good. That commit changes only the ECO script, so the stages
before it are what a clean checkout of f37d0a6 builds. That run went on
through finish, views, the sign-off command and the project's checks:

- sign-off: 26 checks passed, drc and lvs among them. Setup missed by
  0.077 ns on 4 endpoints (``g_lane[2].lane/sum_ink[2]`` to
  ``limiter/limited_ink[6]``) and fast hold by 0.025 ns on 5 endpoints
  (``banks/g_bank[4].write_data[35]`` to ``crossbar/slot_data[295]`` SCD).
  The record check failed on the figures recorded for commit ab65a8c.
- own checks: scan flush, four-state reset, utilization and TopMetal2
  passed, clock slew was N/A (no clock-path limit in the SDC), spares failed
  on reach (78.4 um).

The second ECO round (commit d8a0cf4) then ran in a copy of that build,
followed by finish, views, ``signoff run`` and the project's checks, with
these results::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
    fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    fail pending/slew/*: nothing fails under the pending row ...: remove the row
    figures: ... cell_area_um2=7.9072e+05 wire_length_um=2.9082e+06 power_mw=12.889 period_ns=8.7
             setup_slack_ns=0.037096 hold_slack_ns=0.056359 ...
    SCAN FLUSH PASS: 17 chains, 3735 cells, longest 226, each flushed in exactly its defined length
    FOURSTATE RESET PASS: rtl 0 unknown of 396, netlist 0 unknown of 396 samples of pix_ready, ink_valid, hreadyout, hresp
    SPARES FAIL: spare area 3.06% of 790719 um2 of standard cells (283 groups by name, 1843 cells),
                 farthest cell 78.4 um from a group (port_buffer_1658162 at 2084.2 565.1); reach over 75.0 um
    UTILIZATION PASS: utilization 56.94% (675793 um2 cells and 863020 um2 macros in a core of 2078.4 by 1300.3 um)
    TM2 PASS: no shape on TopMetal2 (layer 134) in unimak_cse of build/flow/6_final.gds
    CLOCK SLEW N/A: no SDC sets set_max_transition -clock_path

Every timing, electrical and clock item passed. The four pending rows that
these runs cleared were removed, and the sign-off command ran once more on
the same database with ``--record`` (commit 9931ada) to write
``runs/signoff.csv``. Its verdict::

    SIGNOFF PASS unimak_cse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The design is still not signed off, because the project's spare check fails
on reach.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - record 06 (ab65a8c with ECO)
     - clean run, one ECO round
     - second ECO round
   * - setup WNS, func slow
     - -0.250 ns
     - -0.077 ns
     - +0.037 ns
   * - hold WNS, fast
     - +0.040 ns
     - -0.025 ns
     - +0.056 ns
   * - pins over the capacitance limit
     - 5
     - 0
     - 0
   * - scan_out ports without their own buffer
     - 7
     - 0
     - 0
   * - clock pins over 150 ps at typical
     - 8
     - 0
     - 0
   * - spare share, reach
     - 2.62%, 81.7 um
     - 3.06%, 78.4 um
     - 3.06%, 78.4 um
   * - standard-cell area, final
     - 762,581 um2
     - 790,402 um2
     - 790,719 um2
   * - power, workload at typical
     - 13.09 mW
     - 12.89 mW
     - 12.89 mW

The worst setup and hold paths of that run are in ``08_worst_paths.txt``:
setup ends at a bank 4 read register (SRAM access), hold at a crossbar slot
register fed from bank 3's read register. Static IR drop was 0.069%
(0.826 mV) and power 12.89 mW. Global route of the recorded run, before the
repair passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          158192         75727           47.87%             0 /  0 /  0
    Metal3          351624        145478           41.37%             0 /  0 /  0
    Metal4          401765         88420           22.01%             0 /  0 /  0
    Metal5          490383         83348           17.00%             0 /  0 /  0
    Total          1401964        392973           28.03%             0 /  0 /  0

Open after this run
-------------------

- Spare reach: one port buffer on the east edge stands 78.4 um from its
  nearest group. The spare stage now holds port pins to a reach of 55 um
  (commit fcbd609), which adds three groups at placement; it has not been
  through the back end yet.
- Utilization is 56.94% at placement, as planned, and 61.2% on the final
  database, after the clock tree, hold and long-wire buffers and the
  electrical repair.
- The DRC ran without the kit's extra rules, as at a release of a design
  over 10,000 cells, and did not check density.
