Release 1.1 power recovery, first whole build
=============================================

Release 1.0.1 drew 83.29 mW while the workload streamed (record 12). This
build lowers it at its causes: node bank and curve table reads that repeat
the previous pixel's word are skipped, and the clock tree is built for power.
The slot-stage fractions are registered in two copies for the worst setup
path of 1.0.1, and ties share cells so that the placed area keeps the 56%
outline. The build is ``make signoff`` in a fresh clone of commit d489c16 at
8 flow and 12 back-end threads, pinned, with ``--record`` given to both
sign-off runs. Its A0 sign-off failed on electrical (below), the A1 ECO
stopped on an antenna violation, and both were fixed by scripted changes
(f64fbc6, 13eead9) after which the same clone ran again from the ECO stage.
All figures below are of that second pass, commit f64fbc6, unless named.

.. code-block:: text

    SIGNOFF PASS unimak_cse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6.9772e+05 ... power_mw=35.566 period_ns=8.7 setup_slack_ns=0.12451
             hold_slack_ns=0.083549 ...
    SCAN FLUSH PASS: 17 chains, 3788 cells, longest 230
    FOURSTATE RESET PASS: rtl 0 unknown of 396, netlist 0 unknown of 396
    SPARES PASS: spare area 3.44% of 697722 um2 of standard cells, farthest cell 66.2 um from a group
    UTILIZATION PASS: utilization 56.39%
    TM2 PASS: no shape on TopMetal2
    FRACTION COPIES PASS: 72 fraction flops in return_xbar, 2 copies of 36 bits

RTL
---

- Read skip (commits afd1c67 to efc9c8f, specification section Read skip).
  Each bank's and each curve table's address register at the pins is the
  reference: it loads only when a valid pixel enters or a table access
  starts, so it holds the previous pixel's word, and the skip needs no
  last-word register. A last-valid flag (presetn, ENABLE 0 and test_mode
  clear it, the clear wins) and two skip flags per bank (one per curve table)
  carry the compare to the registered MEN and REN and to the read-register
  clock gate. 52 flops were added in all (3,597 to 3,649), 36 of them the
  second fraction copy.
- On the workload run the banks are read 1,778 to 1,991 times and the curve
  tables 8,046 to 8,829 times for 9,600 pixels (a probe on the RTL bench, and
  the sign-off's MEN activity gives the same counts).
- The curve tables take the skip too. With the address register as reference
  it costs five flops and four 8-bit compares, against about 0.7 mW of reads
  saved (see Power).
- The fraction copies carry keep attributes, and ``make
  check-fraction-copies`` counts 72 fraction flops in the synthesized netlist
  (it refuses the 1.0.1 netlist, which has 36).
- Bench 15 of 15, coverage 99.3% lines and 99.2% branches by the design's own
  bench, mutants 100% and 100% (sign-off of this build). The bound checks of
  ``tb/bank_skip_checks.sv`` and ``tb/curve_skip_checks.sv`` run in a second
  bench, because the sign-off refuses a bind in the design's bench; all 31
  cover points are reached (``make skip-cover``). In the mutant draw the one
  power-only mutant in the new logic, 90, was set aside by the command as a
  change of reads that no output uses.

Placement
---------

The 52 flops and the skip logic took the placed utilization from 56.93% to
57.18%, over the 56 +- 1 points that ``check-utilization`` holds. The
floorplan's tie repair had given every tied pin its own tie cell (4,265 of
them outside the revision code and the spares, about 31,000 um2). Ties of one
kind within 20 um now share a cell, up to four pins (``flow/place.tcl``),
which leaves 1,532 of them and brings the placed
utilization to 56.39% with the die unchanged.

Clock tree
----------

``flow/cts.tcl`` builds the register leaves itself: at most eight sinks (the
Liberty's fanout limit) within 300 um, each leaf a sg13g2_buf_2 sized up only
while a pin is over 0.18 ns at the slow corner, hung directly on its clock
gate, which moves to its leaves' centroid and is copied where its leaves do
not fit under one. Ungated registers hang on stand-in buffers. The tree
builder then reaches only gates and stand-ins, without insertion-delay chains
or dummy loads. Design review rows 31 and 32 record why the plan's 16 to 24
sink leaf and 0.25 to 0.30 ns slew could not be built. ``make
clock-tree-report`` on the two final databases:

.. list-table:: Clock tree, final databases
   :header-rows: 1

   * - figure
     - 1.0.1 (6eaff9e)
     - this build
   * - buffers above the gates
     - 275
     - 206
   * - gates and gate copies
     - 111 and 0
     - 112 and 73
   * - buffers below the gates, stand-ins, port-delay buffers
     - 1,078, 0, 0
     - 542, 35, 8
   * - dummy loads, delay cells
     - 305, 83
     - 0, 0
   * - tree cells in all
     - 1,852
     - 976
   * - buffers between gate and register
     - 0 to 6
     - 1 or 2
   * - pclk insertion delay, mean, slow / typ / fast (ns)
     - 2.579 / 1.607 / 1.060
     - 2.393 / 1.463 / 0.939
   * - pclk skew, slow (ns)
     - 1.003
     - 1.114
   * - worst register clock-pin slew, slow / typ (ns)
     - 0.133 / 0.089
     - 0.190 / 0.118
   * - pclk port-register spread, slow (ns)
     - 0.499
     - 0.439

The sign-off's clocks check gives 118.27 ps of clock-pin slew at the typical
corner (limit 150 ps) and pclk port skew 0.439 ns at the slow corner, the
early register being spare_A_1_sdfrbp_1. Bank 2's SRAM clock pin has the
slowest clock edge, 0.285 ns at the slow corner (the SRAM Liberty allows
0.476 ns), because the SRAM clock stage hung curve tables 1 and 3 on the
buffer that drives it.

Timing
------

.. list-table:: Setup at the slow and hold at the fast corner (flow's own figures, sign-off's last)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
   * - tree stage
     - -0.007
     - +0.077
   * - global route, after repair
     - +0.233
     - +0.062
   * - routed, before the ECO
     - -0.429
     - +0.027
   * - after three ECO rounds
     - +0.163
     - +0.084
   * - sign-off
     - +0.125
     - +0.084

The routed database before the ECO misses the 0.1 ns goal by 0.33 ns. The
worst path is no longer the fraction fanout but the crossbar's rotation
select: ``banks/read_rotation[1]`` is decoded after its flop and then drives
the select of all 300 slot multiplexer bits through two four-level buffer
trees (most of the 8.2 ns path), and the new tree adds 0.4 ns of skew
against it (launch at 2.61 ns through a copy of the read gate, capture at
2.21 ns). A one-hot rotation registered per vertex slot, kept from merging as
the fractions are, is the next change.

Two faults of the first pass were fixed by script:

- The sign-off's electrical check failed on 41 scan-enable pins of gate
  copies, at up to 4.38 ns of slew: scan_en is under case analysis in func
  mode and repair_design skips such nets. The ECO now lifts the case while
  its electrical repair runs (commit f64fbc6), and inserted 45 buffers on 27
  nets; electrical then passed 19 of 19.
- The A1 ECO stopped with ``antenna violations on 1 nets``: the detailed
  router had rerouted the unchanged net ink_data[40] with a Metal4 ratio of
  284 against 200 at spare_A_57's scan input. Each round now checks every
  net, and such a net is routed again in the next round (commit 13eead9).
  The second round cleared it.

Power
-----

The sign-off gives 35.57 mW (internal 25.42, switching 10.13, leakage 0.011,
clock 6.29, sequential 14.55, combinational 7.95, macros 6.77 mW). Its macro
figure is low: it prices a read by the product of the MEN and REN
probabilities, which is right while every pixel reads and five times too low
for the banks once MEN and REN are one signal high in a fifth of the cycles.
``make power-breakdown`` now counts the reads from MEN's duty (the counts
equal the probe's) and prices them at the Liberty's read energy, which gives
42.43 mW. That is the figure we take for the operating power, under the
50 mW goal either way, and the command's figure stays in a tool row of
tb/pending.

.. list-table:: Power by class while the workload streams, A0, typical (mW; SRAM rows are estimates)
   :header-rows: 1

   * - class
     - 1.0.1
     - this build
     - lever
   * - node bank reads
     - 39.50
     - 7.85 (sign-off 1.62)
     - read skip
   * - curve table reads
     - 6.52
     - 5.78 (sign-off 5.15)
     - read skip
   * - clock tree, gates, dummy loads, delay cells
     - 13.76
     - 6.29
     - tree for power
   * - registers, internal and switching
     - 14.02
     - 13.84
     - read registers closed on a skip, 52 flops added
   * - hold cells
     - 0.33
     - 0.09
     - fewer hold cells with the new tree
   * - combinational
     - 8.45
     - 7.85
     -
   * - spares, leakage
     - 0.72
     - 0.72
     -
   * - total
     - 83.29
     - 42.43 (sign-off 35.57)
     -

The maximum streaming power of this build (``make max-power``, typical,
estimates): noise 100.06 mW and alternating 101.88 mW, every SRAM read on
every pixel, with a static IR drop of at most 0.49% on VDD (noise) and 0.11%
on VSS from the flow's grid analysis. The workload stream in the same run
gives 35.56 mW, because it prices SRAM reads as the sign-off does; with the
reads counted it is the 42.43 mW above. On 1.0.1 the two streams gave 108.00
and 109.55 mW (record 13). The sign-off's IR drop at the workload is 0.052%
on VDD and 0.057% on VSS.

A1
--

The A1 ECO ran again on this A0 database (commit 5aed159, same clone) and
used 31 spares, changed pins on 58 cells and 112 nets, and added, removed,
moved or resized no cell, in two routing rounds with no antenna violation and
no DRC marker. Its reserve on the zeroing paths is 5.31 to 6.19 ns (A0: 7.01
ns on the worst lane), against the 2.5 ns required.

.. code-block:: text

    SIGNOFF PASS unimak_cse_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=35.617 setup_slack_ns=0.12546 hold_slack_ns=0.083549 ...
    SCAN FLUSH PASS: 17 chains, 3788 cells, longest 230
    FOURSTATE RESET PASS: rtl 0 unknown of 396, netlist 0 unknown of 396
    SPARES PASS: spare area 3.44%, farthest cell 66.2 um
    TM2 PASS: no shape on TopMetal2
    LAYERS PASS: 8 base layers identical (XOR empty); metal layers changed: Metal1 to Metal5, Via1 to Via4

Before that fix the A1 sign-off had passed (30 checks) while the scan flush
refused chain 2: the ECO had moved hold10000, which carried linear_ink[50] to
both output_stage/tail[50]/D and tail[51]/SCD, onto the zeroed net. A buffer
or hold cell with both kinds of load now stays on the register's net for the
scan pin, and only its functional loads move.

Not done in this build
----------------------

- The release run (a fresh clone of one commit, tb/pending without rows) and
  ``signoff run --release`` were not run.
- Glitch power is not counted, and every power figure rests on the typical
  corner.
