KNOTS trial synthesis
=====================

The first synthesis of the full RTL (commit f86a995, ORFS with ABC_AREA = 1,
hierarchical, slow corner) came out well above the planned 33,000 cells, so
we synthesized the same RTL at all three accepted knot counts before fixing
the outline.

.. list-table::
   :header-rows: 1

   * - KNOTS
     - cells with ABC buffers
     - cells without ABC buffers
     - flops
     - area with macros (um2)
   * - 9
     - 42,958
     - 40,748
     - 3,591
     - 1,398,523
   * - 17
     - 46,305
     - 43,804
     - 4,113
     - 1,448,559
   * - 33
     - 52,810
     - 49,628
     - 5,163
     - 1,553,714

The plan's 66 flops a knot holds (65 measured). Nine knots is nearest to the
planned size, so the RTL default became KNOTS = 9 (commit 642433e) and the
vectors, model defaults and bench followed. Throughput does not depend on
KNOTS.

The excess over the plan sits in the ink lanes (22,434 cells at 17 knots
against about 8,000 planned for the multipliers), the output curves (7,616)
and the configuration registers (4,641). We found no function to remove, so
the core is sized from the synthesis instead (record 03).

The run at 9 knots of the current RTL (flow run of commit 83db205,
``build/flow/reports/synth_size.txt``) gives 40,680 cells without synthesis
buffers, 3,595 flops and 539,662 um2 of standard cells with their tie cells.
