Maximum streaming power of release 1.0.1
========================================

The sign-off measures power only on the workload run, whose smooth gradients
read nearly the same node words pixel after pixel. The chip sizes its grid
and package for four engines at their largest streaming power, so we measured
that power ourselves on two streams that toggle the read data, the crossbar
slots and the multiplier operands far more, and took the static IR drop of
each. ``make max-power`` runs the whole method (``scripts/max_power.py``,
``scripts/max_power.tcl``). The inputs were the final database, netlist and
typical SPEF of the release 1.0.1 run of commit 6eaff9e (record 12), read
from a copy. The figures below are the 'before' figures of the release 1.1
power work.

Every figure here rests on the typical corner alone, with the kit's typical
SRAM Liberty, and is an estimate.

Method
------

- The bench ``power_streams_tb`` (``tb/power_streams_tb.sv``) loads the
  tables of one case over AHB as the workload run does, sets ENABLE and
  streams pixels at one per cycle with ink_ready high. ``+stream=noise``
  draws every channel from a fixed xorshift32 sequence, ``+stream=alternate``
  sets every channel to 0, then 255, then 0 on each pixel, and
  ``+stream=workload`` replays the workload case's own 9,600 pixels. The two
  new streams run 10,000 pixels each.
- Noise and alternate use the tables of the random case. Its node words are
  independent random words, so two reads of one bank differ in about half of
  their 60 ink bits, while neighbouring nodes of the workload differ only in
  low bits. Its curves also send neighbouring codes to unrelated grid cells.
- Verilator simulates the final netlist with the Liberty cell models of the
  scan flush check and the kit's functional SRAM models, and writes a VCD
  from the first accepted pixel to the last ink. A counter bound to each SRAM
  counts its reads in the same window.
- OpenROAD reads the typical Liberty, the final database, the typical SPEF
  and the func constraints with propagated clocks, then the VCD under scope
  ``power_streams_tb/dut``. It writes report_power, a per-instance table and
  the static IR drop of each rail from analyze_power_grid, fed from the
  TopMetal1 supply pins with the resistances of the technology LEF.
- The script fails on a missing file, a bench line or report line it cannot
  read, an empty VCD or one whose span is not the window, a stream that took
  more cycles than pixels, an unannotated pin, or a pin that report_power
  prices without activity.

Calibration on the workload
---------------------------

Our workload stream opens and closes the window at the same edges as the
sign-off's run (839,597.850 to 923,239.650 ns), and the figures agree:

.. list-table:: Workload, A0, typical corner (mW)
   :header-rows: 1

   * - figure
     - sign-off, record 12
     - make max-power
   * - total
     - 83.29
     - 83.29
   * - internal, switching, leakage
     - 70.60, 12.68, 0.012
     - 70.60, 12.68, 0.012
   * - sequential, combinational
     - 14.74, 8.78
     - 14.73, 8.78
   * - clock network, macros
     - 13.76, 46.02
     - 13.76, 46.02

Over the 335,908 instances the two per-instance tables sum to 83.2937 and
83.2928 mW. Sorted into SRAMs, clock gates, registers, the SRAM read-data
logic and the rest, no class differs by more than 0.002 mW. The static IR
drop differs, because the sign-off uses its own layer resistances and
sources: 0.12% VDD and 0.13% VSS here against its 0.102% and 0.067%.

Three faults of the method showed up on the way there:

- Clock tree cells named after a net keep an escaped divider in the database
  (``clkbuf_0_banks\/g_bank\[0\].capture_clk``), and read_vcd finds such a
  cell only by that name once it also holds an index. Verilator writes the
  plain name, and 1,188 pins of 594 buffers were left unannotated. The Tcl
  now renames those scopes in a copy of the VCD header. Seven cells named
  ``_06_`` to ``_12_`` (20 pins) were missing because Verilator leaves names
  with a leading underscore out of the trace, so it runs with
  ``--trace-underscore``.
- The output buffer starts from a random state before reset, so the bench
  counted one ink before any pixel went in and closed the window one cycle
  early (923,230.950 ns). Inks now count only once a pixel is in.
- OpenSTA takes the activity of a pin only where its propagation from the
  ports, the register outputs and the clock gates reaches it. An SRAM output
  is none of these, because the kit's views time A_DOUT from A_CLK with a
  rising_edge arc alone. The read data, the curve data as it feeds the sort
  logic, and every pin up to the next registers, 1,897 pins on 794 cells,
  were priced at zero activity although the VCD annotated them, and
  report_activity_annotation counted them as annotated. The script now writes
  power-only copies of both SRAM views with a combinational arc from A_MEN to
  A_DOUT (same tables), which the propagation follows to the outputs and
  their VCD activity. A_DOUT stays out of the clock network, and no power
  table changes. Pins left without activity are now listed and fail the run.

.. list-table:: Workload power while the method was fixed
   :header-rows: 1

   * - run
     - unannotated pins
     - pins priced without activity
     - total (mW)
   * - plain VCD scopes, no underscore names, kit SRAM views
     - 1,208
     - not counted
     - 82.9
   * - scopes renamed, underscore names traced, kit SRAM views
     - 0
     - 1,897
     - 82.94
   * - SRAM views with the A_MEN arc
     - 0
     - 0
     - 83.29

The standard-cell Liberty is the flow's own typical view, which the sign-off
also reads. The kit's newer revision of the same library gives 83.89 mW on
the workload (+0.7%). Before the first power run we also ran the locked bench
on a Verilator build of the same netlist with the same cell and SRAM models
(``+test=workload`` and ``+test=backpressure``). Both gave BENCH PASS, with
every ink as expected.

Streams on the 1.0.1 database
-----------------------------

.. code-block:: text

    alternate, report_power
    Sequential           2.4315e-02 2.6188e-03 3.0044e-06 2.6936e-02  24.6%
    Combinational        7.5717e-03 1.5137e-02 6.3631e-06 2.2715e-02  20.7%
    Clock                7.7470e-03 6.0120e-03 1.0233e-06 1.3760e-02  12.6%
    Macro                4.6035e-02 1.0643e-04 2.1782e-06 4.6143e-02  42.1%
    Total                8.5667e-02 2.3874e-02 1.2569e-05 1.0955e-01 100.0%
    alternate, analyze_power_grid
    Net              : VDD
    Worstcase IR drop: 2.46e-03 V
    Percentage drop  : 0.21 %
    Net              : VSS
    Worstcase IR drop: 1.51e-03 V
    Percentage drop  : 0.13 %

.. list-table:: Streaming power and static IR drop, A0, typical corner, make max-power
   :header-rows: 1

   * - figure
     - workload
     - noise
     - alternate
   * - tables
     - workload
     - random
     - random
   * - pixels, window
     - 9,600 in 9,614 cycles
     - 10,000 in 10,014 cycles
     - 10,000 in 10,014 cycles
   * - total
     - 83.29 mW
     - 108.00 mW
     - 109.55 mW
   * - internal, switching, leakage
     - 70.60, 12.68, 0.012 mW
     - 83.76, 24.23, 0.013 mW
     - 85.67, 23.87, 0.013 mW
   * - sequential, combinational
     - 14.73, 8.78 mW
     - 24.88, 23.23 mW
     - 26.94, 22.71 mW
   * - clock network, macros
     - 13.76, 46.02 mW
     - 13.76, 46.13 mW
     - 13.76, 46.14 mW
   * - reads per pixel, each node bank and curve table
     - 1.000
     - 1.000
     - 1.000
   * - IR drop, VDD
     - 0.12% (1.45 mV) at hold10150
     - 0.26% (3.14 mV) at sort/_280_
     - 0.21% (2.46 mV) at wire6906
   * - IR drop, VSS
     - 0.13% (1.54 mV) at clkbuf_leaf_18_pclk
     - 0.15% (1.81 mV) at clkbuf_leaf_18_pclk
     - 0.13% (1.51 mV) at clkbuf_leaf_18_pclk

The maximum streaming power of the 1.0.1 database is 109.55 mW, on the
alternating stream, 32% above the workload. The IR drop at that figure is
0.21% VDD and 0.13% VSS.
The noise stream draws 1.5 mW less but gives the larger VDD drop, 0.26%, at
a NAND of the sort logic. Every figure stays far inside the specification's
3% per rail.

Each bank and curve table reads once per pixel in all three streams, because
1.0.1 has no read skip, and the kit's Liberty gives one read energy whatever
the data, so the SRAMs and the clock network draw the same in every stream.
The extra 26 mW of the alternating stream lies in the data path:

.. list-table:: Power by unit, from the per-instance tables (mW)
   :header-rows: 1

   * - cells
     - workload
     - noise
     - alternate
   * - ink lanes
     - 8.75
     - 16.67
     - 17.60
   * - node bank registers and logic
     - 3.16
     - 7.14
     - 7.59
   * - crossbar
     - 2.33
     - 5.85
     - 5.46
   * - output curves (linearize)
     - 1.97
     - 5.16
     - 5.17
   * - input, curve, sort and vertex stages
     - 2.21
     - 4.17
     - 4.57
   * - limiter, output buffer, configuration and synchronizers
     - 2.68
     - 3.32
     - 3.39
   * - cells outside the units (flow buffers, hold cells, spares)
     - 2.86
     - 6.24
     - 6.32
   * - SRAMs
     - 46.02
     - 46.13
     - 46.14
   * - clock tree cells and gates
     - 13.31
     - 13.31
     - 13.31

The clock row holds the cells that the tree builder named and every clock
gate. Clock buffers inside a unit, such as those at the SRAM clock pins, are
counted with their unit.

Runtimes
--------

``make max-power`` took 19 min 19 s: 248 s for the Verilator build of the
netlist (4 jobs), 11 to 13 s for each simulation (VCDs of 1.20, 1.19 and
0.43 GB), and 341, 318 and 214 s for the OpenROAD power and IR runs of noise,
alternate and workload (4 threads). ``make max-power-fails`` refused a
missing SPEF and a scope that matches nothing in the VCD (168,618 pins
unannotated) in 47 s with the simulator already built.

Not run and open
----------------

- The simulation has no cell delays, so glitch power is in no figure here.
  The multipliers of the noise stream will glitch in silicon, and the true
  maximum lies above these figures by an amount we have not measured.
- Only the typical corner was analysed, the IR drop is static only, and
  electromigration was not checked.
- A1 was not run. Its change is six lanes of spare gates and one flag, so its
  figure should lie within about 0.1 mW of A0's, as on the workload.
- The release 1.1 database does not exist yet. Its read skip will save little
  on these streams, because noise repeats a bank word in about 0.3% of pixels
  and the alternating stream changes every channel on every pixel.
