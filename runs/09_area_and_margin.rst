Area growth and setup margin at their causes
============================================

The final database of record 08 (back end of commit d8a0cf4) held 790,719 um2
of standard cells against 675,793 um2 placed, 17% more. Its worst routed
setup path ran from bank 4's A_DOUT[17] through five repeaters to
``banks/g_bank[4].captured[17]``, with the SRAM clock 0.57 ns after the
register's. We broke the growth down by the step that added each cell
(``make area-growth``, ``scripts/area_growth.py`` on dumps of the placed and
final databases) and changed the back end where each part came from.

Breakdown of record 08
----------------------

.. list-table:: Growth from placement to the final database, commit d8a0cf4
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock tree buffers
     - 1,220
     - 55,339
   * - clock tree dummy loads
     - 295
     - 2,058
   * - clock leaf and fanout repair
     - 72
     - 2,177
   * - SRAM clock buffers (delay chains)
     - 21
     - 305
   * - hold repair
     - 1,527
     - 24,935
   * - setup repair buffers
     - 519
     - 5,093
   * - electrical repair buffers
     - 938
     - 20,192
   * - port buffers
     - 184
     - 2,671
   * - antenna diodes
     - 69
     - 376
   * - resized cells (area change)
     - 456
     - 1,882
   * - removed cells
     - 12
     - -102
   * - total
     - 5,313
     - 114,926

Causes and changes
------------------

- Clock tree. The tree builder, left to choose, used sg13g2_buf_16 at every
  level, so 1,220 tree buffers took 55,339 um2, half of the growth. The tree
  now has sg13g2_buf_4 at the leaves (eight flops at most) and sg13g2_buf_8
  above them. At the tree stage of the same placement the tree fell from
  51,937 to 28,495 um2.
- SRAM clocks. The SRAM clock pins had chains of up to six buffers that
  balanced them to their read registers, which sit behind clock gates. That
  is the wrong direction on both sides. The read loses the time, and the
  SRAM's hold window (A_DIN 0.98 ns and A_ADDR 0.69 ns at the slow corner)
  grows by it at every input. Of the 1,527 hold cells, 766 sat on bank
  A_DIN pins. In the d8a0cf4 database bank 2's A_DIN[5] had three delay
  cells, with its write-data register clocked at 2.219 ns and the SRAM at
  2.772 ns. Each SRAM clock pin now hangs on a net of its own tree within
  400 um that arrives at least 0.8 ns before its earliest address or
  write-data register, else on the earliest such net in reach.
- Read registers. Global placement now puts each bank's 64 read registers at
  their own A_DOUT pins, found from the macro, with the capture gate at
  their middle, and legalization settles them.
- Long-wire rule. On global routes the 600 um rule found 402 long wires in
  the first repair pass and 930 buffers in all, where slew and capacitance
  asked for 85. It now stays with placement and the tree.

The tree-stage trials (``make cts`` on commit 7b91665, the first line of each
pair with the stock tree, the second with the changes, whose placement also
has the read registers at their pins) gave::

    tree buffers       buf_16 throughout   1,221 cells  55,385 um2
                       buf_4 and buf_8     1,250 cells  28,495 um2
    hold cells, SRAM lead 0.6 ns           1,042 -> 711 (A_DIN 699 -> 319)
    4_cts slow: setup WNS -0.122 TNS -0.61, hold WNS 0.193 TNS 0.00

Clean run of commit ac4fc3f
---------------------------

``make signoff`` in a fresh clone of ac4fc3f, unchanged during the run,
pinned at 8 flow and 6 back-end threads, ran from 17:04 to 18:31.

.. list-table:: Setup and hold by stage, slow corner (fast hold where worse)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - tree
     - -0.122
     - -0.62
     - +0.062
   * - global route, after repair
     - +0.213
     - 0
     - +0.075
   * - routed, extracted (before the ECO)
     - -0.475
     - -8.88
     - -0.184
   * - after the first ECO round, extracted (1,220 nets routed again)
     - -0.058
     - -0.06
     - +0.020
   * - final (second round, 114 nets)
     - +0.006
     - 0
     - +0.070

The area came down from 790,719 to 739,179 um2 (+9.4% over placement in
place of +17.0%), and the workload power from 12.89 to 10.12 mW at typical,
5.47 mW of it in the clock network.

.. list-table:: Growth by class, commit d8a0cf4 against ac4fc3f
   :header-rows: 1

   * - class
     - d8a0cf4 (um2)
     - ac4fc3f (um2)
   * - clock tree buffers and dummy loads
     - 57,397
     - 30,591
   * - clock leaf and fanout repair, SRAM clock buffers
     - 2,482
     - 2,841
   * - hold repair
     - 24,935
     - 17,587
   * - setup repair buffers
     - 5,093
     - 5,427
   * - electrical repair buffers
     - 20,192
     - 1,851
   * - port buffers and diodes
     - 3,047
     - 3,373
   * - resizing and removed cells
     - 1,780
     - 1,553
   * - total
     - 114,926
     - 63,223

The sign-off command gave SIGNOFF FAIL with 26 checks passed::

    FAIL  grid         6 of 7 items passed
    FAIL  electrical   15 of 19 items passed
    SIGNOFF FAIL unimak_cse (not signed off): 26 passed; failed: grid, ir, electrical, record

- grid and ir: the revision code's eight tie cells had no supply. They were
  held dont_touch through the tie repair, and global_connect passes over a
  dont_touch cell. They now leave dont_touch right after the tie repair.
- electrical: ``curves/g_table[2].curve/macro/A_DOUT[5]`` drove 69.27 fF
  against the SRAM's 64 fF at the slow corner, a read net that leaves the
  pin strip. Every SRAM read pin whose net has more than one load, or one
  farther than 40 um, now gets a buffer beside the pin (47 on that
  placement). And ``banks/_1200_`` (sg13g2_o21ai_1) drove 183 fF over about
  480 um with a 2.72 ns slew against 2.51 ns. On the global routes it had
  read 1.1 ns, within the Liberty limit, so no repair touched it. The routed
  repair now works to a flow-only slew limit of 1.0 ns.
- record: cell area and power moved from the recorded figures, as intended.

The own checks: scan flush PASS (17 chains, 3,736 cells, longest 226),
four-state reset PASS, utilization PASS at placement (56.94%), TopMetal2
PASS, clock slew N/A (no clock-path limit in the SDC), spares FAIL (3.29% of
739,179 um2, farthest cell 76.2 um, ``banks/g_bank\[4\].bank/macro_629``
under bank 4, added after the spares). The spare stage now also samples the
free core every 10 um and holds each sample to 67 um, and the grid went to
93 by 80 um, which gives about 24,000 um2 with those extra groups.

Trials after the run
--------------------

The setup before the ECO did not reach the goal of meeting timing after
routing. The worst routed paths run from ``banks/read_rotation`` through
the crossbar's select fanout to ``crossbar/slot_data``: the launch clock
passes seven delay buffers ahead of ``banks/gate_read`` (2.77 ns against
2.53 ns at the slot registers), and the fanout tree of sg13g2_buf_1 and
buf_2 cells meets wires that extract up to 1.55 times their global-route
estimate (``crossbar/net4883`` 0.175 pF estimated, 0.272 pF extracted, on a
buf_1). A trial with a 0.8 ns routed slew limit on the same tree stage
(``make route`` and ``make eco`` in a copy) inserted 895 electrical buffers
and routed at -0.328 ns (TNS -4.85) in place of -0.475 ns. Its first ECO
round then put a hold delay cell on ``crossbar/slot_data[116]``'s data pin,
which the estimate allowed and which cost that path 0.7 ns once routed
(-0.665 ns before the second round). The ECO rounds now repair setup to a
0.1 ns margin and keep that margin in the hold repair. The limit went in at
1.0 ns, which still covers the failure above: on the global routes of
ac4fc3f, 275 pins read over 1.0 ns and 732 over 0.8 ns.

Not run here: a useful-skew move of ``banks/gate_read`` past its delay
buffers, which would give the crossbar select path its 0.24 ns back.
