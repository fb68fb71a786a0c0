Release 1.1
===========

Release 1.1 lowers the streaming power of release 1.0.1 (83.29 mW, record 12)
under the 50 mW goal of the locked limits, and closes the margins that 1.0.1
left thin. Record 14 was the first whole build of the read skip and the clock
tree for power. This record holds the three builds that followed it and the
release run.

.. list-table:: Builds of this record, each ``make signoff`` in a fresh clone, empty build folder, 8 flow and 12 back-end threads, 7 sign-off cores
   :header-rows: 1

   * - build
     - commit
     - outcome
   * - rotation select copies, REN held high
     - 06ed4ba
     - A0 and A1: every check but electrical (bank 1's SRAM clock pin, 0.669
       ns of slew at the slow corner against 0.595 ns) and the record; own
       checks pass but A1's four-state check, which ran beside A0's in the
       same work folder. ``--record`` on both, committed in e61b337
   * - SRAM clock taps, own checks in turn
     - e61b337
     - A0 and A1: every check but DRC, one M2.b marker (0.2099 um against
       0.21 um) at (1326.72, 870.07) um, the same in both; all own checks
       pass
   * - DRC repair stage (the release run)
     - d85c7ea
     - SIGNOFF PASS on A0 (30 checks) and A1 (31), every own check passing on both, ``signoff run --release`` passing on both (below)

.. code-block:: text

    make signoff (fresh clone of d85c7ea, empty build folder, FLOW_THREADS=8 BACKEND_THREADS=12 JOBS=7)
    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=44111 cell_area_um2=7.0914e+05 wire_length_um=2.7781e+06 power_mw=43.034
             setup_slack_ns=0.37071 hold_slack_ns=0.080563 ...
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... power_mw=43.077 setup_slack_ns=0.37075 hold_slack_ns=0.080563 ...

    signoff run --release, same build
    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release true, nothing not run)
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults        (release true, nothing not run)

RTL
---

- Rotation select copies (06ed4ba, specification section Pipeline). The
  worst setup path of record 14 before its ECO (-0.429 ns) was
  ``banks/read_rotation[1]``, decoded after its flop and driving the select of
  all 300 slot multiplexer bits. Edge 7 now registers s0 one-hot, one kept
  copy of five bits for each vertex slot, and the crossbar is an AND-OR of the
  five banks per slot: 25 flops for 3, 3,649 to 3,671 flops in all. ``make
  check-fraction-copies`` counts 72 fraction and 25 select flops in the
  synthesized netlist, and refuses a netlist whose select copies were merged
  and the netlists of 1.0.1 and of f64fbc6.
- REN held high (06ed4ba, specification section Read skip, design review row
  33). MEN alone starts an access, and REN drops only in a table write, which
  leaves the macro's function as it was, since the macro reads REN only with
  MEN high. The sign-off's power prices the read arc by the product of the
  MEN, WEN and REN probabilities: with both pins strobed it counted a fifth of
  the reads (35.57 mW in record 14 for 42.43 mW with the reads counted), and
  now it counts them all. tb/pending is empty; its row on the pricing is gone
  with its cause.
- The bound checks assert MEN low on a repeated word (REN is no longer
  judged there). Bench 15 of 15, coverage 99.3% lines and 99.2% branches,
  mutants 100% and 100% by the design's own bench, all 31 cover points
  reached (``make ci`` on 06ed4ba). The mutant draw set aside 90 (a read
  enable stuck at 1) and 98 (bank 2's enable-pin gate opened by a stuck
  reset term) as changes of a RAM's idle pins or unused reads.

Flow
----

- SRAM clock taps (7603d32, design review row 35). The SRAM clock stage moves
  each SRAM clock pin to an earlier tree net through a buffer beside the pin.
  It had taken another SRAM's buffer net as a tap: on the 06ed4ba build bank 4
  hung on bank 1's net, 538 um away, and after routing bank 1's A_CLK had
  0.669 ns of slew at the slow corner, where the placement estimate at the
  tree stage had given 0.053 ns, and record 14's bank 2 had 0.285 ns with two
  curve tables on its net. A net that drives an SRAM clock pin is no tap
  now. In the release run every SRAM clock pin has 0.063 ns of
  slew or less at the slow corner (STA of the final database with the flow's
  slow SPEF), and each SRAM buffer hangs on a buf_8 tree net.
- DRC repair stage (717f438, design review row 36). The release run of
  e61b337 failed the sign-off's DRC on one M2.b corner, 0.2099 um from
  another, that a 5 nm jog of ``g_lane[1].lane/_2221_`` made beside its via
  stack; the router's own checker had passed it. Stage ``5_6_drc`` runs the
  kit's tables metal1, metaln, via1 and vian (``run_drc.py``, 4 parts, no
  density, FEOL or extra rules) on the GDS of the last ECO round, routes the
  signal nets at each marker again, and repeats until clean, at most three
  rounds, else the flow stops. On that run's database it found the marker,
  routed the one net again and the second pass was clean (7 min at 12
  threads). In the release run: the same marker on 5_5_eco, ``g_lane[1].lane/_2221_`` routed again, the second pass clean, and the sign-off's DRC passed on A0 and A1.
- ``make signoff`` runs the A0 and A1 sign-offs side by side with the own
  checks, A0's then A1's, since those share work folders (the 06ed4ba build
  ran them at once and A1's four-state check failed on the shared folder).

Timing
------

.. list-table:: Setup at the slow and hold at the fast corner, release run (flow's own figures, sign-off's last)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
   * - tree stage
     - +0.017
     - +0.073
   * - global route, after repair
     - +0.297
     - +0.080
   * - routed, before the ECO
     - +0.376
     - +0.040
   * - after three ECO rounds
     - +0.371
     - +0.081
   * - sign-off
     - +0.371
     - +0.081

The three margins of the plan are met: setup before the ECO is +0.376 ns (goal
-0.1 ns or better; record 14: -0.429 ns), after it +0.371 ns (goal
+0.10 ns), hold at the fast corner +0.081 ns (goal +10 ps), and port
skew 0.349 ns (goal 0.48 ns; 1.0.1: 0.499 ns). The 06ed4ba build gave
+0.498 ns before its ECO. Port skew is set by the early
``banks/g_bank[0].men``, 0.349 ns ahead of the mean pclk arrival.

Clock tree
----------

``make clock-tree-report`` on the final database (release run), beside 1.0.1
(record 12) and the first 1.1 build (record 14):

.. list-table:: Clock tree, final databases
   :header-rows: 1

   * - figure
     - 1.0.1
     - record 14
     - release 1.1
   * - buffers above the gates
     - 275
     - 206
     - 214
   * - gates and gate copies
     - 111 and 0
     - 112 and 73
     - 112 and 70
   * - buffers below the gates, stand-ins, port-delay buffers
     - 1,078, 0, 0
     - 542, 35, 8
     - 545, 37, 12
   * - dummy loads, delay cells
     - 305, 83
     - 0, 0
     - 0, 0
   * - tree cells in all
     - 1,852
     - 976
     - 990
   * - buffers between gate and register
     - 0 to 6
     - 1 or 2
     - 1 or 2
   * - pclk insertion delay, mean, slow / typ / fast (ns)
     - 2.579 / 1.607 / 1.060
     - 2.393 / 1.463 / 0.939
     - 2.483 / 1.524 / 0.979
   * - pclk skew, slow (ns)
     - 1.003
     - 1.114
     - 1.148
   * - worst register clock-pin slew, slow / typ (ns)
     - 0.133 / 0.089
     - 0.190 / 0.118
     - 0.193 / 0.119
   * - pclk port-register spread, slow (ns)
     - 0.499
     - 0.439
     - 0.349

The sign-off's clocks check gives 118.62 ps of clock-pin slew at
the typical corner (limit 150 ps).

Power
-----

The sign-off gives 43.03 mW on A0 and 43.08 mW on A1 while
the workload streams (typical, func, window 839,598 to 923,240 ns):
internal 32.71, switching 10.31, leakage 0.012, clock 6.42, sequential 14.73, combinational 8.03, macros 13.85 mW. With REN held high its read pricing and ``make
power-breakdown``'s count of the reads from MEN's duty agree to 0.5%
(42.815 mW with the reads alone; the rest is the Liberty's 0.354 pJ
a cycle with REN high and MEN low, about 0.03 mW a bank).

.. list-table:: Power by class while the workload streams, A0, typical (mW; SRAM rows are estimates from the kit's typical SRAM Liberty)
   :header-rows: 1

   * - class
     - 1.0.1 (record 12)
     - release 1.1
     - lever
   * - node bank reads
     - 39.50
     - 8.04
     - read skip
   * - curve table reads
     - 6.52
     - 5.81
     - read skip
   * - clock tree, gates, dummy loads, delay cells
     - 13.76
     - 6.43
     - tree for power
   * - registers, internal and switching
     - 14.02
     - 14.02
     - read registers closed on a skip; 74 flops added
   * - hold cells
     - 0.33
     - 0.10
     - fewer hold cells with the new tree
   * - combinational
     - 8.45
     - 7.92
     -
   * - spares, leakage
     - 0.72
     - 0.72
     -
   * - total
     - 83.29
     - 43.03
     -

Maximum streaming power (``make max-power`` on the final database of the
release run, typical corner, extracted parasitics, func; an estimate without
glitch power, resting on the typical SRAM Liberty): noise 101.54 mW and every channel alternating between 0 and 255 102.96 mW, nearly every SRAM read on every pixel (0.996 to 0.998 reads per pixel on the noise stream), with a static IR drop of at most 0.48% on VDD and 0.17% on VSS from the flow's grid analysis. The
workload stream of the same analysis gives 43.03 mW, the
sign-off's figure within 0.01%. On 1.0.1 the two streams gave 108.00 and
109.55 mW (record 13). The chip sizes its grid and package from the maximum
and budgets the average from the workload figure (integration notes,
section Operating power).

A1
--

The A1 ECO on the release run's A0 database: 31 spares, 60 cells with a changed pin, 113 nets changed and 135 with new wiring (23 beside the change), two routing rounds, 0 antenna violations, 0 DRC markers from the router, no cell added, removed, moved or resized; the sign-off counted 136 nets routed again. Reserve on the
zeroing paths 4.974 to 6.135 (A0: 6.959 on the worst lane) ns (2.5 ns required).

Own checks
----------

.. code-block:: text

    A0 (build/signoff-logs/checks.log of the release run)
    SCAN FLUSH PASS: 17 chains, 3810 cells, longest 231, each flushed in exactly its defined length
    FOURSTATE RESET PASS: rtl 0 unknown of 396, netlist 0 unknown of 396 samples of pix_ready, ink_valid, hreadyout, hresp
    SPARES PASS: spare area 3.39% of 709142 um2 of standard cells (279 groups by name, 1814 cells), farthest cell 68.9 um from a group
    UTILIZATION PASS: utilization 56.82% (672662 um2 cells and 863020 um2 macros in a core of 2078.4 by 1300.3 um)
    TM2 PASS: no shape on TopMetal2 (layer 134) in unimak_cse of build/flow/6_final.gds
    CLOCK SLEW N/A: no SDC sets set_max_transition -clock_path, so there is no clock-path limit to measure
    FRACTION COPIES PASS: 72 fraction flops in return_xbar, 2 copies of 36 bits
    SELECT COPIES PASS: 25 rotation select flops in node_banks, 5 copies of 5 bits

    A1 (checks-a1.log): the same lines on build/a1/flow, and
    LAYERS PASS: 8 base layers identical (XOR empty) between build/flow/6_final.gds and build/a1/flow/6_final.gds
    LAYERS FAIL: 4 of 8 base layers differ ... (a1_moved_cell.gds)
    the layer comparison refused the GDS with a moved cell, as it must

The hand-off SDC checks of ``make views`` and ``make a1-views`` (each SDC read
in a plain OpenSTA session, every port path timed under both constraint sets)
and their refusals passed in the same run. The whole ``make signoff`` took 90
min 51 s.

Release
-------

``signoff run --release`` on both configurations in the release clone, after
the ``make signoff`` above and with the clone unchanged: SIGNOFF PASS, release
true, nothing not run, on A0 (30 checks) and A1 (31). Its DRC left out the
kit's extra rules, as it does for a release of over 10,000 cells, and density.
The record check of the release run compared against the record written on
the build of 06ed4ba (committed in e61b337) and passed on its 20 items;
``signoff run --record`` was then run on the release build itself (own output
folders) and its figures were committed after the release commit, so that
runs/signoff.csv holds the release run's figures.

tb/pending holds no row. README declares release 1.1 at commit d85c7ea and
names 1.0.1 (6eaff9e) as the previous release.

Open
----

- The A1 ECO has no DRC repair stage; its rerouted nets are judged by the
  sign-off's DRC alone.
- The DRC repair stage runs four of the kit's tables (Metal1, Metal2 to
  Metal5, Via1, Via2 to Via4) without density or the extra rules, as the
  sign-off's DRC leaves out density and the extra rules.
- Against the SRAM enable registers (MEN, WEN, REN) the SRAM clock lead is
  down to 0.452 ns (curve table 2); the 0.8 ns lead holds over the address
  and write-data registers (0.862 to 1.450 ns), as the specification states.
- Glitch power is not counted, and every power figure rests on the typical
  corner.
