Lane regions and back-end repair
================================

The first routed database lost most of its setup slack in two places, both
read from the sign-off paths of record 04::

    setup/func/slow_1p08V_125C: -2.0521 ns, banks/table_target[2] to banks/tbl_rdata[46]
    g_lane[4].lane/product[3][8]$_DFF_P_/D  slew 3.949 ns (at most 2.507)

Lane 4's multipliers sat north of bank 4 and its product registers south of
it. No signal layer crosses a macro, so these nets ran around the bank's end.
Global placement now keeps lanes 0 to 2 in a region in the north sub-band and
lanes 3 to 5 in the south one (commit ccd0fbc). The first try covered whole
half-bands and left the top level 249% full (GPL-0301), so each region now
stops 60 um short of the bank pin edges it faces and reaches west only as far
as its lanes need at 65% density.

The back end then gained repair_design with route parasitics before each
global-route repair pass, clock-leaf buffers for slow clock pins, a split of
every clock net with more than 8 loads, a move of late port registers to
earlier tree nets, and electrical repair in the ECO (commit ab65a8c).

.. list-table:: Quick sign-off (slack, electrical, clocks) of the routed database before the ECO
   :header-rows: 1

   * - item
     - record 04
     - lane regions, first back end (clean checkout of ccd0fbc)
     - lane regions, repaired back end
   * - setup, func slow
     - -2.052 ns
     - -1.094 ns (69 endpoints)
     - -1.450 ns (28 endpoints)
   * - hold, fast
     - -0.081 ns
     - met
     - -0.022 ns (1 endpoint)
   * - max slew pins
     - 109
     - 28
     - 11
   * - max capacitance pins
     - 91
     - 44
     - 5
   * - max fanout pins
     - 4
     - 10
     - 0
   * - clock-pin slew at typical, pins over 150 ps
     - 99
     - 41
     - 8
   * - port skew
     - 0.814 ns
     - met
     - met

What limits setup now is the table port: ``banks/table_target`` and
``banks/table_bank`` reach the five banks' write gates and the read-back
mux through long buf_1 trees in one cycle. These are single-cycle paths in
the RTL. Registering a per-bank select next to each bank one step earlier
would cut them without changing the access latency seen at the bus (the
table sequence has no fixed length there), and is the next RTL change.
