hresetn over a write's data phase
=================================

Release 1.1 (record 15) launched a pclk-side access up to two hclk edges
after hresetn fell, and the request took hwdata as the bus drove it at the
launch edge. ``ahb_slave`` handed the bridge the bus itself
(``bus_wdata = hwdata``), and the launch was gated only by hrst_sync_n, which
falls two hclk edges after the pin. A write whose data phase met the fall of
hresetn therefore landed with the write data of a manager in reset: LIMIT 0
(every later pixel without ink), a curve, knot or node word, or a CTRL write
that started or stopped the engine. The same held where the launch waited in
the data phase for the previous request's return, and in test_mode, where
hrst_sync_n is the pin and the launch edge already saw it.

This record holds the fix, its bench runs and the whole build of the fixed
RTL.

Bench
-----

The locked AHB manager (``tb/ahb_master.sv``) now drives hwdata 0 from the
fall of hresetn, as a manager whose write-data register its reset clears. On
the RTL of release 1.1 (d85c7ea's ``rtl/``) with that manager,
``signoff run --only lock,design,bench`` failed two runs:

.. code-block:: text

    fail run/test=hreset: BENCH FAIL, after: FAIL 851145.0 ns: LIMIT 0x00000000 after hresetn over a write
    fail run/test=resets,seed=3: BENCH FAIL, after: FAIL 1003685.0 ns: sweep 6.0 ns: LIMIT 0x00000000

RTL
---

``ahb_slave`` registers hwdata at the first hclk edge of the data phase
(``write_data``, 32 flops without reset, like the capture flops) and counts
the hclk edges since the address phase (``data_age``, 2 flops). In func mode
a bridge access launches no earlier than two edges after that first edge, so
hrst_sync_n then shows hresetn as the synchronizer sampled it at or after the
edge that took the data. In test_mode, where hrst_sync_n is the pin, the
launch may come at that first edge and takes hwdata as that edge samples it.
Commit 82a3b3d; specification section Configuration path, interface section
Accesses during a reset.

A first version held the launch two edges in test_mode too. The locked
testmode run failed it (``hresetn 0.3 ns after the launch edge cancelled the
LIMIT write of 0x0920``), since the pin falling after the first edge of the
data phase then stopped a launch whose data had been taken while it was
high; the launch in test_mode is now allowed at that edge.

On 82a3b3d: bench 15 of 15; ``signoff run --only
lock,design,bench,coverage,mutants``: coverage 99.3% lines and 99.3%
branches, mutants 100% and control 100% by the design's own bench (mutants 90
and 98 set aside by the command's rule, as in record 15). The throughput,
line rate and latency are unchanged (114.94 Mpixel/s, 47,890 lines/s, 14
cycles); the workload's stream now runs from 855,327 to 938,969 ns, since
every pclk-side access of the table load waits two more hclk cycles.

The first ``make ci`` of 82a3b3d failed ``make skip-cover``: the bank
checker's ``equal_after_enable`` (a first pixel after ENABLE 0 whose bank word
equals the last one) was reached in none of the eleven runs. In release 1.1
it had been reached once, in ``test=resets,seed=3``; the two hclk cycles that
every pclk-side access now waits moved the stream against the resets of that
run. Seeds 1 to 9 of the reset run reach it once in seeds 4, 6, 8 and 9, and
none of the backpressure seeds 3 to 10 does. The second bench now runs seeds
4 and 6 of the reset run as well (``tb/skip_checks.rst``, Gaps).

34 flops are added, all on hclk: 3,671 to 3,705 flops, hclk chain 123 to 157.
No clock gate is added (112).

Build of 82a3b3d
----------------

``make signoff`` in a fresh clone of 82a3b3d with an empty build folder,
FLOW_THREADS=8 BACKEND_THREADS=12 JOBS=7, 94 min 40 s. The layout is a new
run of A0 from synthesis, and A1 is cut again on its final database by the
same ECO script (``eco/a1_eco.tcl``); no ECO script or patch of the old
layout was left unused.

.. code-block:: text

    SIGNOFF FAIL unimak_cse (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail setup_slack_ns: 0.56181, recorded as 0.37071 (within 0.174)
    figures: ... synth_cells=44077 cell_area_um2=7.1055e+05 wire_length_um=2.8044e+06 power_mw=43.128
             setup_slack_ns=0.56181 hold_slack_ns=0.080339 ...
    SIGNOFF FAIL unimak_cse_a1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
            fail setup_slack_ns: 0.56292, recorded as 0.37075 (within 0.174)
    figures: ... power_mw=43.169 setup_slack_ns=0.56292 hold_slack_ns=0.080339 ...

Only the record check failed: setup came out 0.19 ns better than the record
of the release 1.1 build, beyond its 2% of the period. ``signoff run
--record`` on the same build (own output folders) renewed runs/signoff.csv.

Own checks, A0 then A1, all passed:

- scan flush: 17 chains, 3,844 cells, longest 231, each flushed in its
  defined length (A0 and A1);
- four-state reset: 0 unknown of 396 samples, RTL and netlist (A0 and A1);
- spares: 3.38% of 710,546 um2 of standard cells, 279 groups, farthest cell
  66.7 um from a group;
- utilization 56.93% at placement (675,664 um2 of cells, 863,020 um2 of
  macros in the fixed core);
- TopMetal2: no shape; clock slew: N/A, no SDC limits the clock-path slew;
- fraction copies 72 and select copies 25 in the synthesized netlist;
- A0/A1 layers: 8 base layers identical, Metal1 to Metal5 and Via1 to Via4
  changed; the comparison refused a GDS with a moved cell;
- hand-off SDC: 12 files read silently, port-path slacks within 0.1 ps of
  the sign-off's, and the three bad files refused.

.. list-table:: Setup at the slow and hold at the fast corner (flow's own figures, sign-off's last)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
   * - tree stage
     - -0.001
     - +0.074
   * - global route, after repair
     - +0.207
     - +0.080
   * - routed, before the ECO
     - +0.567
     - -0.003
   * - after three ECO rounds
     - +0.562
     - +0.080
   * - sign-off
     - +0.562
     - +0.080

Setup before the ECO +0.567 ns (goal -0.1 ns or better), after it
+0.562 ns (goal +0.10 ns), hold +0.080 ns (goal +10 ps), port skew
0.402 ns (goal 0.48 ns), set by ``banks/g_bank[4].men``. The worst setup
path runs from ``crossbar/slot_data[41]`` to
``g_lane[4].lane/product[0][15]``. The DRC repair stage found the last ECO
round clean at its first pass.

Power (A0, typical, func, window 855,327 to 938,969 ns): 43.13 mW by the
sign-off (A1 43.17 mW); ``make power-breakdown``: bank reads 8.04 and curve
reads 5.81 mW (estimates), clock tree, gates and dummy loads 6.38 mW,
registers 14.15 mW, hold cells 0.07 mW, combinational 7.96 mW, spares 0.71
mW, leakage 0.01 mW; 42.91 mW with the SRAM reads priced from their counts.
IR drop 0.086% VDD and 0.053% VSS.

Clock tree (``make clock-tree-report``): 968 tree cells, no dummy load or
delay cell, 1 or 2 buffers gate to register; pclk insertion mean 2.526,
1.549 and 0.998 ns slow, typical and fast; worst register clock-pin slew
0.191 ns slow (sign-off 118.86 ps typical, limit 150). The SRAM clock leads
its address and write-data registers by 0.928 ns or more and its enable
registers by 0.581 ns or more (curve table 2, ``curves/wen[2]``).

A1: 31 spares, 57 cells with a changed pin, 112 nets changed (123 with new
wiring, 124 routed again by the sign-off's count), no cell added, removed,
moved or resized, one routing round, 0 antenna and 0 router DRC. Reserve on
the zeroing paths 5.258 to 5.759 ns (2.5 ns required; A0 6.869 ns).

Release run
-----------

Commit 42fa182 holds the RTL of 82a3b3d, the renewed record and the
re-measured documents. ``make signoff`` in a fresh clone of 42fa182, empty
build folder, FLOW_THREADS=8 BACKEND_THREADS=12 JOBS=7, 117 min 37 s (a
``make ci`` of e2954bf ran beside it for 9 minutes):

.. code-block:: text

    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=44077 cell_area_um2=7.1055e+05 wire_length_um=2.8044e+06 power_mw=43.128
             setup_slack_ns=0.56181 hold_slack_ns=0.080339 ...
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... power_mw=43.169 setup_slack_ns=0.56292 hold_slack_ns=0.080339 ...

Every figure of both sign-offs equals the 82a3b3d build's, and every own
check passed on both with the figures given above for that build. The layout
pictures in ``runs/`` are this run's (``make run-pictures``).

e2954bf adds two runs to the second bench and changes documents only, so no
build input differs from 42fa182. The same clone, brought to e2954bf, ran
``signoff run --release`` on both steppings (own output folders, side by
side):

.. code-block:: text

    signoff run --release (e2954bf, build of 42fa182)
    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults      (release true, nothing not run)
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults           (release true, nothing not run)

Coverage of the release run 99.27% of lines (544 of 548) and 99.25% of
branches (265 of 267), mutants 30 of 30 and control 20 of 20 caught (90 and
98 set aside by rule). The kit's extra rules were left out by the command, as
for any release of over 10,000 cells. CI (``.ci/run`` from a fresh clone of
e2954bf with an empty home folder) passed in 9 min 6 s beside the release
build.

Open, as in record 15: the A1 ECO has no DRC repair stage; the sign-off's
DRC runs without density and the extra rules; the SRAM clock lead over the
enable registers is 0.581 ns (0.8 ns over address and write-data registers
holds, 0.928 ns or more); glitch power is not counted and the SRAM power
rests on the typical Liberty only; the bound read-skip checks do not count
at a release.
