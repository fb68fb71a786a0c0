Release run of both steppings
=============================

``make signoff`` ran twice in fresh clones, each with an empty build folder,
pinned at 8 flow and 6 back-end threads and unchanged during its run. The
first, of commit 8e0fa24, carried the port-register fix of the clock-gate
pull-in, the third ECO round and the fixed A1 ECO through a whole run for the
first time. It missed only because its pending list still held the port skew
row, under which nothing failed any more. The second, of commit 0272dbb,
drops that row and strengthens the A1 bench, and changes no input of the flow.
It is the release run.

Stages
------

.. list-table:: A0 setup and hold by stage, flow extraction, both runs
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
     - -0.158
     - -0.16
     - -0.110 (fast)
   * - routed, before the ECO
     - -0.316
     - -6.55
     - -0.053 (fast)
   * - first ECO round, repaired (estimate)
     - +0.092
     - 0
     - +0.080 (fast)
   * - after the first round, extracted (926 nets routed again)
     - -0.005
     - -0.00
     - +0.043 (fast)
   * - second ECO round, repaired (estimate)
     - +0.136
     - 0
     - +0.080 (fast)
   * - after the second round, extracted (399 nets routed again)
     - +0.152
     - 0
     - +0.070 (fast)
   * - final, after the third round (49 nets routed again)
     - +0.151
     - 0
     - +0.080 (fast)

The routed database still misses setup before the ECO (-0.316 ns against
-0.430 ns in record 10), so the goal of an ECO that mends only tens of
picoseconds is not met. The first round now lands within 5 ps once its nets
are routed again, and the third round has nothing left to mend.

Area
----

.. list-table:: Growth from placement to the final database, commit 8e0fa24
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock tree buffers
     - 1,247
     - 28,415
   * - clock tree dummy loads
     - 298
     - 2,107
   * - clock leaf and fanout repair
     - 187
     - 2,914
   * - SRAM clock and read buffers
     - 56
     - 813
   * - hold repair
     - 979
     - 15,987
   * - setup repair buffers
     - 369
     - 3,660
   * - electrical repair buffers
     - 481
     - 7,684
   * - port buffers
     - 183
     - 2,656
   * - antenna diodes
     - 115
     - 626
   * - resized cells (area change)
     - 495
     - 1,798
   * - removed cells
     - 9
     - -65
   * - total
     - 4,419
     - 66,594

Standard cells: 675,693 um2 placed, 742,287 um2 final (+9.9%). Workload
power at typical is 10.19 mW, 5.54 mW of it in the clock network.

Sign-off of 8e0fa24
-------------------

::

    FAIL  clocks       16 of 17 items passed, 203 s
            fail pending/port_skew/func/slow_1p08V_125C/pclk: nothing fails under the pending row unimak_cse*:clocks:port_skew/func/slow_1p08V_125C/pclk: remove the row
    SIGNOFF FAIL unimak_cse (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 153 s
    SIGNOFF FAIL unimak_cse_a1 (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, faults

Port skew at the slow corner is 0.499 ns against 0.5 ns, on
``output_stage/pipe_idle`` (3.078 ns against a mean of 2.579 ns), 0 of 153
port registers over. ``sort/channel_fraction[1]``, the scan chain end that
missed in record 10, is no longer the latest: the flow moved the sort clock
gate past two delay buffers for it. The pending row was removed (commit
0272dbb). Every other check passed on both steppings, record included.

Own checks on both steppings: scan flush PASS (17 chains, 3,736 cells,
longest 226), four-state reset PASS (0 unknown of 396 samples, RTL and
netlist), spares PASS (3.23% of 742,287 um2, 278 groups, farthest cell
70.3 um), utilization PASS (56.93% at placement), TopMetal2 PASS, clock slew
N/A (no clock-path limit in the SDC). The layer comparison found the 8 base
layers identical and refused the GDS with one moved cell.

Release run, commit 0272dbb
---------------------------

The release run rebuilt the same databases: the final DEF is the same line
for line after its header, the area table is the same, and every figure of
the A0 sign-off report equals the first run's but the simulation time.
Figures in this record, in the README and in the integration notes are
therefore the release run's, whichever of the two builds they were read
from.

::

    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=7.4229e+05 wire_length_um=2.9189e+06 power_mw=10.193 period_ns=8.7 setup_slack_ns=0.15103 hold_slack_ns=0.002723 ...
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... cell_area_um2=7.4229e+05 wire_length_um=2.9273e+06 power_mw=10.198 period_ns=8.7 setup_slack_ns=0.15103 hold_slack_ns=0.002598 ...

A1's frozen check held base layers, placement, clock tree, pins, outline,
TopMetal1, TopMetal2 and their vias with 0 changes, and its goals held cells
added, removed, moved and resized at 0. The ECO used the same 31 spares as in
record 10 and routed 119 nets again, 9 of them beside the change. The lanes
keep 4.888 to 5.874 ns of setup slack at the slow corner (flow extraction,
``a1_eco.rpt``), against the 2.5 ns A1 reserve.

The own checks gave the same lines as in the first run on both steppings,
and the layer comparison again found the 8 base layers identical and refused
the GDS with one moved cell.

Margins
-------

Setup has 0.151 ns at the slow corner, on ``crossbar/slot_fraction[27]`` to
``g_lane[3].lane/product[3][16]``. Two checks pass with almost nothing to
spare:

- Hold at the fast corner is +0.0027 ns, from ``scan_in[4]`` to the scan
  input of ``crossbar/slot_data[56]``. The input's budget counts from the
  reference register ``output_stage/tail[5]``, and the capture clock comes
  late through the crossbar slot clock gate and a leaf buffer at the end of
  a long wire. The flow's own extraction read +0.080 ns for the same
  database, so the flow's hold repair saw nothing to mend there.
- Port skew at the slow corner is 0.499 ns against 0.5 ns, on
  ``output_stage/pipe_idle``.

Worst setup and hold paths are in ``11_worst_paths.txt``.

Release
-------

``signoff run --release`` on both configurations in the clone of the release
run, after ``make signoff`` had ended, each with an output folder of its
own::

    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults

Both reports carry release true and nothing not run. The DRC of the release
bars leaves out the kit's extra rules for a design of over 10,000 cells and
checks no density, as the command's notes say. The command refuses
``--release`` and ``--record`` in one run, so ``signoff run --record`` on
each configuration, in runs of their own after the release runs, wrote the
figures of both into ``runs/signoff.csv``.
