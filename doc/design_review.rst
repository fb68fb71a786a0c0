=============
Design review
=============

Before any design work the plan was reviewed by reviewers who had no part in
it and who were given only the requirements and the plan. The review worked
concrete cases through the plan step by step, covering ordinary operation,
limits, errors and mode changes, and the area, pin, timing, clock and power
budgets. Only faults shown by a failing case were reported. A second review
worked the resets, the node writes and the LIMITED flag in the same way. The
plan was then fixed as below, and *Unimak-CSE specification* and *Unimak-CSE
interface* describe the fixed design.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 1
     - The output buffer popped on a registered copy of ink_ready. With
       ink_ready 1, 1, 0, 1, 1 the head pixel is popped while ready is low and
       lost, and the next pixel is delivered twice.
     - high
     - Pop on ink_valid and the live ink_ready. hold stays registered,
       computed from the next entry count, and its west copy is registered
       from the same logic.
     - ``test=backpressure`` with seeds 1 and 2 (ink_ready random in every
       cycle and long stalls, every pixel checked once and in order)
   * - 2
     - Knots at a stride of 0x80 per ink overlap at 33 knots, where knot 32
       of cyan is knot 0 of magenta.
     - medium
     - Stride 0x100 per ink, room for 64 knots.
     - ``test=tables`` at the built 9 knots (every knot of every ink written
       and read back with distinct values, knot 9 and above refused), and the
       reference model's test of the map at 9, 17 and 33 knots
   * - 3
     - Knots of 10 bits cannot hold the identity, since the last knot would
       be 1024. Input 1023 then gives 1022, and a curve ending at 900 and 1023
       never prints 1023.
     - medium
     - Knots of 11 bits, output saturated at 1023, reset knots
       K[n] = 1024 n / (KNOTS - 1), which is the exact identity.
     - ``test=edges`` (identity curve over all 1024 codes, a last knot above
       1023 reaching 1023, saturation)
   * - 4
     - presetn alone cleared only the pclk half of the bridge. After an odd
       number of accesses the hclk request toggle stays 1, and after release
       the pclk half replays the last write, setting ENABLE with no access.
     - high
     - A four-phase level handshake replaces the plan's reset of each half by
       both resets, and the toggle handshake with an echo that followed it.
       The request level falls only after its acknowledge has risen. While
       prst_sync_n is low the pclk half echoes a pending request with ERROR.
       The request level is cleared only when both halves are in reset, so
       neither reset alone can replay or drop a request.
     - ``test=preset`` (after an odd and an even number of accesses, with an
       address phase in each cycle of the reset window), ``test=resets`` and
       ``test=nodes`` (presetn between the halves of a node write)
   * - 5
     - A reset 0.2 ns after the edge that writes a node moves the SRAM
       address flops (reset to Q 0.4 to 0.6 ns) inside the macro's address
       hold window (up to 0.85 ns), so the write can land on another word.
     - medium
     - Flops on SRAM address, data and enable pins have no asynchronous
       reset, and the synchronized reset forces MEN and WEN low at an edge.
       Only the word being written when presetn arrives is undefined.
     - ``test=preset`` and ``test=resets`` (reset in mid table load, every
       other word read back unchanged), and a structure check of the
       synthesized netlist that no SRAM input is driven by an asynchronously
       reset flop
   * - 6
     - Spare groups of 145 um2 on a 100 um grid need 156 to 183 groups, 4.5
       to 5.3% of cell area. At 3.5% the pitch gives 80 um to the nearest
       group, so 3% and 75 um cannot both hold.
     - high
     - Two alternating group types of about 102 and 49 um2 on a staggered
       grid, with enough NOR4, NAND2 and AND2 in the east region for A1. The
       plan's grid of 130 by 112 um gave about 3.1% of the planned cells. The
       built design is larger (finding iii), so the grid is 95 by 82 um, at
       most 54.7 um from a group.
     - ``scripts/check_spares`` (area share 3.0 to 3.5% and largest distance
       75 um on the placed and the final database, A1 gates mapped to groups
       within reach)
   * - 7
     - Bank 4, stood on end at the west end of the band, covered x = 401 to
       592 um of the west banks' pin edges (85 pins, bits 0 to 16), leaving
       their registers under a blockage.
     - high
     - Rows flush west, bank 4 in the band's east half under bank 1, not
       rotated, blocking no pin edge. The output side and AHB go to a
       macro-free east region.
     - ``scripts/check_floorplan`` (every bank's pin edge faces an open
       channel of at least 300 um), global-route congestion in ``runs/``
       with no overflow at the pin strips
   * - 8
     - Bank 4 rotated turns its Metal4 supply stripes parallel to the Metal5
       straps, so its supply pins do not reach the grid.
     - medium
     - Removed by the fix of finding 7. No bank is rotated, and the Metal5
       straps cross every SRAM's Metal4 stripes.
     - sign-off macro and grid checks, and static IR drop at each SRAM's
       supply pins, recorded in ``runs/``
   * - 9
     - The A1 spare-gate path (NOR4, NAND2, AND2 over 100 to 150 um of wire)
       adds 1.2 to 1.8 ns at the slow corner, more than the 1.0 ns left on
       the interpolation stage.
     - medium
     - The zeroing goes between the linear register and the output buffer, a
       plain transfer in A0 that keeps at least 2.5 ns of setup slack.
     - A0 timing reports of those endpoints at the slow corner and A1
       sign-off timing, in ``runs/``
   * - 10
     - The locked ceiling of 66,000 cells lets 99,000 synthesized cells
       pass, and no limit binds utilization or aspect.
     - low
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The planned size is held by the cell
       count and KNOTS, and utilization and aspect are measured by the
       floorplan check, since sign-off counts the bounding box.
     - cell count at first synthesis and at freeze in ``runs/``, and
       ``scripts/check_floorplan`` and ``scripts/check_utilization`` on
       utilization (56%) and aspect (near 1.6:1)
   * - 11
     - In the plan's bridge, each reset also cleared the other domain's half
       asynchronously. hresetn alone then changed the pclk half's request
       signals while a curve or node write was in progress, so the write
       could hit the wrong word.
     - high
     - The four-phase handshake of finding 4. Levels, synchronizers and
       payloads have no asynchronous reset, every launch and serve decision is
       taken at an edge from each domain's synchronized reset, and no level is
       cleared by one reset alone. hresetn alone abandons the AHB transfer,
       but a request already launched is served in pclk with its stable
       payload.
     - ``test=hreset`` (hresetn alone in mid table load, then read-back),
       ``test=resets`` (each reset at its minimum length, alone and together,
       from a random start and in each cycle of a transfer between the
       clocks) and ``test=testmode`` (hresetn just after a launch, with the
       synchronizers bypassed and with pclk slower than hclk)
   * - 12
     - An AHB transfer in the first hclk cycle after hresetn rises, while the
       internal reset is still low, was dropped and answered OKAY.
     - high
     - Address-phase capture flops without reset, loaded at every edge with
       hready high. A transfer captured while the domain is in reset is held
       with wait states and served once it is out of reset.
     - ``test=hreset`` (an access in each of the first hclk cycles after
       hresetn rises) and ``test=resets``
   * - 13
     - A high-word node write committed whatever low word was staged, so
       after an interrupted or failed sequence node B was written with node
       A's low word.
     - medium
     - The staging register keeps the node address and a valid bit. A
       high-word write commits only on a valid match, and otherwise ends
       with ERROR and changes nothing. The valid bit clears on a commit, on
       presetn and on a failed low-word write.
     - ``test=nodes`` (every sequence of the node write cases in *Unimak-CSE
       interface*)
   * - 14
     - LIMITED could miss a reduced pixel when a clear fell in the same cycle
       as the hit, and could record a pixel that never existed from a stale
       excess in a held or empty limiter stage.
     - medium
     - limit_hit counts a valid pixel with E above 0 once, at the edge where
       the limiter's input stage advances, and in A1 a set wins over a clear.
       The net is kept by name in A0.
     - ``test=status`` (a clear in the same cycle as a hit, hits during
       stalls, empty stages with a stale excess) and A1 sign-off

The following faults came up while the design was built. They are kept in the
same form.

.. list-table:: Found while building
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - i
     - A four-state simulation never settled after reset. The bridge's
       request and acknowledge toggles had no reset, so they stayed unknown
       after both resets, and so did the control outputs that follow them.
     - high
     - The four-phase handshake of finding 4, whose request level is cleared
       when both halves are in reset, so every level becomes known.
     - ``scripts/fourstate_reset.py`` (four-state simulation of the netlist,
       no control output unknown after reset)
   * - ii
     - The curve read and the sort shared one cycle. Placement gave a setup
       WNS of -0.100 ns at the sort registers.
     - medium
     - The sort stage registers the cell index, the unsorted fractions and
       their ranks, and the multiplexer that puts the fractions in rank order
       moved to the vertex stage. The latency stays at 14 cycles.
     - placed timing report in ``runs/``
   * - iii
     - At 9 knots the design is 23% over the planned cell count (40,680
       against 33,000 cells), so the core cannot be the plan's
       1,970 x 1,230 um at 56%.
     - medium
     - None. The outline is derived from the synthesis, 2,115.36 x
       1,323.00 um, as *Unimak-CSE specification*, section Floorplan and
       clocking, shows. The spare grid was made finer to keep the spare share.
     - cell count and outline in ``runs/``, and ``scripts/check_utilization``
       (56% and near 1.6:1 on the placed database)

The review also recomputed the following and found no fault: the node word map
(one-to-one, highest word 489, which ``model/check_node_map.py`` checks), the
bank rotation, the interpolation range, the limiter order and totals at LIMIT
= 0 and with all inks at 1023, the two-entry buffer with a registered hold,
A_DOUT held while MEN is low, the latency of 14 of 16 cycles, 115 against 108
Mpixel/s (which ``test=workload`` measures), the area sum at 1,970 x 1,230 um
for the planned cell count (superseded by finding iii),
the bank and curve read budgets, the pin counts per edge, the 8.0 ns crossing
bound and the clock names, modes, uncertainties and port budgets of the
limits.

Power review after release 1.0
-------------------------------

The power plan was reviewed after release 1.0 in the same way, with cases
worked against the kit's Liberty. Three faults were shown.

.. list-table:: Power review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 15
     - The release 1.0 figure of 10.19 mW is the average over the whole
       workload run, which spends 91% of its 923 us loading tables over AHB
       before its 9,600 pixels stream in 84 us. While pixels stream, five
       512x64 reads at 68.9 pJ and four 256x16 reads at 14.2 pJ per pixel
       give about 46 mW at 115 MHz by the kit's typical Liberty, and about
       2,800 running scan flops at 0.0255 pJ per edge add some 8 mW. The IR
       drop was judged at about a fifth of the streaming current.
     - high
     - Power and IR drop are judged in a window from the workload's first
       accepted pixel to its last ink (``FIGURE stream_start_ns`` and
       ``FIGURE stream_end_ns``, the power window of the limits). The
       whole-run figure is kept as the average over table load and stream.
     - Sign-off power and IR drop of release 1.0.1 with the window, and the
       breakdown by class of ``make power-breakdown`` in
       ``runs/12_streaming_power.rst``
   * - 16
     - sg13g2_slgcp_1 gives 0.70 ns of slew on 110 fF (16 sinks with their
       wire) at the slow corner, so a clock gate cannot drive a leaf cluster
       of 16 to 24 registers at a 0.30 ns sink slew. Driving 24 registers
       with four gate clones costs 3.4 times the energy of one sg13g2_buf_4
       leaf, because a clone's clock pin spends 0.015 pJ per cycle even
       while closed.
     - medium
     - Release 1.1 drives every leaf of at most eight sinks from a
       sg13g2_buf_2 that is sized up only over 0.18 ns, each leaf directly
       on its gate, and copies a gate only where its leaves do not fit under
       one (rows 31 and 32 correct the plan's 16 to 24 sink leaf and its
       0.25 to 0.30 ns slew).
     - Tree stage of release 1.1 (worst register clock-pin slew 0.175 ns at
       the slow corner on the 1.0.1 placement) and clock power by class
       before and after in run record 14.
   * - 17
     - An enable that only saves power, tied high, restores the 1.0 logic,
       so its mutant changes no output and survives every bench run that
       passed 1.0. The bench's files are locked, so they cannot gain a test
       for it.
     - medium
     - None in release 1.0.1, which changes no RTL. The power recovery work
       must put the checks that kill such mutants in a new bench file bound
       to the design (for example an assertion that MEN stays low in a cycle
       with no pixel to read), and leave the locked files as they are.
     - Row 30: the sign-off refuses a bind in the design's bench, so the
       bound checks run in a second bench. In the mutant run of commit
       6844cc4 the one power-only mutant drawn in the new logic (90) was set
       aside by the command as a change of reads that no output uses, and the
       second bench fails on it when it is applied by hand.

Review of the release 1.1 power recovery
----------------------------------------

The plan for release 1.1 was reviewed before its RTL was written, and four
faults were shown (rows 18 to 21). Once the read skip stood in the
specification, a reviewer who had no part in it read only the requirements
and the changed specification and worked streams with and without holds,
bubbles, presetn, ENABLE, table accesses, test mode and the A1 stepping
through it. That review showed eight faults (rows 22 to 29). Rows 30 to 32
came up while the change was built.

.. list-table:: Release 1.1 review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 18
     - Three pixels of one grid cell with fraction orders C>M>Y>K,
       M>C>Y>K and C>M>Y>K give bank 1 the words w, w', w. A reference set
       by each read still holds w when the third pixel is compared, because
       the second pixel's read happens one edge later. The third pixel
       skips and its read register keeps the data of w'. All six inks of the
       third pixel are wrong, and the curve tables fail the same way.
     - high
     - The reference is the previous pixel in the stream. The address
       register at the pins is loaded by every valid pixel that enters the
       address stage, read or skipped, and never in a held cycle.
     - ``tb/bank_skip_checks.sv`` and ``tb/curve_skip_checks.sv`` (cover
       points ``repeat_back_to_back``, ``repeat_with_hold`` and their curve
       twins, all reached) with the scoreboard on every ink. A copy whose
       reference is loaded by reads fails 8 of the 11 runs of the design's
       own bench and 9 or 10 with the bound checks.
   * - 19
     - A maximum streaming power estimated from the workload keeps the
       workload's data activity. On noise the 300 read-data bits, the slot
       bits and the multiplier operands change on every pixel instead of
       about one in five, so the read and slot registers alone add about
       1.7 mW, before the crossbar and the multipliers, and the chip would
       size its grid below the block's draw.
     - medium
     - The maximum streaming power is measured on the final database with
       the activity of a sustained noise stream and of every channel
       alternating between 0 and 255 (``tb/power_streams_tb.sv``,
       ``make max-power``), by the same kind of analysis as the sign-off's.
     - ``make max-power`` on the final database of release 1.1 (run
       record 14), and on that of release 1.0.1 (run record 13).
   * - 20
     - The slot-stage fraction copies have the same inputs, clock and
       enable, so synthesis merges them, and the netlist returns to the
       1.0.1 fanout (122 fF on the flop and 141 fF on a sg13g2_buf_1).
     - medium
     - Each copy carries a keep attribute, and the synthesized netlist is
       checked for the number of copies.
     - ``make check-fraction-copies`` (72 fraction flops in two copies; it
       refuses the 1.0.1 netlist with 36), and the worst setup path of the
       routed database before the ECO (run record 14).
   * - 21
     - The power table of the plan summed to 83.80 mW, not 83.29 mW, the
       read registers closed on a skip save about 0.6 mW rather than 1 mW,
       and the skip and copy flops cost about 0.25 mW.
     - low
     - Table corrected. About 45 mW is expected, so the 50 mW goal stands.
     - Breakdown by class before and after (``make power-breakdown``, run
       record 14).
   * - 22
     - The Pipeline section said each curve SRAM samples its address at
       edge 1. Read that way, a reference loaded when a pixel enters edge 1
       is one pixel late, and on a channel sequence a, b, a the third pixel
       skips with the data of b.
     - medium
     - Wording. The address registers at the curve pins load at edge 1 and
       the tables sample them at edge 2, so the reference is compared with
       the input register ahead of edge 1 and holds the previous pixel's
       value. The Pipeline section now says so.
     - ``tb/curve_skip_checks.sv`` (``curve_repeat_back_to_back``,
       ``curve_repeat_with_hold``). A copy whose curve reference is loaded
       by reads fails 10 runs of the second bench.
   * - 23
     - The specification gave no load edge for the address and array skip
       flags. Loaded at every edge, a held pixel's flag is reloaded with the
       next pixel's compare, and a pixel whose word differs is neither read
       nor captured.
     - high
     - The address skip loads only where the address stage advances and the
       array skip where the array stage advances, as built. The table of
       Read skip says so.
     - ``repeat_with_hold`` cover points of both checkers. A copy whose held
       pixel takes the live compare fails 6 runs of the design's own bench.
   * - 24
     - Scan shift can leave last-valid at 1. With no capture edge before
       func mode, the first pixel whose word equals the scanned address
       skips and takes scanned data.
     - medium
     - presetn must be asserted and the tables loaded again after test mode,
       because every register holds scan data. The clear of last-valid wins
       over its set.
     - Stated in Read skip and Scan and test mode. No run leaves test mode
       without a presetn; the gap is listed in ``tb/skip_checks.rst``.
   * - 25
     - The operating power depends on the image. A noise page reads every
       bank on every pixel, which is 39.6 mW of bank reads against about
       7.9 mW on the workload, so an IR drop judged at the workload power
       is no bound.
     - medium
     - The maximum streaming power and its static IR drop are measured apart
       from the workload figure, and the integration notes give both.
     - ``make max-power`` on the final database of release 1.1 (run
       record 14), and on that of release 1.0.1 (run record 13).
   * - 26
     - The Clocks section gave 3,474 pclk flops, which is not 3,595 less the
       123 of hclk, and predates the 52 flops that release 1.1 adds.
     - low
     - The section is written again from the release 1.1 flow run.
     - Flow run of release 1.1 (run record 14).
   * - 27
     - "The first pixel after ENABLE was 0 reads every bank" fails for a
       pixel that was in flight and held while ENABLE was 0. It enters after
       ENABLE is set again, reads and sets last-valid, and the next pixel may
       skip against it. The data is right, but a check written from the
       sentence fails.
     - medium
     - The rule is stated per pixel entering the address stage after an
       edge at which ENABLE was 0.
     - ``first_after_enable`` and ``equal_after_enable`` of both checkers.
   * - 28
     - The Resets table did not list the last-valid flags among what prst_n
       clears.
     - low
     - Table completed.
     - Specification only.
   * - 29
     - A shift can load a bank's MEN and WEN flops with 1, and the capture
       edge then writes scanned data at a scanned address. The
       specification kept the tables over resets but said nothing of test
       mode.
     - medium
     - Older than release 1.1. The tables are loaded again after any test
       mode session, as the specification now states.
     - Specification only. No bench run writes the tables in test mode.
   * - 30
     - The sign-off command refuses a bind in the design's own bench
       (``bench/inside`` in its design check), and its mutant runs simulate
       a flattened copy with no node_banks or in_curve instance. A bound
       checker in the bench's file list can therefore run nowhere, and none
       can kill a power-only mutant in the mutant check. Mutant 90 of the
       draw on commit 6844cc4 (``vertex_valid & ~vertex_skip`` stuck at 1 in
       bank 0's read enable) survives there.
     - medium
     - The bound checkers run in a second bench of the same top with the same
       eleven runs (``[[extra_bench]]``), which the coverage check runs on
       the RTL and which fails on an assertion. The second bench does not
       count at a release. The mutant check still passes at its bars.
     - Mutant 90 applied by hand to a copy of the RTL fails all 11 runs of
       the second bench. The survivor is listed in run record 14.
   * - 31
     - The plan's leaf of one clock gate and one sg13g2_buf_4 for 16 to 24
       sinks breaks the kit's Liberty fanout limit (default_max_fanout 8),
       which the sign-off's electrical check applies to clock nets too. Bank
       0's 64 capture registers built that way on the 1.0.1 placement gave
       leaves of 22, 21 and 21 sinks at 0.20 to 0.22 ns of slew, and
       report_check_types gave fanout 22 against the limit of 8 (slack -14).
     - medium
     - A leaf drives at most eight sinks. The gate drives its leaves
       directly, and the larger clusters come from leaves of up to 300 um
       with the gate at their centroid.
     - The electrical check of the release 1.1 sign-off (run record 14).
   * - 32
     - The plan's sink slew of 0.25 to 0.30 ns at the slow corner reads
       about 0.165 to 0.195 ns at the typical corner at the same load, over
       the sign-off's 150 ps limit on clock pins at the typical corner, so the
       clocks check would fail. The plan's check of the slew covered setup
       only.
     - medium
     - Leaves are built to 0.18 ns at the slow corner on the placement
       estimate, about 0.115 ns at the typical corner, and the ECO judges the
       extracted wires at 0.20 ns. At 0.18 ns against 0.10 ns the setup cost
       is 0.007 ns per path (slow Liberty).
     - The clocks check of the release 1.1 sign-off (run record 14).
   * - 33
     - The plan's skip drives MEN and REN low together, so both pins are one
       signal high in about a fifth of the workload's cycles. The sign-off's
       power analysis weighs the macro's read arc (A_MEN, not A_WEN, A_REN)
       by the product of the three pins' probabilities, which then counts
       about 4% of the cycles as reads for 20% read: the build of commit
       f64fbc6 gave 35.57 mW where the reads priced from MEN's duty give
       42.43 mW (``make power-breakdown``).
     - medium
     - MEN alone starts an access; REN is held high except in a table
       write, which leaves the macro's function as it was, since the macro
       reads REN only with MEN high. The product is then MEN's duty. The
       kit's typical Liberty prices REN high with MEN low at 0.354 pJ a
       cycle, about 0.03 mW a bank on the workload (estimate).
     - The sign-off's power on the release 1.1 builds (run record 15):
       43.10 mW on the build of 06ed4ba, 42.88 mW with the reads priced
       from MEN's duty alone by ``make power-breakdown``.
   * - 34
     - The rotation s0, registered once in binary at edge 7 and decoded
       after its register, drove the select of all 300 slot multiplexer bits
       through two four-level buffer trees: the worst setup path of the
       routed database of commit f64fbc6 before its ECO (-0.429 ns against
       the -0.1 ns goal).
     - medium
     - Edge 7 registers s0 one-hot, one kept copy of five bits for each
       vertex slot, so that a register drives 60 select bits of its own slot.
     - Bench and equivalence of the release 1.1 builds; setup before the
       ECO +0.498 ns on the build of 06ed4ba and +0.376 ns on that of
       e61b337 (run record 15); ``make check-fraction-copies`` counts the 25
       select flops and refuses a netlist with merged copies.
   * - 35
     - The SRAM clock stage took any tree net with room as a tap, the
       private net of another SRAM's clock buffer too. On the build of
       06ed4ba bank 4's buffer hung on bank 1's net, 538 um away, and bank
       1's A_CLK had 0.669 ns of slew at the slow corner after routing
       (sign-off limit 0.595 ns); the placement estimate gave 0.053 ns.
     - high
     - A net that drives an SRAM clock pin is no tap (``flow/cts.tcl``).
     - The electrical check of the release run (run record 15): every SRAM
       clock pin at 0.063 ns or less.
   * - 36
     - The detailed router's checker passes a 5 nm jog beside a via stack
       that leaves a Metal2 corner 0.2099 um from another, which the kit's
       M2.b (0.21 um) refuses. The release run of e61b337 failed the
       sign-off's DRC on it (net g_lane[1].lane/_2221_).
     - high
     - A DRC repair stage after the ECO runs the kit's Metal and Via tables
       on the routed database's GDS and routes the nets at each marker
       again, up to three rounds, else the flow stops.
     - The DRC of the release run (run record 15). The A1 ECO has no such
       stage; its routing is judged by the sign-off's DRC alone.
