Streaming power and release 1.0.1
=================================

Release 1.0 reported 10.19 mW, the average over the whole workload run. That
run loads its tables over AHB for 839.6 us (about 5,900 writes through the
bridge) and then streams its 9,600 pixels in 83.6 us, so the figure was
mostly table-load power. The power and the static IR drop of the sign-off
are now judged in a window from the first accepted pixel to the last ink
taken, which the workload run prints as ``FIGURE stream_start_ns`` and
``FIGURE stream_end_ns`` (commit 5dc9140). The limits file holds the window.
Nothing else of the run changed, and no RTL, constraint or flow input of the
layout changed.

The release run is ``make signoff`` in a fresh clone of commit 6eaff9e with
an empty build folder, pinned at 8 flow and 6 back-end threads and unchanged
during its run. It gave ``SIGNOFF PASS unimak_cse: 30 passed`` and
``SIGNOFF PASS unimak_cse_a1: 31 passed``, the record check passing on 20
figures of each, and every own check passed on both steppings (scan flush of
17 chains, 3,736 cells, longest 226; four-state reset 0 unknown of 396;
spares 3.23%, farthest cell 70.3 um; utilization 56.93% at placement;
TopMetal2 empty; clock slew N/A, with no clock-path limit in the SDC; the
A0/A1 layer comparison found the 8 base layers identical and refused a GDS
with one moved cell). ``make signoff`` ended with status 0.
``signoff run --release`` then passed on both configurations in the same
build (release true in each report).

.. code-block:: text

    make signoff       SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults
                       SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults
    --release          SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults
                       SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults Setup (+0.151 ns), hold (+0.0027 ns),
port skew, area (742,287 um2) and every other figure of record 11 came out
the same. The figures were recorded with ``signoff run --record`` on both
steppings of a build of commit 5dc9140 before the release commit, because
the record check compares power_mw. Only power_mw and the two stream figures
moved.

Power before and after the window
---------------------------------

The sign-off's own lines, typical corner, func mode:

.. code-block:: text

    release 1.0, commit 0272dbb, whole run (record 11)
    figures: ... power_mw=10.193 ...
    PASS  ir     VDD 0.057% (0.682 mV), VSS 0.033% (0.391 mV)

    release 1.0.1, commit 6eaff9e, window
    PASS  power        4 of 4 items passed
            note: activity is counted from 839598 to 923240 ns of the run's 923285
    total 83.29 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD 0.10242 % (at most 3), 1.23 mV at delaybuf_42_pclk (1156.28, 767.792)
    drop/VSS 0.066583 % (at most 3), 0.799 mV at fanout6045 (727.856, 581.814)

.. list-table:: Sign-off power and IR drop, typical corner
   :header-rows: 1

   * - figure
     - 1.0, whole run
     - 1.0.1, window, A0
     - 1.0.1, window, A1
   * - averaged over
     - 923,285 ns
     - 83,642 ns
     - 83,642 ns
   * - power
     - 10.19 mW
     - 83.29 mW
     - 83.34 mW
   * - internal, switching, leakage
     -
     - 70.60, 12.68, 0.012 mW
     - 70.62, 12.72, 0.012 mW
   * - clock network
     - 5.54 mW
     - 13.76 mW
     - 13.76 mW
   * - sequential, combinational, macros
     -
     - 14.74, 8.78, 46.02 mW
     - 14.77, 8.79, 46.02 mW
   * - energy
     -
     - 6,967 nJ
     - 6,971 nJ
   * - IR drop, VDD
     - 0.057% (0.682 mV)
     - 0.102% (1.229 mV)
     - 0.102% (1.229 mV)
   * - IR drop, VSS
     - 0.033% (0.391 mV)
     - 0.067% (0.799 mV)
     - 0.067% (0.799 mV)

The power rose eightfold and the drop less than twofold. The worst VDD drop
stays at the same pclk delay buffer, and the SRAMs, which draw more than half
of the current, take their supply from Metal5 straps that reach TopMetal1 a
short way off. The whole-run figure of 1.0 remains what it was, the average
over table load and stream, and an upper bound on the block's power while
tables load with pclk running.

Power by class
--------------

``make power-breakdown`` reads the sign-off's per-instance power
(power/instances.tsv) and sorts every instance by a class found on the final
database: SRAM macros by master, the clock tree walked forward from the clock
ports and split at the clock gates, tree cells with no load but antenna
diodes as dummy loads, registers by their Liberty clock pin, delay cells off
the tree as hold cells, and combinational cells by their unit, flow buffers
taking the unit of their driver. The classes sum to the sign-off's figure,
and the clock, sequential and macro sums equal the sign-off's own to the
third decimal. A0, release run:

===================================  =============  ==============  ============  ==========  =========
Class                                Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share (%)
===================================  =============  ==============  ============  ==========  =========
Node bank reads (est.)               39.484         0.011                         39.495      47.4
Curve table reads (est.)             6.514          0.008                         6.522       7.8
Clock tree above the gates           2.327          2.069                         4.396       5.3
Clock tree below the gates           4.875          3.871                         8.746       10.5
Clock gates                          0.259          0.069                         0.328       0.4
Clock dummy loads                    0.286          0.002                         0.289       0.3
Clock delay cells                    0.000          0.000                         0.000       0.0
Registers, internal                  13.252                                       13.252      15.9
Registers, switching                                0.768                         0.768       0.9
Hold delay cells                     0.217          0.109                         0.325       0.4
Combinational, lanes                 1.540          3.093                         4.633       5.6
Combinational, crossbar              0.329          1.097                         1.426       1.7
Combinational, limiter               0.218          0.367                         0.585       0.7
Combinational, curves and linearize  0.225          0.445                         0.670       0.8
Combinational, other units           0.360          0.773                         1.132       1.4
Combinational, unassigned            0.000          0.000                         0.000       0.0
Spare cells                          0.712          0.000                         0.712       0.9
Tie and physical cells               0.000          0.000                         0.000       0.0
Leakage, all cells                                                  0.012         0.012       0.0
Sum                                  70.599         12.683          0.012         83.294      100.0
===================================  =============  ==============  ============  ==========  =========

Every SRAM figure rests on the kit's typical SRAM Liberty only and is an
estimate. The SRAM read energy is the Liberty's A_CLK rise power with MEN and
REN high and WEN low, and every node bank and every curve table reads once per
pixel:

=====================================  =========  =====  =============  =============  =====
Instance                               Read (pJ)  Reads  Expected (mW)  Measured (mW)  Ratio
=====================================  =========  =====  =============  =============  =====
``banks/g_bank[0].bank/macro``         68.8967    9600   7.908          7.900          0.999
``banks/g_bank[1].bank/macro``         68.8967    9600   7.908          7.900          0.999
``banks/g_bank[2].bank/macro``         68.8967    9600   7.908          7.899          0.999
``banks/g_bank[3].bank/macro``         68.8967    9600   7.908          7.900          0.999
``banks/g_bank[4].bank/macro``         68.8967    9600   7.908          7.899          0.999
All 5 RM_IHPSG13_1P_512x64_c2_bm_bist             48000  39.538         39.497         0.999
``curves/g_table[0].curve/macro``      14.1920    9600   1.629          1.631          1.001
``curves/g_table[1].curve/macro``      14.1920    9600   1.629          1.631          1.001
``curves/g_table[2].curve/macro``      14.1920    9600   1.629          1.631          1.001
``curves/g_table[3].curve/macro``      14.1920    9600   1.629          1.630          1.001
All 4 RM_IHPSG13_1P_256x16_c2_bm_bist             38400  6.516          6.523          1.001
=====================================  =========  =====  =============  =============  =====

The window holds 9,614 pclk cycles for 9,600 reads, and the SRAMs lie within
0.1% of the estimate. Streaming power is therefore 55% SRAM reads, 20% clock
tree, gates and dummy loads, 17% register clock pins and internal power and
8% combinational logic.

Findings
--------

- Seven clock buffers that the first ECO round added
  (``eco_clock_leaf_buffer_*``) drive nothing but antenna diodes on pclk and
  slot-clock tree nets. The clock-leaf repair of ``flow/clock_repair.tcl``
  leaves clock cells and macros out of its loads, but not antenna cells,
  which the router had put on those nets. They cost 0.031 mW and are counted
  with the dummy loads. The layout of 1.0 is kept, so they stay.
- The 139 spare flops run ungated on pclk leaves at about 5.1 uW each,
  0.71 mW in all, more than the 111 clock gates together.
- The activity comes from a simulation without cell delays, so glitch power
  is not in any figure here (sign-off note).

Hand-off constraints
--------------------

The views of each stepping now hold one SDC for each mode and corner, with
the port budgets as plain delays against the stepping's mean clock arrival
(``flow/handoff_sdc.py``). In the release run ``make views`` and ``make
a1-views`` read all twelve in a plain OpenSTA session (read_liberty,
read_verilog, link_design, read_sdc, check_setup) without a warning or an
unconstrained endpoint, and timed every port path of the views' netlist and
parasitics under both sets of constraints. They refused a file with a
missing port, one without ink output delays and one with a pclk arrival
0.2 ns late.

.. list-table:: Mean clock arrival in the hand-off SDC (ns) and the largest port-path slack difference to the sign-off constraints, release run
   :header-rows: 1

   * - stepping
     - corner
     - pclk
     - hclk
     - largest difference, func (518 endpoints) and shift (504)
   * - A0
     - slow
     - 2.5780
     - 0.5229
     - 0.1 ps, 0.1 ps
   * - A0
     - typical
     - 1.6058
     - 0.3227
     - 0.1 ps, 0.1 ps
   * - A0
     - fast
     - 1.0598
     - 0.2110
     - 0.1 ps, 0.1 ps
   * - A1
     - slow
     - 2.5783
     - 0.5229
     - 0.1 ps, 0.1 ps
   * - A1
     - typical
     - 1.6060
     - 0.3227
     - 0.1 ps, 0.1 ps
   * - A1
     - fast
     - 1.0599
     - 0.2110
     - 0.1 ps, 0.1 ps

The arrivals are measured on the views' netlist with the flow's parasitics,
so they differ by about 1 ps from the sign-off's own (2.579 ns for pclk at
the slow corner in record 11). A -max delay takes the arrival with the late
derate of 1.05 and a -min delay with the early derate of 0.95, as the sign-off
timing does at its reference register, which lies within 0.2 ps of the
mean.

Layout
------

The layout is that of release 1.0. A rebuild of the 1.0 release commit
0272dbb (``make finish a1-eco`` in a fresh clone at the same thread counts)
gave final DEF files of A0 and A1 that are identical, byte for byte and
header included, to those of the release run, and so are the DEF files of the
build of 5dc9140 that gave the record. No input of the flow changed between
0272dbb and 6eaff9e. The commits between them touch the bench, the limits
file's power window, the records and the documents, and the rules of the
views, which now write the hand-off SDC from the final database and write
nothing into it.
