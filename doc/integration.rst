============================
Unimak-CSE integration notes
============================

Unimak-CSE is the six-ink color separation engine of the press controller. The
chip carries four instances of ``unimak_cse``, one per head segment, each
hardened flat on IHP SG13G2 as one hard block with nine SRAMs inside. The
block is delivered in two steppings. A0 is the frozen design. A1 is a
metal-only change of A0 that sets inks under 4 codes to 0, makes
STATUS.LIMITED sticky and reads ID.REV as 1. Both steppings have the same
outline, pins and supply straps, so the chip top places either GDS in the same
place, and each GDS goes with the timing views of its own stepping. What is
seen at the ports and registers is given in *Unimak-CSE interface*, and the
design in *Unimak-CSE specification*.

Measured figures come from the build of commit 8f894f5
(runs/17_sram_pin_diodes.rst). That build took A0 from synthesis to GDS,
then A1 as a metal-only change of A0's final database, wrote the views of both
and ran the sign-off command on each. The figures are taken from the two final
databases, from the views written from them and from the sign-off reports, and
they are A0's unless A1 is named. ``make integration-figures`` prints every
one of them with the report or session that gave it. In this build A0 meets
setup at the slow corner with +0.513 ns and hold at the fast corner with
+0.075 ns, port skew is 0.387 ns against the limit of 0.5 ns, and A1 gives the
same figures within 0.002 ns.

Both steppings are signed off: the sign-off command passed every check on each
(SIGNOFF PASS). What remains open is listed under Open points.

Outline and pins
================

The die is 2,093.76 x 1,315.44 um, and the core is 2,078.40 x 1,300.32 um with
its lower left corner at (7.68, 7.56) um. Signal pins sit on the west, east
and north edges, and the south edge has none. Each edge holds its pins in
order at a fixed pitch, each bus from bit 0 upwards, running south to north on
the west and east edges and west to east on the north edge.

.. list-table:: Signal pins, abstract of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst)
   :header-rows: 1
   :widths: 9 45 7 9 9 21

   * - Edge
     - Ports in order
     - Pins
     - Layer
     - Pitch
     - Pin centres, die coordinates
   * - west
     - pix_valid, pix_ready, pix_data, pix_eol, pix_eop
     - 36
     - Metal3
     - 1.26 um
     - y = 635.88 to 679.98 um
   * - east
     - ink_valid, ink_ready, ink_data, ink_eol, ink_eop
     - 64
     - Metal3
     - 2.52 um
     - y = 578.34 to 737.10 um
   * - north
     - hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready,
       hrdata, hreadyout, hresp, pclk, presetn, test_mode, scan_en, scan_in,
       scan_out
     - 130
     - Metal2
     - 3.36 um
     - x = 1,601.76 to 2,035.20 um

The west and east pins are centred on the core's mid-height. The west pins
face the channel between the curve tables, and the east pins face the output
buffer. The north pins lie over the east region, which has no macros and
starts at x = 1,596.64 um. hclk is the first north pin (x = 1,601.76 um) and
pclk stands at x = 1,910.88 um. Pin shapes are 0.6 x 0.3 um on Metal3 and
0.3 x 0.6 um on Metal2, at the die edge.

Inside the block, signals are routed on Metal2 to Metal5, the rows have Metal1
rails, and the grid uses Metal5 and TopMetal1. The abstract is written by
``write_abstract_lef -bloat_occupied_layers`` and blocks Metal1 to TopMetal1
over the whole block, apart from a strip of 6.93 um along the south edge in
which the GDS holds no shape of the block. The chip therefore crosses the
block on TopMetal2 only.

Every SRAM input that a cell drives, and every gate that an SRAM output
drives, has an antenna diode within 25 um of its pin, because the kit's
antenna rule counts the gates and metal inside the SRAMs. The kit's antenna
deck made strict, in which a diode protects a layer only where that layer or
a lower one joins it, found no marker on the A0 or the A1 GDS of the build
of commit 8f894f5 (``make check-antenna``, runs/17_sram_pin_diodes.rst). The
abstract carries no antenna figures, so a chip-level antenna check must read
the block's GDS to see the gates behind the block's pins.

Power
=====

The supply pins of the block are its vertical TopMetal1 straps, each pin the
full length of its strap.

.. list-table:: Supply pins, abstract of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst)
   :header-rows: 1

   * - Net
     - Pins
     - Layer
     - Width
     - Pitch
     - West edge of the first strap
     - Extent
   * - VDD
     - 41
     - TopMetal1
     - 2.2 um
     - 50.4 um
     - x = 42.78 um
     - y = 7.34 to 1,308.10 um
   * - VSS
     - 42
     - TopMetal1
     - 2.2 um
     - 50.4 um
     - x = 18.58 um
     - y = 7.34 to 1,308.10 um, and 6.93 to 1,308.51 um on the 10 straps
       from x = 1,631.38 um eastwards

A VSS strap and the VDD strap east of it are 22.0 um apart, so the two nets
alternate every 25.2 um. Inside, the straps reach the Metal1 rails, and over
each SRAM horizontal Metal5 straps cross the macro's vertical Metal4 supply
stripes and connect up to TopMetal1. The SRAM array supply (VDDARRAY!) joins
VDD inside the block. The block draws nothing on TopMetal2 or TopVia2. The A0
and A1 GDS of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst)
hold no shape on either layer (KLayout, layers 134 and 133), and the project's
TopMetal2 check passed on both.

The chip joins the block from its own TopMetal2 grid. We expect TopMetal2
straps running east to west across the block, each dropping TopVia2 onto the
TopMetal1 pins of its net. A TopVia2 is 0.90 um square and needs 0.50 um of
TopMetal1 around it (TV2.a and TV2.c), so one column of vias fits on a 2.2 um
pin.

The chip's TopMetal2 over and near the block must keep rule TM2.bR of *IHP
SG13G2 Open Source Layout Rules* (Rev. 0.4, section 5.25 TopMetal2). Where at
least one of two TopMetal2 lines is wider than 5.0 um and they run side by side
for more than 50.0 um, they must be at least 5.00 um apart. Straps that cross
the block run side by side for its whole width of 2,094 um, so the rule binds
every such pair that includes a strap wider than 5.0 um, and so do the chip's
rings and their joints next to the block. Other TopMetal2 lines keep TM2.b
(2.00 um). The kit's KLayout deck checks TM2.bR as a recommended rule, which
runs by default and is left out by ``--precheck_drc`` or ``--no_recommended``,
so the chip's DRC must run with recommended rules on. The rule is not checked
inside IND regions.

The specification gives the block a static drop of at most 3% per rail, VDD
and VSS each, from its TopMetal1 pins to every cell and SRAM supply pin. The
drops of the two levels add, so the chip must bring the supply to the block's
pins within the rest of the chip's budget. The sign-off analysis holds every
TopMetal1 pin at the supply along its whole length. The drop along a pin
between the chip's TopVia2 rows is therefore part of the chip's share.

.. list-table:: Static IR drop at the typical corner while pixels stream, sign-off of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst), 43.13 mW
   :header-rows: 1

   * - Rail
     - Limit
     - Measured
     - Worst place
   * - VDD
     - 3% (36 mV)
     - 0.087% (1.047 mV)
     - a buffer on a register's output net (``wire9497``), pin at
       (784.8, 593.0) um
   * - VSS
     - 3% (36 mV)
     - 0.053% (0.633 mV)
     - a clock leaf buffer below a pclk clock gate
       (``gate_leaf_buffer8451``), pin at (830.6, 521.9) um

The sign-off of A1 gave the same drops at the same cells. Release 1.0.1 gave
0.102% on VDD and 0.067% on VSS at its streaming power of 83.29 mW.

Operating power
===============

The block draws 43.1 mW while pixels stream at one per pclk cycle, at the
typical corner (1.20 V, 25 C) in func mode. This is the sign-off's figure
over the window from the workload's first accepted pixel to its last ink,
on the final netlist with extracted parasitics (build of commit 8f894f5,
runs/17_sram_pin_diodes.rst). A1 draws 43.18 mW. The figure depends on the
image, because a node bank or curve table is read only when its word or
channel differs from the pixel before. Over the workload's 9,600 pixels each
bank is read 1,778 to 1,991 times and each curve table 8,046 to 8,829 times.
The release 1.0 figure of 10.19 mW is the average over the whole workload
run, which loads its tables for 91% of its length. It is an upper bound on
the power while tables load with pclk running, and it is not the operating
power.

.. list-table:: A0 power by class while pixels stream, typical corner (``make power-breakdown`` on the build of commit 8f894f5, runs/17_sram_pin_diodes.rst)
   :header-rows: 1

   * - Class
     - Power
     - Share
   * - node bank reads, five 512x64 SRAMs (estimate)
     - 8.04 mW
     - 18.6%
   * - curve table reads, four 256x16 SRAMs (estimate)
     - 5.81 mW
     - 13.5%
   * - clock tree above the clock gates
     - 2.88 mW
     - 6.7%
   * - clock tree below the clock gates
     - 2.77 mW
     - 6.4%
   * - clock gates (the tree has no dummy loads or delay cells)
     - 0.72 mW
     - 1.7%
   * - registers, internal power with the clock pin
     - 13.13 mW
     - 30.4%
   * - registers, output switching
     - 1.04 mW
     - 2.4%
   * - combinational logic and hold cells
     - 8.02 mW
     - 18.6%
   * - spare cells
     - 0.71 mW
     - 1.6%
   * - leakage
     - 0.012 mW
     - 0.0%

The SRAM rows rest on the kit's typical SRAM Liberty only and are estimates.
REN is held high outside table writes, so MEN alone starts an access and the
sign-off prices each read at MEN's duty. Each SRAM row is the Liberty's read
energy (68.9 pJ for a 512x64 read, 14.2 pJ for a 256x16 read) times the reads
counted from MEN's duty, plus 2.3 to 2.6% on the banks and 0.5 to 0.7% on the
curve tables. The remainder is mostly the clock-pin energy that the Liberty
gives for a cycle with REN high and MEN low, 0.354 pJ for a 512x64 bank. With
the reads priced from their counts alone the block draws 42.91 mW. Glitch
power is not counted, because the activity comes from a simulation without
cell delays.

The workload's smooth gradients keep many signals quiet and skip about four
bank reads in five, so the figure above is not the most the block can draw.
The maximum streaming power is measured on the same final database with the
same kind of analysis (typical corner, extracted parasitics, func mode) and
the activity of two further streams from ``tb/power_streams_tb.sv``, 10,000
pixels each on tables of random node words, in which nearly every pixel reads
every SRAM (``make max-power``).

.. list-table:: Streaming power (A0, typical corner, estimates, ``make max-power`` on the final database of the build of commit 8f894f5, runs/17_sram_pin_diodes.rst)
   :header-rows: 1

   * - Stream
     - Power
     - Static IR drop, VDD and VSS (flow's grid analysis)
   * - workload, the operating point
     - 43.13 mW
     - 0.53% and 0.10%
   * - noise, every channel random
     - 101.74 mW
     - 0.76% and 0.12%
   * - every channel alternating between 0 and 255
     - 102.79 mW
     - 0.98% and 0.24%

On the noise stream each SRAM is read on 99.6 to 99.8% of the pixels. The
workload figure of this analysis equals that build's sign-off figure to
0.01%. The flow's grid analysis puts its worst VDD drop at one buffer on a
register's output net (``wire9497``, sg13g2_buf_8) on every stream, and it is
not the sign-off's analysis, which gave 0.087% on VDD at the workload in that
build.

.. list-table:: Streaming power of the previous release, 1.0.1 (A0, typical corner, estimates, runs/13_max_power.rst)
   :header-rows: 1

   * - Stream
     - Power
     - Static IR drop, VDD and VSS (flow's grid analysis)
   * - workload, the operating point
     - 83.29 mW
     - 0.12% and 0.13%
   * - noise, every channel random
     - 108.00 mW
     - 0.26% and 0.15%
   * - every channel alternating between 0 and 255
     - 109.55 mW
     - 0.21% and 0.13%

The chip budgets its average power from the workload figure, 43.1 mW per
engine, and sizes its supply grid and package from the maximum streaming
power, 102.8 mW per engine (1.0.1: 109.6 mW), because a page of noise or hard
edges draws that for as long as it streams. Both figures rest on the typical
corner, and glitch power is not counted.

TopMetal1 covers 8.6% of the block's area in the A0 and A1 GDS of the build of
commit 8f894f5 (runs/17_sram_pin_diodes.rst) (KLayout), the block carries
no TopMetal1 fill, and the abstract blocks TopMetal1 for the chip. The global
TopMetal1 density of at least 25% (TM1.c, section 5.22) must therefore be
reached over the chip with the block at 8.6%. The sign-off DRC of that build
did not check density.

Clocks
======

.. list-table:: Clocks at the pins
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
   * - pclk
     - 8.70 ns
     - 40 ns
     - 0.26 ns
     - 0.05 ns
   * - hclk
     - 10.0 ns
     - 40 ns
     - 0.30 ns
     - 0.05 ns

Both clocks are used on their rising edge only and are asynchronous to each
other. Neither is divided or generated inside the block. Every crossing
between them lies inside the block and is bounded there by a set_max_delay of
8.0 ns.

.. list-table:: Clock insertion delay inside the block (ns), the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst)
   :header-rows: 1

   * - Corner
     - pclk, model min to max
     - hclk, model min to max
     - pclk, mean arrival
     - hclk, mean arrival
   * - slow, 1.08 V, 125 C
     - 0.791 to 2.594
     - 0.426 to 0.446
     - 2.491
     - 0.537
   * - typical, 1.20 V, 25 C
     - 0.483 to 1.599
     - 0.267 to 0.284
     - 1.529
     - 0.331
   * - fast, 1.32 V, -40 C
     - 0.312 to 1.040
     - 0.178 to 0.193
     - 0.985
     - 0.216

The model figures are the rising-edge min_clock_tree_path and
max_clock_tree_path of the three A0 Liberty views, and A1's views give the
same figures within 0.003 ns. The earliest pclk sink is an SRAM clock pin
(``banks/g_bank[1]``), because each SRAM clock is taken from the tree ahead of
the SRAM's input registers. In STA on A0's final database with the flow's slow
parasitics, every SRAM clock pin leads its earliest address or write-data
register by 0.923 to 1.446 ns, and its earliest enable register by at least
0.575 ns (``curves/g_table[2]``, write enable). The views are written without
a driver at the clock pins and without derate, and their clock tree paths are
scalars, so they do not follow the slew that the chip delivers.

The mean arrival is the figure written into the hand-off SDC of each corner
(``pclk_arrival`` and ``hclk_arrival``). It is the sign-off procedure's
average over the registers, with an sg13g2_buf_4 at the pin and 5% OCV, on the
views' netlist and parasitics. The sign-off command's own extraction gives
arrivals within 2.9 ps of it. In the same STA, a buf_4 at the clock pins alone
adds 0.20 ns to the mean pclk arrival and 0.10 ns to the mean hclk arrival at
the slow corner.

The port budgets below count from the mean arrival, so the chip should balance
its tree to it. A chip register that talks to the block should be clocked at
the same time as the block's registers, which is the mean arrival after the
edge at the block's clock pin. At the slow corner the registers on port
paths lie within 0.011 ns of the mean for hclk and within 0.387 ns for pclk,
against the sign-off limit of 0.5 ns. The pclk figure is set by bank 4's
memory enable register ``banks/g_bank[4].men``, which ink_ready reaches and
which is clocked early (2.106 ns against the mean of 2.494 ns), and none of
the 144 pclk port registers is over the limit. The port slacks below are
timed with these arrivals. We recommend a strong clock buffer close to each
clock pin, because a slow edge at the pin adds delay that the views do not
show.

Port budgets
============

The budgets are the time outside the block, counted from the mean clock
arrival at the block's registers, in which the chip must deliver an input or
take an output. The pixel, ink and AHB figures are the specification's
interface budgets. The test and reset ports take the default of the limits
file, 3.5 ns in and 3.9 ns out. The minimum delay outside is 0 on every port.
The constraints drive every input from an sg13g2_buf_4 and load every output
with 20 fF, and apply a 5% derate either way on cells and nets.

.. list-table:: Budgets outside the block in func
   :header-rows: 1
   :widths: 44 10 10 12 24

   * - Ports
     - Clock
     - Direction
     - Outside, max
     - Inside, at the slow corner
   * - pix_valid, pix_data, pix_eol, pix_eop
     - pclk
     - in
     - 3.5 ns
     - 8.70 - 3.5 - 0.26 = 4.94 ns
   * - pix_ready
     - pclk
     - out
     - 3.5 ns
     - 4.94 ns
   * - ink_valid, ink_data, ink_eol, ink_eop
     - pclk
     - out
     - 3.9 ns
     - 8.70 - 3.9 - 0.26 = 4.54 ns
   * - ink_ready
     - pclk
     - in
     - 3.9 ns
     - 4.54 ns
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - hclk
     - in
     - 5.0 ns
     - 10.0 - 5.0 - 0.30 = 4.70 ns
   * - hrdata, hreadyout, hresp
     - hclk
     - out
     - 5.0 ns
     - 4.70 ns
   * - scan_in[15:0], scan_en, test_mode
     - pclk
     - in
     - 3.5 ns
     - 4.94 ns
   * - scan_out[15:0]
     - pclk
     - out
     - 3.9 ns
     - 4.54 ns
   * - scan_in[16]
     - hclk
     - in
     - 3.5 ns
     - 10.0 - 3.5 - 0.30 = 6.20 ns
   * - presetn, hresetn
     - pclk, hclk
     - in
     - 3.5 ns
     - set_max_delay 8.0 ns
   * - scan_out[16]
     - hclk
     - out
     - 3.9 ns
     - 5.80 ns

scan_en and test_mode are held at 0 by case analysis in func, so their budget
times nothing. In shift every port has 10 ns outside. The AHB ports, hresetn,
scan_in[16] and scan_out[16] belong to hclk there, and the other ports to
pclk.

ink_ready and scan_out[11] have the least slack inside. ink_ready stops the
whole pipeline and crosses the die in one cycle to the hold copy at the west
edge and to the SRAM memory enables (MEN). scan_out[11] leaves from
``banks/g_slot_select[0].select[0]``, the last flop of chain 11. The chip must
keep within the 3.9 ns of each. The other ports have time to spare inside.

.. list-table:: Port paths with the least slack, A0 sign-off of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst), func
   :header-rows: 1

   * - Check
     - Corner
     - Slack
     - Path
   * - input setup
     - slow
     - 0.788 ns
     - ink_ready to ``banks/g_bank[3].men``
   * - output setup
     - slow
     - 0.846 ns
     - ``banks/g_slot_select[0].select[0]`` to scan_out[11]
   * - input hold
     - fast
     - 0.075 ns
     - scan_in[9] to the scan input of ``registers/limit[8]``
   * - output hold
     - fast
     - 0.108 ns
     - ``output_stage/ink_data[12]`` to ink_data[12]

The sign-off of A1 found the same paths within 5 ps. The resets are left out
of the table, because they are bounded by set_max_delay (section Resets).

The input hold path from scan_in[9] is also the least hold slack of the
block, 0.075 ns. Its input delay counts from the clock at the budget's
reference register (``registers/ink[4].knot[7].value[7]``, 0.937 ns at the
fast corner with the early derate), and the data reach the scan input of
``registers/limit[8]``, the first flop of chain 9, through one buffer at
1.031 ns. That flop is clocked at 0.995 ns, and the 0.05 ns hold uncertainty
and a library hold time of -0.089 ns leave 0.075 ns. The chip meets the hold
paths of every input as long as the input keeps the budget's minimum delay of
0 after the mean arrival.

The boundary arcs of the views are referenced to the clock pin and include the
insertion delay. At the fast corner the input hold arcs reach 0.728 ns after
the pclk pin (scan_in[9]), which lies under the 0.985 ns mean arrival, so a
chip that balances to the mean arrival meets them with no delay outside. A
chip that balances to the pin instead sees up to 0.728 ns of hold to fix on
those inputs.

The views carry no max_capacitance or max_transition on the block's pins, so
the chip's timer will not flag an overload. The chip should keep to the
conditions of the sign-off, which are a driver of at least sg13g2_buf_4
strength near each input pin and about 20 fF on each output. Input pin
capacitance in the slow view is at most 0.098 pF on the data inputs
(scan_in[10]), and pclk has 0.104 pF.

The hand-off SDCs hold the block's own constraints, one file for each mode
and corner. The sign-off constraints take the clock reference of the port
budgets from a procedure of the sign-off command, which a chip timing run
does not have. In the hand-off files each budget is instead a plain delay
against its clock, with the stepping's mean clock arrival at that corner as
a number (``pclk_arrival`` and ``hclk_arrival``). A -max delay takes the
arrival with the late derate of 1.05 and a -min delay with the early derate
of 0.95, which is how the sign-off timing applies its reference register.
The exceptions stay as they are, each with its reason. ``make views`` and
``make a1-views`` read every file in a plain OpenSTA session with only the
views and the kit (read_liberty, read_verilog, link_design, read_sdc and
check_setup), and fail on any warning, missing object or unconstrained
endpoint. The same step times every port path of the views' netlist and
parasitics under both sets of constraints, and fails if a slack differs by
more than the sign-off reference register's distance from the mean plus
2 ps. It also refuses a file that names a missing port, one that leaves the
ink outputs without a delay, and one whose pclk arrival is 0.2 ns late.

Resets
======

presetn resets the pclk domain and hresetn the hclk domain. Both are active
low, may be asserted asynchronously to both clocks, and are released through
synchronizers in their own domains, so the chip may release them at any time.
The chip must keep these rules.

- Each reset stays low for at least 4 pclk cycles plus 4 hclk cycles, which is
  74.8 ns at the func periods, with both clocks running. One figure serves
  both pins, alone and together.
- Where the two resets overlap, the length counts from the later of the two
  falling edges.
- At power-up both resets are asserted together for at least that length,
  because the power-up state of the configuration path is cleared only while
  both are low.
- While hresetn is low the AHB manager drives htrans IDLE and the interconnect
  holds hready high.
- The reset pins must be free of glitches, since any low pulse starts a reset.

presetn alone empties the pixel pipeline, and the pixels inside are lost while
the tables keep their contents. hresetn alone abandons the AHB transfer in
progress and leaves the pixels flowing. *Unimak-CSE interface*, section
Resets, gives the whole behaviour, and *Unimak-CSE specification*, section
Resets, derives the length.

Inside the block both pins are bounded by a set_max_delay of 8.0 ns with hold
left out, and the views give them setup arcs and no hold arcs. The A0 sign-off
of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst) gave 1.423 ns
of recovery slack at the slow corner, from presetn to the first stage of its
synchronizer. The chip can time the reset pins against those arcs or treat
them as asynchronous.

In shift both resets are held high so that the chains keep their contents. In
test_mode the reset synchronizers are bypassed and a reset acts directly, and
each reset must still stay low for at least 4 pclk plus 4 hclk cycles of the
clocks in use, with both clocks running.

Scan and test
=============

Every flop of the block is a scan flop (sg13g2_sdfrbp_1) on one of 17 chains.
Chain k runs from scan_in[k] to scan_out[k], and each scan_out port is driven
by a buffer of its own beside the chain's last flop. No chain crosses a clock
domain, so there are no lockup latches, and no chain ends on the first stage
of a synchronizer. The SRAMs are not on the chains, and their BIST pins are
tied off inside the block.

.. list-table:: Chains, scan report and flush check of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Load time at 40 ns
   * - 0 to 15
     - pclk
     - 230 or 231
     - 9.24 us for 231
   * - 16
     - hclk
     - 157
     - 6.28 us

The chains hold 3,844 flops, 139 of them spare flops. The longest chain has
231 flops against the specification's 250. The project's scan flush
simulation, in which half of each pattern is sparse ones in zeros, shifted
every chain through its defined length on the A0 and the A1 netlist of that
build.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Resets
     - Clocks
   * - func
     - 0
     - 0
     - free
     - 8.70 ns and 10.0 ns
   * - shift
     - 1
     - 1
     - both high
     - both 40 ns, each chain on its own clock
   * - capture
     - 1
     - 0
     - synchronizers bypassed, each low for at least 4 pclk plus 4 hclk
       cycles
     - as the tester gives them

While scan_en is high the clock gates pass the clock and the SRAMs see their
memory enable low. The shift constraints (``unimak_cse_shift.sdc``) set both
clocks to 40 ns, hold test_mode, scan_en, presetn and hresetn at 1 by case
analysis and give every port 10 ns outside. In the A0 sign-off of the build of
commit 8f894f5 (runs/17_sram_pin_diodes.rst) shift had 6.266 ns of setup
slack at the slow corner, from ``bridge/bus_error`` to ``ahb/response_last``,
and 0.075 ns of hold slack at the fast corner, on the same path from
scan_in[9] as in func (section Port budgets).

Capture has no constraints of its own. Both mode SDCs hold scan_en and
test_mode constant, so the paths from scan_en to the flops, the clock gates
and the SRAM enables are not timed, and the views have no arcs on either pin.
Until capture has constraints, scan_en should change only while both clocks
are stopped, for long enough to settle across the block.

SRAM corners
============

The kit characterizes its SRAMs at three corners, and the fast one is colder
than the standard cells' fast corner. No SRAM Liberty exists at -40 C.

.. list-table:: Liberty pairs at each corner
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C

The flow pairs them the same way at every stage. ``flow/config.mk`` puts the
SRAMs' -55 C files (``ADDITIONAL_FAST_LIBS``) into ``FAST_LIB_FILES`` beside
the -40 C cell library. In the back end, ``corner_liberty`` and
``corner_macro_liberty`` in ``flow/backend.tcl`` map the fast corner to
fast_1p32V_m40C for the cells and fast_1p32V_m55C for the SRAMs, and
``flow/views.tcl`` writes the fast view with that pair. The limits file names
no corner of its own, so the sign-off runs the kit's three default corners
(slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C). At fast_1p32V_m40C it read
the SRAMs' fast_1p32V_m55C Liberty, as its timing script in the build of
commit 8f894f5 (runs/17_sram_pin_diodes.rst) shows.

At the top the pairing changes nothing that the chip times. No port path of
either mode passes through an SRAM. The only port that reaches SRAM pins is
scan_en, through the memory enables, and both mode SDCs hold it constant. The
boundary arcs of the fast view are therefore those of -40 C standard cells,
and the chip's fast corner should read that view.

Inside the block the colder view gives the SRAMs slightly shorter
clock-to-output and hold times than they have at -40 C. Paths out of the SRAMs
have a lot of hold slack, and the fast setup slack is large, so only hold at
the SRAM inputs depends on the pairing. We timed A0's final database of the
build of commit 8f894f5 (runs/17_sram_pin_diodes.rst) at the fast corner
(func, flow's fast parasitics) once with each SRAM view.

.. list-table:: Fast-corner hold at the SRAMs, STA of A0's final database of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst)
   :header-rows: 1

   * - SRAM view
     - Worst hold at SRAM inputs
     - SRAM input pins failing
     - Library hold time at banks/g_bank[2] A_DIN[7]
     - Worst hold from SRAM outputs
   * - fast_1p32V_m55C (as signed off)
     - +0.080 ns
     - 0 of 488
     - 0.377 ns
     - +1.259 ns
   * - typ_1p20V_25C (bound)
     - -0.147 ns
     - 154 of 488
     - 0.604 ns
     - +2.327 ns

The typical view is far from the truth at 1.32 V, and it only shows how
strongly the SRAM input checks follow the view. If the hold time is taken as
linear in temperature between the two views, -40 C adds 15/80 of the
difference. That is 0.043 ns at ``banks/g_bank[2]`` A_DIN[7], the worst
input (+0.080 ns with the -55 C view), and at most 0.043 ns at any SRAM
input. This overstates the step, because the typical view is also at the
lower voltage. The worst input would keep about 0.037 ns of slack, and no
input less. This is an estimate, because the kit has no view to
measure it. A chip that times the block flat, or holds SRAMs of its own,
should pair its fast corner the same way and keep a margin of that size at
SRAM inputs.

Views
=====

The views of each stepping have the same names in their own folder. ``make
views`` writes A0's into ``build/views/a0`` from the final database in
``build/flow``. ``make a1-views`` writes A1's into ``build/views/a1`` from
the A1 database in ``build/a1/flow``, and ``make spare-map`` writes the spare
map of each.

.. list-table:: Views in build/views/a0 and build/views/a1
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents
   * - layout
     - ``unimak_cse.gds``
     - streamed from the final DEF with the kit's cell and SRAM layouts
   * - abstract
     - ``unimak_cse.lef``
     - outline, pins, supply pins and obstructions, written in the typical
       session
   * - timing, slow
     - ``unimak_cse_slow.lib``
     - 1.08 V, 125 C, slow parasitics
   * - timing, typical
     - ``unimak_cse_typ.lib``
     - 1.20 V, 25 C, typical parasitics
   * - timing, fast
     - ``unimak_cse_fast.lib``
     - 1.32 V, cells at -40 C and SRAMs at -55 C, fast parasitics
   * - netlist
     - ``unimak_cse.v``
     - final netlist without fill cells
   * - parasitics
     - ``unimak_cse_slow.spef``, ``unimak_cse_typ.spef``,
       ``unimak_cse_fast.spef``
     - one extraction with the platform's nominal rules. The slow and fast
       files differ from the typical one only in the header's capacitance
       unit (1.12 PF and 0.88 PF), so the reader must honour it.
   * - constraints, func
     - ``unimak_cse_func_slow.sdc``, ``unimak_cse_func_typ.sdc``,
       ``unimak_cse_func_fast.sdc``
     - ``constraints/unimak_cse.sdc`` with the port budgets as plain delays
       against the stepping's mean clock arrival at that corner, written by
       ``flow/handoff_sdc.py``
   * - constraints, shift
     - ``unimak_cse_shift_slow.sdc``, ``unimak_cse_shift_typ.sdc``,
       ``unimak_cse_shift_fast.sdc``
     - the same from ``constraints/unimak_cse_shift.sdc``
   * - spare map
     - ``spare_map.csv``
     - written by ``eco/spare_map.tcl`` from the stepping's final database

Each timing view is written in an OpenROAD session of its own with only that
corner's libraries loaded, because with several corners loaded the fast view
takes the slow clock-to-output times. The views are written from the func
constraints with the port drivers left out, so the chip supplies its own, and
with the clock source latency at 0. They carry the insertion delay of the
block's own trees. The build of commit 8f894f5
(runs/17_sram_pin_diodes.rst) wrote both sets, and the figures in these
notes come from those files.

The A1 sign-off configuration holds the base layers, placement, clock tree,
pins and outline of A0. In that build the A1 sign-off found no change in any
of them, and the A1 abstract is identical to A0's, byte for byte.
``make check-layers`` compares the two GDS on every layer below Metal1, Cont
included. Run on the two GDS of that build, the comparison found the 8 base
layers identical and changes on Metal1 to Metal5 and Via1 to Via4 only. The A1
change adds logic only between two registers, and REV is a constant, but the
router also moved a few nets beside the changed ones. The boundary arcs of the
A1 views therefore differ from A0's by up to 0.066 ns (ink_data[31] at the
slow corner). Each GDS goes with the timing views, netlist and parasitics of
its own stepping.

Spares and metal-only changes
=============================

Spare groups of two types are spread over the core so that a later change can
be made in metal alone. Each group has its own tie cells. The inputs of its
gates sit on the group's tie-low net, and their outputs are left open. The
gates are marked dont_touch, so repair leaves them in place and at their size.

.. list-table:: Spare groups
   :header-rows: 1

   * - Type
     - Cells
     - Groups in A0
     - In the east region
   * - A, flop group
     - sg13g2_sdfrbp_1, sg13g2_mux2_1, sg13g2_or2_1, sg13g2_inv_1,
       sg13g2_tielo, sg13g2_tiehi
     - 139
     - 49
   * - B, gate group
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_nor4_1, sg13g2_and2_1,
       sg13g2_a21oi_1, sg13g2_inv_1, sg13g2_tielo
     - 140
     - 51

The groups stand on a staggered grid of 93 um along a row and 80 um between
rows, the two types alternating. The spare stage adds a group at any placed
cell, port pin or point of the free core still out of reach, which gave 50
of the 279 groups in A0. The spare flops are clocked by
pclk from clock-tree leaves and are stitched into the chains (their scan
enable is scan_en), so a change can use one without touching the clock tree or
the chains. Its D pin sits on the tie-low and its reset on the tie-high.

A0 of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst) holds 279
groups with 1,814 cells, 3.36% of the final standard-cell area of 715,206 um2.
The farthest cell stands 68.7 um from a group against the specification's
75 um, and the project's spare check passed on A0 and A1.

A metal-only change uses the spares as follows.

- It takes free cells of the kind it needs near the logic it changes, from
  the spare map of the latest stepping. A path with little slack takes the
  cells closest to its registers.
- It moves the chosen inputs off the group's tie net onto the nets of the
  change, and connects the output to its loads.
- It reroutes the touched nets on Metal1 to Metal5. No cell is added, moved or
  resized, so every layer below Metal1 stays as in the earlier stepping.
- A spare flop keeps its clock, scan enable and scan input, so clock tree and
  chains stay intact. Its D pin and, if needed, its reset are rewired.
- A constant is changed by moving a load from a tie-low to a tie-high net, or
  back.

The east region holds 51 each of NOR4, NAND2 and AND2 for the A1 zeroing,
which needs 12, 6 and 12. A1 uses the cells below, 31 spare cells in all.

.. list-table:: Spare cells used by A1, the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst)
   :header-rows: 1
   :widths: 20 46 34

   * - Function
     - Cells and connections
     - Place
   * - zeroing, each lane
     - two NOR4 on bits 5:2 and 9:6 of the linear register, a NAND2 that
       combines them, and two AND2 that gate bits 1:0 into both entries of
       the output buffer
     - gate groups in the east region nearest the lane's linear register
   * - zeroing, six lanes
     - 12 NOR4, 6 NAND2, 12 AND2
     - 16 gate groups of the east region, of 51
   * - sticky LIMITED
     - one OR2 of ``limiter/limit_hit`` and the A0 next state, into the D pin
       of ``limiter/limited``
     - flop group ``spare_A_170`` in the east region, OR2 at
       (1,698.7, 926.1) um
   * - ID.REV = 1
     - the AHB read-data gate of REV bit 0 moves from the bit's tie-low to
       ``revision/tie_bit[0].tie_high``, the bit's own tie-high
     - tie-high at (1,671.8, 1,149.1) um, no spare cell

Each REV bit has a tie-low and a tie-high of its own in the ``revision``
block, and in A0 only the tie-low has a load, so REV needs no spare cell.
``limiter/limit_hit`` is kept by name in A0 with its driver and no load. The
A1 ECO changed 112 nets on 57 cells and added, moved or resized no cell. The
router laid new wiring on 125 nets in one round, 14 of them beside the
change, and the sign-off of A1 counted 126 nets routed again. Detailed
routing and antenna checks of the ECO found no violation.

The lane gates take only the functional loads of bits 1:0, and the scan
inputs stay on the register outputs. A buffer or hold delay cell whose
outputs reach only scan data pins is left on the register's net, so it does
not move onto a lane gate. In this build no buffer or hold delay cell sits on
bits 1:0 of a lane register, in A0 or in A1. The gated bits
(``a1_lane2_ink0`` and the others) load only the output buffer, and each of
the 7,866 scan data and scan enable pins of A1 is on the same net as in
A0.

.. list-table:: Setup and hold of the changed paths, ECO report of the build of commit 8f894f5 (runs/17_sram_pin_diodes.rst), flow extraction
   :header-rows: 1

   * - Paths
     - A0 setup, slow
     - A1 setup, slow
     - A0 hold, fast
     - A1 hold, fast
   * - lane registers to any endpoint, worst of six lanes
     - 6.874 ns
     - 5.207 ns
     - 0.132 ns
     - 0.145 ns
   * - into ``limiter/limited``
     - 7.276 ns
     - 0.971 ns
     - 0.207 ns
     - 0.325 ns
   * - whole design
     - 0.513 ns
     - 0.513 ns
     - 0.080 ns
     - 0.080 ns

The worst lane path runs from ``linearize/linear_ink[57]`` through the lane 5
gates (``spare_B_104_nor4_1``, ``spare_B_97_nand2_1`` and
``spare_B_97_and2_1``) into ``output_stage/ink_data[51]``. The three levels
of spare gates and their wires cost 1.5 to 1.8 ns of the lane margin. The
LIMITED flop now also takes ``limiter/limit_hit``, whose logic leaves
0.971 ns of setup slack at the slow corner.

The spare map (``spare_map.csv``) lists every spare cell of a stepping's final
database, one row a cell. A first comment line names the database.

.. list-table:: Spare map columns
   :header-rows: 1

   * - Column
     - Contents
   * - group, type
     - group name (``spare_A_12``) and type, A or B
   * - east_region
     - yes when the group lies east of the macros and their halos
   * - group_x_um, group_y_um
     - lower left corner of the group
   * - cell, master
     - instance name and cell type
   * - x_um, y_um
     - cell location
   * - state
     - free or used
   * - connections
     - for a used cell, its pins and the nets outside the group's ties

A gate counts as used once an input leaves the group's tie nets or its output
drives a net. A flop counts as used once its D pin leaves them, and a tie cell
once its net has a load outside the group. Run on the two databases of the
build of commit 8f894f5 (runs/17_sram_pin_diodes.rst), the generator
listed 279 groups and 1,814 cells in each. All are free in A0, and 31 are in
use in A1, which are the 30 lane gates and the OR2.

Open points
===========

- In this build setup has +0.513 ns at the slow corner, on the read of curve
  table 2 (``curves/g_table[2].curve/macro`` A_DOUT[10] to
  ``sort/rank[4]``). Hold has +0.075 ns at the fast corner, from scan_in[9]
  to the scan input of ``registers/limit[8]`` (section Port budgets), and
  port skew is 0.387 ns against 0.5 ns (section Clocks). The sign-off of A1
  gave the same figures within 0.002 ns.
- Capture mode has no SDC, so scan_en and test_mode are not timed (section
  Scan and test).
- Hold at the SRAM inputs at -40 C rests on the -55 C SRAM view and on the
  estimate in section SRAM corners.
- Density was not checked, and the block's TopMetal1 covers 8.6% of its area.
- The maximum streaming power is the project's own analysis, apart from the
  sign-off, on the typical corner only (section Operating power).
- The views set no pin limits, and their clock tree paths do not follow the
  chip's clock slew (sections Clocks and Port budgets).