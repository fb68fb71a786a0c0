Clean run of both steppings
===========================

``make signoff`` in a fresh clone of commit 9602349, with an empty build
folder, pinned at 8 flow and 6 back-end threads and unchanged during the run,
built A0 from synthesis to GDS and views, then A1 as a metal-only change of
A0's final database, and ran the sign-off command and the own checks on each.
It carried every change of record 09 and the fixes that the ac4fc3f run
called for.

Stages
------

.. list-table:: A0 setup and hold by stage, flow extraction
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - tree
     - -0.103
     - -0.13
     - +0.067 (fast)
   * - global route, after repair
     - +0.275
     - 0
     - +0.051 (fast)
   * - routed, before the ECO
     - -0.430
     - -6.17
     - -0.050
   * - first ECO round, repaired (estimate)
     - +0.107
     - 0
     - +0.080 (fast)
   * - after the first round, extracted (1,027 nets routed again)
     - -0.170
     - -1.12
     - -0.020 (fast)
   * - second ECO round, repaired (estimate)
     - +0.185
     - 0
     - +0.081 (fast)
   * - final, extracted (315 nets routed again)
     - -0.003
     - -0.00
     - +0.070 (fast)

The routed database again missed the goal of meeting setup before the ECO.
Each ECO round gives back about 0.3 ns once its nets are routed again, so the
second round, with its 0.1 ns margin, ended 3 ps short.

Area
----

.. list-table:: Growth from placement to the final database, commit 9602349
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock tree buffers
     - 1,248
     - 28,439
   * - clock tree dummy loads
     - 298
     - 2,107
   * - clock leaf and fanout repair
     - 182
     - 2,823
   * - SRAM clock and read buffers
     - 56
     - 813
   * - hold repair
     - 945
     - 15,431
   * - setup repair buffers
     - 410
     - 4,142
   * - electrical repair buffers
     - 502
     - 8,085
   * - port buffers
     - 183
     - 2,656
   * - antenna diodes
     - 98
     - 533
   * - resized cells (area change)
     - 518
     - 1,860
   * - removed cells
     - 10
     - -73
   * - total
     - 4,450
     - 66,817

Standard cells: 675,693 um2 placed, 742,511 um2 final (+9.9%, against
+17.0% in record 08). The 1.0 ns routed slew limit brought the electrical
buffers back up from 1,851 to 8,085 um2. Workload power at typical is
10.19 mW (12.89 mW in record 08), 5.54 mW of it in the clock network.

Sign-off, A0
------------

::

    FAIL  slack        35 of 36 items passed
    FAIL  clocks       15 of 16 items passed
    SIGNOFF FAIL unimak_cse (not signed off): 27 passed; failed: slack, clocks, record

- slack: setup at the slow corner is -0.003181 ns on one endpoint,
  ``banks/read_rotation[2]`` to ``crossbar/slot_data[69]``, the crossbar
  select path of record 09.
- clocks: port skew at the slow corner is 0.565 ns against 0.5 ns, on
  ``sort/channel_fraction[1]`` (3.114 ns against a mean of 2.549 ns), 2 of
  153 port registers. Its clock passes five delay buffers of the tree's
  balance of gated branches, a leaf, one more delay buffer, the sort clock
  gate and a level that the fanout split added. The flow moves clock gates up
  such chains for late port registers before routing, but its own list of
  port registers, taken from the ports that carry a budget, does not hold the
  sort registers that the sign-off counts.
- record: cell area and power moved from the recorded figures, as intended.

Everything else passed, drc and lvs included: grid and ir (0.053% on VDD,
0.038% on VSS) with the revision tie cells now on their supplies, electrical
with the SRAM read buffers and the routed slew limit, hold (+0.0425 ns).

Own checks on A0: scan flush PASS (17 chains, 3,736 cells, longest 226),
four-state reset PASS, spares PASS (3.23% of 742,511 um2, farthest cell
68.8 um from a group, 278 groups), utilization PASS (56.93% at placement),
TopMetal2 PASS, clock slew N/A (no clock-path limit in the SDC).

Stepping A1
-----------

The ECO used 31 spare cells: 12 NOR4, 6 NAND2 and 12 AND2 from the east
region for the six lanes, and the OR2 of a flop group beside the limiter for
LIMITED. REV bit 0 moved to ``revision/tie_bit[0].tie_high``. No cell was
added, moved or resized (the command's figures cells_added and cells_moved
are 0), and 116 nets were routed again.

::

    FAIL  frozen       5 of 14 items passed
    SIGNOFF FAIL unimak_cse_a1 (not signed off): 27 passed; failed: frozen, slack, clocks, record

- frozen: the configuration listed Metal1 to Metal5 and their vias under
  ``layers``, which holds the listed layers to A0's, so every wire of the
  change failed. The table now holds TopMetal1, TopMetal2 and their vias,
  and ``signoff run --only frozen`` with it on the same A1 database passed
  9 of 9 (commit a693577).
- slack and clocks: A0's, unchanged by the ECO.
- record: A1 had no row in ``runs/signoff.csv`` yet.

bench, gatesim, equivalence to the resynthesized A1 RTL, rtl, structure,
crossings, routing, antenna, ir, drc and lvs passed on A1. Own checks on A1:
scan flush, four-state reset, spares, utilization and TopMetal2 PASS, clock
slew N/A.

Third ECO round
---------------

The second round had repaired to +0.185 ns and read -0.003 ns once its 315
nets were routed again. A third round (``5_5_eco``, commit 22e769e) ran on a
copy of this build, the clone brought forward to that commit, so that make
rebuilt only the third round and what follows it. A1's frozen table was
corrected in that copy (commit a693577) before its A1 sign-off ran::

    5_5_eco_before slow: setup WNS -0.003 TNS -0.00, hold WNS 0.137 TNS 0.00
    5_5_eco_repaired slow: setup WNS 0.145 TNS 0.00, hold WNS 0.137 TNS 0.00
    ECO nets routed again: 80
    6_final slow: setup WNS 0.148 TNS 0.00, hold WNS 0.147 TNS 0.00
    SIGNOFF FAIL unimak_cse (not signed off): 28 passed; failed: clocks, record

Setup is +0.148 ns and hold +0.045 ns at sign-off, with 742,589 um2 of
standard cells and 10.19 mW. Port skew reads 0.561 ns on the same register.
The own checks passed again (spares 3.23%, 68.8 um).

The port registers that miss are scan chain ends: ``sort/channel_fraction[1]``
drives ``scan_out[5]``, and the sign-off counts every register that a port
reaches. The flow's clock-gate pull-in before global routing now takes the
scan ports' registers too (commit 5d8d451). That change has not been through
the back end.

On the third round's database A1 passed 29 checks, frozen among them with
the corrected table, and failed only port skew (A0's) and the record row it
did not yet have::

    SIGNOFF FAIL unimak_cse_a1 (not signed off): 29 passed; failed: clocks, record

The own checks passed on both steppings again, and the layer comparison
found the 8 base layers identical and refused the GDS with one moved cell.

A1 scan connection
------------------

A comparison of the A0 and A1 netlists after the run found one scan
connection that the ECO had moved: the hold delay cell ``hold8807``, which
carries ``linear_ink[20]`` (lane 2, bit 0) to the scan input of
``spare_A_78_sdfrbp_1``, hung on the lane 2 zero gate's output in A1, so the
shift through that point depended on lane 2's zero test. The ECO had kept
every scan data pin on the register's net, but took the delay cell in front
of one for a functional load. No check caught it: equivalence and the
gate-level runs compare the functional mode, and the scan flush passed on the
A1 netlist, since its even random patterns seldom hold lane 2's upper bits
at 0 while that bit shifts. Half of each flush pattern is now sparse ones in
zeros. Run on the netlists of this record, the flush then fails the A1
netlist with the moved connection and passes A0 and the fixed A1::

    faulty: chain 2 (pclk) scan_in[2] to scan_out[2]: defined 226 cells, pattern never seen at scan_out
    faulty: SCAN FLUSH FAIL: 1 of 17 chains miss their definition
    fixed: SCAN FLUSH PASS: 17 chains, 3736 cells, longest 226, each flushed in exactly its defined length
    a0: SCAN FLUSH PASS: 17 chains, 3736 cells, longest 226, each flushed in exactly its defined length

The ECO now leaves a buffer or delay cell whose outputs reach only scan data
pins on the register's net (commit 54b130a). On a copy of the third round's
A0 database ``hold8807`` stays on ``linear_ink[20]``, the lanes keep 4.83 to
5.93 ns of setup slack, and equiv, rtl and gatesim passed
(``signoff run --only equiv,rtl,gatesim``). The whole A1 sign-off has not
run on that result.
