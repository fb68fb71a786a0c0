============================
Unimak-CSE integration notes
============================

Unimak-CSE is the color separation engine of the press controller. The chip
carries four instances of ``unimak_cse``, one per head segment. Each is
hardened flat on IHP SG13G2 as one hard block with a die of 2,130.72 x
1,338.12 um around a core of 2,115.36 x 1,323.00 um. These notes give what
the chip top needs to place, power, clock, reset and test the block. The
behaviour at the ports and registers is given in *Unimak-CSE interface*, and
the design itself in *Unimak-CSE specification*.

The measured figures of the block (timing per corner and mode, static IR
drop, area and utilization, chain lengths, spare share) are kept with the
runs that made them in ``runs/``. These notes give none of them.

Hand-off views
==============

``make views`` builds every view into ``build/views/`` from the final
database of the flow. Each file is also a make target of its own, named by
its absolute path. The chip top takes the views of both revisions.

.. list-table:: Views of revision A0
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Notes
   * - layout
     - ``unimak_cse.gds``
     - streamed from the final DEF with the kit's cell and SRAM layouts
   * - abstract
     - ``unimak_cse.lef``
     - outline, pins and blockages, written in the typical session with
       every used layer covered
   * - timing model, slow
     - ``unimak_cse_slow.lib``
     - 1.08 V, 125 C, from the slow parasitics
   * - timing model, typical
     - ``unimak_cse_typ.lib``
     - 1.20 V, 25 C, from the typical parasitics
   * - timing model, fast
     - ``unimak_cse_fast.lib``
     - 1.32 V, -40 C for the cells and -55 C for the SRAMs, from the fast
       parasitics
   * - netlist
     - ``unimak_cse.v``
     - final netlist without fill cells
   * - parasitics
     - ``unimak_cse_slow.spef``, ``unimak_cse_typ.spef``,
       ``unimak_cse_fast.spef``
     - extracted with the platform's nominal rules, with capacitance scaled
       by 1.12 at slow and 0.88 at fast
   * - constraints, func
     - ``unimak_cse.sdc``
     - a copy of the block's functional constraints
   * - constraints, shift
     - ``constraints/unimak_cse_shift.sdc``
     - taken from the repository, since the views have no target for it yet

Each timing model is written in an OpenROAD session of its own, with only
that corner's libraries loaded, because with several corners loaded the fast
model takes the slow clock-to-output times. The models are written from the
functional constraints with the port driving cells left out, so the chip top
supplies its own drivers. The clock source latency is set to 0, and the
models carry the insertion delay of the block's own clock trees.

The views of revision A1 are the same files built from the A1 database. The
A1 change has no make target yet.

Pins
====

The block has signal pins on three edges and none on the south edge. Pins
stand in order at a fixed pitch. The orders below run from south to north on
the west and east edges and from west to east on the north edge, each bus
from bit 0 upwards.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 10 38 10 12 30

   * - Edge
     - Order
     - Layer
     - Pitch
     - Position
   * - west
     - pix_valid, pix_ready, pix_data, pix_eol, pix_eop (36 pins)
     - Metal3
     - 1.26 um
     - centred on the core's mid-height
   * - east
     - ink_valid, ink_ready, ink_data, ink_eol, ink_eop (64 pins)
     - Metal3
     - 2.52 um
     - centred on the core's mid-height
   * - north
     - hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready,
       hrdata, hreadyout, hresp, pclk, presetn, test_mode, scan_en, scan_in,
       scan_out (130 pins)
     - Metal2
     - 3.84 um
     - over the macro-free east region, from 5 um east of the bank rows'
       halo

Both streams are valid/ready streams on pclk, and every stream pin connects
to a register inside the block.

Supplies
========

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, 2.2 um
wide at a pitch of 50.4 um over the whole core, each pin being the full length
of its strap. The chip connects to them from its own TopMetal2 grid. The block
draws nothing on TopMetal2, which belongs to the chip, and the chip's
TopMetal2 lines over the block must keep the kit's spacing rule for wide lines
(TM2.bR). Signals inside the block use Metal2 to Metal5, and the SRAM array
supply (VDDARRAY!) joins VDD inside the block.

Static IR drop inside the block is limited to 3% per rail, VDD and VSS each,
from the TopMetal1 pins to every cell and SRAM supply pin. The drops of the
two levels add, so the chip must keep its own drop down to the block's
TopMetal1 pins within the rest of the chip's budget. The block's figure per
rail, from the activity of the bench's workload run, is in ``runs/``.

Clocks and port budgets
=======================

.. list-table:: Clocks at the ports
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

The two clocks are asynchronous to each other, and each is used on its rising
edge only. Neither is divided or generated inside the block. Every crossing
between them is inside the block and is bounded there by a set_max_delay of
8.0 ns.

The port budgets are the time outside the block, counted from the mean clock
arrival at the block's registers, in which the chip must deliver an input or
take an output. The minimum outside delay is 0 on every port. The SDC drives
every input from a sg13g2_buf_4 and loads every output with 20 fF.

.. list-table:: Budgets outside the block in func
   :header-rows: 1
   :widths: 46 14 14 26

   * - Ports
     - Clock
     - Direction
     - Outside, max
   * - pix_valid, pix_data, pix_eol, pix_eop
     - pclk
     - in
     - 3.5 ns
   * - pix_ready
     - pclk
     - out
     - 3.5 ns
   * - ink_valid, ink_data, ink_eol, ink_eop
     - pclk
     - out
     - 3.9 ns
   * - ink_ready
     - pclk
     - in
     - 3.9 ns
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - hclk
     - in
     - 5.0 ns
   * - hrdata, hreadyout, hresp
     - hclk
     - out
     - 5.0 ns
   * - scan_in[15:0], scan_en, test_mode, presetn
     - pclk
     - in
     - 3.5 ns
   * - scan_out[15:0]
     - pclk
     - out
     - 3.9 ns
   * - scan_in[16], hresetn
     - hclk
     - in
     - 3.5 ns
   * - scan_out[16]
     - hclk
     - out
     - 3.9 ns

In shift every port has 10 ns outside. The AHB ports, hresetn, scan_in[16]
and scan_out[16] belong to hclk there, and all other ports to pclk. The
constraints apply a derate of 5% either way on cell and net delays in both
modes.

Resets
======

presetn resets the pclk domain and hresetn the hclk domain. Both are active
low and may be asserted asynchronously to both clocks, and each is released
through a synchronizer in its own domain. The chip must keep these rules.

- At power-up both resets must be asserted together, with both clocks
  running, for at least 4 pclk cycles plus 4 hclk cycles, which is 74.8 ns at
  the func periods. The configuration path clears its power-up state only
  while both are low.
- Each reset asserted alone must stay low for at least 4 pclk cycles and 4
  hclk cycles, which is 40 ns at the func periods.
- Where the two resets overlap, hresetn must stay low until 4 pclk cycles
  plus 4 hclk cycles have passed since the later of the two falling edges.
- While hresetn is low the AHB manager drives htrans IDLE and the
  interconnect holds hready high.
- In shift both resets are held high, so that the chains keep their contents.

presetn alone empties the pixel pipeline and loses the pixels inside it,
while the tables keep their contents. hresetn alone abandons the AHB transfer
in progress and leaves the pixels flowing. *Unimak-CSE interface*, section
Resets, gives the whole behaviour, and *Unimak-CSE specification*, section
Resets, derives the lengths.

Scan and test
=============

Every flop in the block is a scan flop (sg13g2_sdfrbp_1) on one of 17
chains. Chain k runs from scan_in[k] to scan_out[k]. Chains 0 to 15 are
clocked by pclk and chain 16 by hclk, so no chain crosses a clock domain and
there are no lockup latches. A chain holds at most 250 flops. Each scan_out
port is driven by a buffer of its own (``scan_out_buffer_<k>``) placed beside
the chain's last flop. The flow writes
the chain list to ``reports/scan_chains.txt`` with each chain's clock, flop
count and first and last flop.

- Shift: test_mode and scan_en high, both clocks at 40 ns (25 MHz), presetn
  and hresetn high. Each chain shifts on its own clock.
- Capture: test_mode high and scan_en low. The reset synchronizers are then
  bypassed, so the internal resets follow the reset pins.
- The clock gates pass the clock while scan_en is high, and the SRAMs see
  their memory enable low while scan_en is high.
- In func mode test_mode and scan_en must be low.

The SRAMs are not on the chains. Their BIST pins are tied off inside the
block and are not brought out.

Revisions A0 and A1
===================

Both revisions are delivered, and A0 ships without the A1 changes. ID.REV
(bits 3:0 of the ID register at 0x0000) reads 0 in A0 and 1 in A1, so ID reads
0x43534500 and 0x43534501. A1 zeroes every linearized ink under 4 codes and
makes STATUS.LIMITED a sticky flag of pixels reduced by the limiter.

A1 is a metal-only change. It rewires spare cells and the tie cells of REV,
and no cell is added, moved or resized. The two GDS differ only on Metal1
and above, which the project's layer comparison of the two checks. The
outline, pins and supply straps are the same in both revisions, so the chip
top can take either GDS in the same place. Each GDS goes with the timing
models of its own revision, because A1 adds logic between the linear register
and the output buffer.

Spare map
=========

Spare groups of two types are spread over the core on a staggered grid, so
that every cell and every port pin is within 75 um of a group. The grid is
sized for about 3.3% of the final standard-cell area. A flop group holds a scan flop, a
MUX2, an OR2 and an inverter with a tie-low and a tie-high. A gate group
holds NAND2, NOR2, NOR4, AND2, A21OI and an inverter with a tie-low. The spare
flops are clocked by pclk, reset by their own tie-high and stitched into the
chains, so a later change can use them without touching the clock tree or
the chains.

The flow writes a summary of the spares to ``reports/spares.txt``. It lists
the number of groups on the grid, the groups added where a placed cell was
out of reach, the total number of groups, the spare area, the logic area and
the spare share, and the number of NOR4, NAND2 and AND2 spares in the east
region, where the A1 change needs them. Each spare cell can be found in the
final netlist and DEF by its name, ``spare_A_<n>_<cell>`` for a flop group and
``spare_B_<n>_<cell>`` for a gate group, with its tie nets
``spare_<type>_<n>_low`` and ``spare_<type>_<n>_high``.
