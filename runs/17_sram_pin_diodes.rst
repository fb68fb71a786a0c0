Antenna diodes at the SRAM pins
===============================

The GDS of release 1.2 broke the kit's antenna rule on three SRAM address
nets, in A0 and A1 alike, once the metal and gates inside the SRAMs are
counted:

.. list-table:: Release 1.2, cumulative ratio on Metal3 (limit 200)
   :header-rows: 1

   * - pin
     - net
     - ratio
   * - ``banks/g_bank[1].bank/macro/A_ADDR[4]``
     - ``banks/g_bank[1].bank/net7071``
     - 250
   * - ``banks/g_bank[3].bank/macro/A_ADDR[1]``
     - ``banks/g_bank[3].bank/net6926``
     - 239
   * - ``banks/g_bank[3].bank/macro/A_ADDR[0]``
     - ``banks/g_bank[3].bank/net6928``
     - 235

The flow's check_antennas and the sign-off's antenna check passed that
layout. The SRAM LEF gives each input's own gate area and a partial metal
area on Metal2, but the ratio of the macro's inner wiring (ANTENNAMAXAREACAR
up to 70 on the address pins) is not added to the route's by the flow's
check, and the sign-off reads the SRAMs as black boxes. The kit's antenna
deck as shipped counts a diode or driver that any metal joins, so it passes
most of these nets too.

Fix
---

``flow/macro_diodes.tcl`` gives every SRAM input that a cell drives, and
every gate that an SRAM output drives, an sg13g2_antennanp on the free site
nearest its pin. SRAM pins take the nearest rows outside the 10 um halo,
gate pins their own row or the two next to it. The diodes are fixed while
the other cells are legalized around them, and a gate that the legalizer
moves away gets its diode placed again. This runs in the global-route stage
after the last repair that can buffer a net, and again in each ECO round,
where a hold buffer may take a pin off its diode's net. Finish and the A1
ECO stop on a pin without a diode within 25 um. Tied SRAM inputs (BIST pins,
byte masks, A_DLY) have a tie cell of their own beside the pin and get no
diode.

In the global-route stage of the release run: 881 pins (497 SRAM inputs, 384
read-register gates), every diode within 24.8 um. The first ECO round added
2 more: one on bank 2's A_DIN[12], which a hold delay cell (``hold10124``)
had taken off its diode's net, and one beside
``banks/g_bank[3].captured[2]``, which the global-route stage's own diode
repair had pushed over 25 um from its diode. Global route with the diodes
gave setup +0.204 ns and fast-corner hold +0.066 ns (release 1.2: +0.207 and
+0.080 ns), and check_antennas found no violation.

Check
-----

``scripts/check_antenna.py`` (``make check-antenna``, ``make
check-antenna-a1``) writes a run-time copy of the kit's antenna deck in which
a diode or driver sets a layer's ratio to zero only where that layer or a
lower one joins it to the gate, and applies the limit without diode
everywhere else. It runs the copy on the whole GDS, SRAM layouts included,
and fails on every marker except an Ant.b ratio of 220 or less, which it
lists as one that may stand. A deck whose edit points are not each found
once, a klayout failure or a missing report fails it. ``make signoff`` runs
it on both steppings beside the other checks.

The self-test (``make check-antenna-selftest``, in ``make ci``) draws one
0.25 um2 gate carried up to Metal3:

.. list-table:: Self-test cases
   :header-rows: 1

   * - case
     - ratio on Metal3
     - verdict
   * - 100 um of Metal3
     - 168.8
     - pass
   * - 200 um of Metal3
     - 328.8
     - fail
   * - 126 um of Metal3
     - 210.4
     - pass, listed as standing
   * - 200 um, diode joined by Metal2
     - 0
     - pass
   * - 200 um, diode joined only by Metal4
     - 328.8
     - fail

On the release 1.2 layout, rebuilt from a fresh clone of 57da59d with
``make finish`` at the default thread counts (setup +0.562 ns as in record
16), the check failed as it must:

.. code-block:: text

    Ant.b_Metal3 at 1199.43 1155.43 um, ratio 248.8     (bank 1, at A_ADDR[4])
    Ant.b_Metal3 at 1188.21 171.59 um, ratio 238.0      (bank 3, at A_ADDR[1] and A_ADDR[0])
    Ant.b_Metal3 at 1188.21 165.82 um, ratio 234.1
    ANTENNA FAIL: strict deck on unimak_cse of .../base12_a0.gds (119 report categories), 30 markers over the limit, 58 between 200 and 220

The 30 markers are the gates of those three nets, two each, on Metal3 and
every layer above, and the 58 standing ones lie on nets of banks 0, 2 and 3
at 202.9 to 215.1. The markers lie inside the banks, where the address and control pins
enter. The run took 19 min 55 s (8 threads).

The first ``make ci`` of 8f894f5 failed the self-test: the deck takes a
relative report path from the input's folder, so no report was found.
2ef6915 passes absolute paths.

Release run
-----------

``make signoff`` in a fresh clone of 8f894f5 with an empty build folder,
FLOW_THREADS=8 BACKEND_THREADS=12 JOBS=7; the clone was brought to 2ef6915
(the check's paths only) before its checks ran. 199 min 1 s, with CI, an
early run of the antenna check and another build beside it for much of the
time.

.. code-block:: text

    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=44077 cell_area_um2=7.1521e+05 wire_length_um=2.8128e+06 power_mw=43.133
             setup_slack_ns=0.51309 hold_slack_ns=0.074656 ...
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... power_mw=43.176 setup_slack_ns=0.51309 hold_slack_ns=0.074741 ...
    ANTENNA PASS: strict deck on unimak_cse of build/flow/6_final.gds (31 report categories), 0 markers over the limit, 0 between 200 and 220
    ANTENNA PASS: strict deck on unimak_cse of build/a1/flow/6_final.gds (31 report categories), 0 markers over the limit, 0 between 200 and 220

Each strict deck run took about 22 minutes (4 threads). The record check
passed on both: every figure is within its tolerance of runs/signoff.csv,
which still holds the release 1.2 figures.

Own checks, A0 then A1, all passed:

- antenna (strict deck): 0 markers on either GDS;
- scan flush: 17 chains, 3,844 cells, longest 231, each flushed in its
  defined length (A0 and A1);
- four-state reset: 0 unknown of 396 samples, RTL and netlist (A0 and A1);
- spares: 3.36% of 715,206 um2 of standard cells, 279 groups, farthest cell
  68.7 um from a group (a diode, ``macro_diode_185``);
- utilization 56.93% at placement (unchanged, since the diodes come after
  placement);
- TopMetal2: no shape; fraction copies 72 and select copies 25;
- A0/A1 layers: 8 base layers identical, Metal1 to Metal5 and Via1 to Via4
  changed; the comparison refused a GDS with a moved cell;
- hand-off SDC: 12 files read silently, port-path slacks
  within 0.2 ps of the sign-off's, and the three bad files refused.

.. list-table:: Release 1.2 against this run (A0, sign-off unless marked)
   :header-rows: 1

   * - figure
     - release 1.2 (record 16)
     - this run
   * - global route, after repair (flow)
     - +0.207 ns setup, +0.080 ns hold
     - +0.204 ns setup, +0.066 ns hold
   * - routed, before the ECO (flow)
     - +0.567 ns setup, -0.003 ns hold
     - +0.512 ns setup, +0.019 ns hold
   * - setup, slow corner
     - +0.562 ns
     - +0.513 ns
   * - hold, fast corner
     - +0.080 ns
     - +0.075 ns
   * - port skew
     - 0.402 ns
     - 0.387 ns
   * - streaming power, typical
     - 43.128 mW (A1 43.169)
     - 43.133 mW (A1 43.176)
   * - maximum streaming power (estimate, ``make max-power``)
     - 102.77 mW alternating, 101.68 mW noise
     - 102.79 mW alternating, 101.74 mW noise
   * - standard-cell area
     - 710,546 um2
     - 715,206 um2 (antenna diodes 1,008 cells, 5,487 um2)
   * - wire length
     - 2,804,420 um
     - 2,812,757 um
   * - static IR drop
     - 0.086% VDD, 0.053% VSS
     - 0.087% VDD, 0.053% VSS
   * - A1 reserve on the zeroing paths
     - 5.258 to 5.759 ns
     - 5.207 to 5.731 ns
   * - strict antenna deck, markers
     - 3 nets over 200 (reported ratios 235 to 250)
     - 0

The worst setup path is now the read of curve table 2
(``curves/g_table[2].curve/macro`` A_DOUT[10] to ``sort/rank[4]``), and the
least hold slack is on the port path from scan_in[9] to the scan input of
``registers/limit[8]``. The diodes beside the read registers load the SRAM
outputs by one diode pin each. The legalization around the fixed diodes
moved no cell more than 28.2 um, and the second pass, for 4 read registers
that had moved away from their diodes, no cell more than 7.6 um. ``make
power-breakdown``, ``make
clock-tree-report``, ``make max-power`` and ``make integration-figures`` were
run on this build, and the README, the specification and the integration
notes carry their figures. Clock tree: 968 cells, pclk insertion mean 2.494,
1.530 and 0.986 ns slow, typical and fast, worst register clock-pin slew
0.198 ns slow. The SRAM clock leads its address and write-data registers by
0.923 ns or more and its enable registers by 0.575 ns or more.

Release
-------

The same clone at 2ef6915 ran ``signoff run --release`` on both steppings
(own output folders, side by side, 4 cores each, 35 minutes):

.. code-block:: text

    signoff run --release (2ef6915, build of 8f894f5)
    SIGNOFF PASS unimak_cse: 30 passed; not applicable: frozen, rebuilt, levels, faults      (release true, nothing not run)
    SIGNOFF PASS unimak_cse_a1: 31 passed; not applicable: rebuilt, levels, faults           (release true, nothing not run)

Coverage 99.27% of lines (544 of 548) and 99.25% of branches (265 of 267),
mutants 100% and control 100% by the design's own bench (90 and 98 set aside
by rule). The kit's extra rules were left out by the command, as for any
release of over 10,000 cells, and density was not checked. The command
refuses ``--record`` together with ``--release``, and no separate recording
run was made, so runs/signoff.csv keeps the release 1.2 figures, within whose
tolerance every figure of this run lies.

Open, as in record 16: the A1 ECO has no DRC repair stage; the sign-off's
DRC runs without density and the extra rules; the SRAM clock lead over the
enable registers is 0.575 ns (0.8 ns over address and write-data registers
holds, 0.923 ns or more); glitch power is not counted and the SRAM power
rests on the typical Liberty only; the bound read-skip checks do not count
at a release. New: the strict antenna check runs only on a finished GDS, and
the A1 ECO cannot add a diode if a metal change ever took an SRAM pin off its
diode's net.
