========================
Unimak-CSE specification
========================

Function
========

Unimak-CSE converts one CMYK pixel per pclk cycle into six linearized inks
(cyan, magenta, yellow, black, orange and green) for one two-inch head segment
of the press. The ASIC carries four such engines, one per segment. Each pixel
goes through four steps.

- An input curve per channel maps the 8-bit value to a grid coordinate.
- A four-dimensional simplex interpolation over a grid of 7 nodes per axis
  gives six inks. The four fractions are sorted, the five vertices of the
  enclosing simplex are read from five node banks, and six ink lanes form the
  weighted sums.
- A total-ink limiter removes any excess over LIMIT from orange, green, cyan,
  magenta, yellow and black, in that order.
- A piecewise-linear output curve per ink linearizes the result for the
  halftoner.

The curves, nodes, knots and LIMIT are loaded over an AHB-Lite port on hclk.
Everything seen at the ports and registers is specified in *Unimak-CSE
interface*. The block is hardened flat on IHP SG13G2 as one level,
``unimak_cse``, and is delivered in two steppings, A0 and a metal-only A1.

The knot count is the parameter ``KNOTS``, and ``KNOTS - 1`` must be a power
of two, so 9, 17 and 33 are the accepted values. The design is built with 9
knots, the RTL default. Trial synthesis in ORFS of the RTL as of the first
synthesis gave, without synthesis buffers, 40,748 cells at 9 knots, 43,804 at
17 and 49,628 at 33. Nine knots come nearest to the planned 33,000 cells,
although even they exceed it by 23% (section Floorplan and clocking). Each
knot adds or removes 66 flops (six inks of 11 bits) with their clock gates,
read and select logic, about 370 cells in those runs. Throughput and latency
do not depend on ``KNOTS``. The formulas below are general, and the figures
are those of the built design at 9 knots.

Pipeline
========

Every stage moves one pixel per cycle and advances whenever hold is low. Each
stage register is clocked through a ``clock_gate`` whose enable is the stage's
advance, which may include its valid bit. The line and page markers (eol, eop)
travel with their pixel through every stage.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 6 28 16 50

   * - Edge
     - Register
     - Unit
     - Contents
   * - 0
     - input
     - ``pix_in``
     - four u8 channels, eol, eop
   * - 1
     - curve SRAM address
     - ``in_curve``
     - four reads of 256x16
   * - 2
     - coordinate
     - ``in_curve``
     - 4 x UQ3.8 from SRAM bits 10:0
   * - 3
     - ranked
     - ``simplex_sort``
     - cell index 4 x u3, fractions in channel order 4 x UQ1.8, ranks 4 x u2
   * - 4
     - vertex
     - ``vertex_addr``
     - a 9-bit word address per bank, rotation s0, fractions in rank order
       4 x UQ1.8
   * - 5
     - bank address, at each bank's pins
     - ``node_banks``
     - transport stage
   * - 6
     - bank SRAM address
     - ``node_banks``
     - five reads of 512x64
   * - 7
     - bank read data, at each bank's pins
     - ``node_banks``
     - 5 x 60 bits
   * - 8
     - slot
     - ``return_xbar``
     - vertex slots 0 to 4, 60 bits each, and the fractions in two copies
   * - 9
     - product
     - ``ink_lane`` x 6
     - 24 products s21, six base values
   * - 10
     - sum
     - ``ink_lane`` x 6
     - 6 x u10, rounded
   * - 11
     - limited
     - ``ink_limiter``
     - 6 x u10
   * - 12
     - knot pair
     - ``out_curve``
     - per ink two knots and a position
   * - 13
     - linear
     - ``out_curve``
     - 6 x u10
   * - 14
     - output buffer head
     - ``ink_out``
     - ink_data, ink_eol, ink_eop

At the SRAM stages the macro's own input latch is the register. Edge 1 loads
the address registers at each curve table's pins with the pixel channel
itself, the table samples them at edge 2, and bits 10:0 of its output are the
coordinate. Edge 5 loads the address registers that sit
at each bank's pins, the bank samples them at edge 6, and edge 7 registers the
60 ink bits of each read at the pins.

Edge 3 registers the four fractions unsorted, beside their ranks. The curve
read, the saturation and the six comparisons fill that cycle, and the
multiplexer that puts the fractions in rank order would not fit in it as well,
so it sits in the vertex stage, in parallel with the node map. The ranks also
select the vertices directly, so the order is never registered separately.

Edge 8 registers the four rank-ordered fractions twice, once for the lanes of
the north sub-band (C, M, Y) and once for those of the south (K, O, G). One
copy drove the weights of all 24 multipliers across both sub-bands and was the
worst setup path of release 1.0.1. The copies carry a keep attribute, so that
synthesis does not merge them.

Edge 7 also registers rotation s0 one-hot, once for each vertex slot (five
copies of five bits), and slot m takes the read data of bank (s0 + k) mod 5
where bit k of its copy is set. A single 3-bit rotation register decoded after
edge 7 drove the select of all 300 slot multiplexer bits and was the worst
setup path of the layout of commit f64fbc6 before its ECO. These copies carry a keep
attribute as well.

A pixel accepted at edge 0 enters a new register at each of the edges 1 to 14
and drives ink_valid and ink_data after edge 14. The latency without
back-pressure is therefore 14 cycles, and with ink_ready high the halftoner
takes the pixel at edge 15. Both counts are within the specification's 16
cycles, which size the upstream line buffer. The two spare cycles are the
reserve for timing fixes. The A1 zeroing sits between edges 13 and 14 and adds
no stage.

The remaining units are ``ahb_slave`` (hclk), ``cfg_bridge`` (both clocks) and
``cfg_regs`` (pclk), with the wrappers ``sram_256x16`` and ``sram_512x64``
around RM_IHPSG13_1P_256x16_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist
(A_BM all ones, A_DLY at 1, BIST pins at 0), ``clock_gate``
(sg13g2_slgcp_1), ``sync_2ff``, ``reset_sync`` and ``rev_tie``. There is one
module per file.

Arithmetic
==========

Every step is bit exact, and the reference model and the RTL must agree on
every pixel. We write an unsigned fixed-point word as UQm.n, with m integer
bits and n fraction bits, m + n bits in all, as in "DSP Tech Brief :
Introduction To The Q Format Number System". Integer words are uN (unsigned)
and sN (two's complement, the sign bit counted in N). "Q Number Format"
(section Core Idea) notes that Q labels differ on whether the sign bit is
counted and that a label fixes neither rounding nor overflow handling, so the
table below gives the width, signedness, fraction bits, rounding and
saturation of every word.

Input curve
  A curve entry is 16 bits. Bits 10:0 are the grid coordinate u (UQ3.8), and
  bits 15:11 are stored and read back but ignored by the pipeline. We form
  u' = min(u, 1536), cell = min(u' >> 8, 5) and f = u' - 256 x cell. The
  coordinate 1536 (6.0) is therefore cell 5 with f = 256 (1.0), and the top
  node is reached exactly.

Simplex
  The four fractions are sorted descending into g0 >= g1 >= g2 >= g3, and
  equal fractions keep the channel order C, M, Y, K. The sort is done by
  ranks. The rank of channel a counts the channels b ahead of it, which are
  those with f_b > f_a and those before a in C, M, Y, K with f_b >= f_a. The
  ranks are a permutation of 0 to 3, and g_m is the fraction of the channel of
  rank m. With ch_m that channel, vertex v0 is the cell corner (i, j, k, l)
  and v(m+1) = v(m) plus the unit vector of ch_m, so vertex m adds one to
  every coordinate whose channel has a rank below m. Vertex coordinates lie in
  0 to 6.

Ink lane
  With c_m the ink of vertex m, each lane forms
  sum = 256 c0 + g0 (c1 - c0) + g1 (c2 - c1) + g2 (c3 - c2) + g3 (c4 - c3)
  and out = (sum + 128) >> 8, which rounds half up. The weights
  256 - g0, g0 - g1, g1 - g2, g2 - g3 and g3 are non-negative and sum to 256,
  so the sum lies in 0 to 261,888 and the result in 0 to 1023 without
  saturation. Any partial sum of the five terms lies in -523,776 to 785,664,
  so an adder tree of s21 is safe in any order.

Limiter
  T is the sum of the six inks and E = max(0, T - LIMIT). In the order O, G,
  C, M, Y, K, P_k is the sum of the original inks ahead of ink k, and ink k
  becomes ink_k - clamp(E - P_k, 0, ink_k). Because E <= T, the amounts
  removed add up to exactly E, and a pixel is changed if and only if E > 0.
  The reset value 6138 (6 x 1023) gives E = 0 for every pixel.

Output curve
  Each ink has ``KNOTS`` knots K[0] to K[KNOTS-1]. With
  SHIFT = 10 - log2(KNOTS - 1) we form s = v >> SHIFT,
  t = v & (2^SHIFT - 1), d = K[s+1] - K[s] and
  out = min(K[s] + ((d t + 2^(SHIFT-1)) >>> SHIFT), 1023). At 9 knots SHIFT
  is 7, so s = v >> 7 (0 to 7), t = v & 127 and
  out = min(K[s] + ((d t + 64) >>> 7), 1023). The arithmetic shift floors, so
  ties round up for both signs of d. The last knot stands at input 1024,
  which no u10 value reaches, so it needs 11 bits. The reset knots
  K[n] = 1024 n / (KNOTS - 1), which is 128 n at 9 knots, are then the exact
  identity, and a curve whose last knot is above 1023 still reaches 1023 at
  full input.

.. list-table:: Words of the datapath
   :header-rows: 1
   :widths: 24 10 14 22 30

   * - Word
     - Type
     - Fraction bits
     - Range
     - Rounding and saturation
   * - pixel channel
     - u8
     - 0
     - 0 to 255
     - none
   * - curve entry
     - 16 bits
     - bits 10:0 as u
     - any
     - none, bits 15:11 ignored
   * - coordinate u
     - UQ3.8
     - 8
     - 0 to 2047
     - saturated at 1536
   * - cell index
     - u3
     - 0
     - 0 to 5
     - min(u' >> 8, 5)
   * - fraction f, g0 to g3
     - UQ1.8 (9 bits)
     - 8
     - 0 to 256
     - exact
   * - rank
     - u2
     - 0
     - 0 to 3
     - a permutation over the four channels
   * - vertex coordinate
     - u3
     - 0
     - 0 to 6
     - exact
   * - coordinate sum s0
     - u5
     - 0
     - 0 to 20
     - exact
   * - bank
     - u3
     - 0
     - 0 to 4
     - coordinate sum mod 5
   * - word address
     - u9
     - 0
     - 0 to 489
     - exact
   * - node ink c_m
     - u10
     - 0
     - 0 to 1023
     - none
   * - difference c(m+1) - c(m)
     - s11
     - 0
     - -1023 to 1023
     - exact
   * - product g_m (c(m+1) - c(m))
     - s21
     - 8
     - -261,888 to 261,888
     - exact
   * - base 256 c0
     - u18
     - 8
     - 0 to 261,888
     - exact
   * - lane sum
     - s21
     - 8
     - 0 to 261,888 (partial sums -523,776 to 785,664)
     - exact
   * - lane result
     - u10
     - 0
     - 0 to 1023
     - (sum + 128) >> 8, half up, no saturation needed
   * - total T
     - u13
     - 0
     - 0 to 6138
     - exact
   * - LIMIT
     - u13
     - 0
     - 0 to 8191, reset 6138
     - none
   * - excess E
     - u13
     - 0
     - 0 to 6138
     - max(0, T - LIMIT)
   * - P_k
     - u13
     - 0
     - 0 to 5115
     - exact
   * - E - P_k
     - s14
     - 0
     - -5115 to 6138
     - clamped to 0 to ink_k
   * - limited ink
     - u10
     - 0
     - 0 to 1023
     - exact
   * - knot K[n]
     - u11
     - 0
     - 0 to 2047, reset 1024 n / (KNOTS - 1), 128 n at 9 knots
     - none
   * - segment s
     - u3 at 9 knots
     - 0
     - 0 to KNOTS - 2, 0 to 7 at 9 knots
     - v >> SHIFT
   * - position t
     - UQ0.7 at 9 knots
     - SHIFT
     - 0 to 2^SHIFT - 1, 0 to 127 at 9 knots
     - v & (2^SHIFT - 1)
   * - knot difference d
     - s12
     - 0
     - -2047 to 2047
     - exact
   * - product d t
     - s19 at 9 knots
     - SHIFT
     - -259,969 to 259,969 at 9 knots
     - exact
   * - interpolated value
     - u11
     - 0
     - between K[s] and K[s+1]
     - (d t + 2^(SHIFT-1)) >>> SHIFT, half up
   * - output ink
     - u10
     - 0
     - 0 to 1023
     - saturated at 1023
   * - A1 output ink
     - u10
     - 0
     - 0, or 4 to 1023
     - values under 4 become 0

The packing of ink_data, pix_data and the node words is given in *Unimak-CSE
interface*. A node word carries the six inks in bits 59:0 in the same order
as ink_data, and bits 63:60 are stored as written.

Node banks and word map
=======================

The five node banks are 512x64 SRAMs. Node (i, j, k, l) lives in bank
(i + j + k + l) mod 5. The vertices of a simplex differ by one unit vector at
each step, so their coordinate sums are s0, s0 + 1, s0 + 2, s0 + 3 and
s0 + 4. Five consecutive integers have five different residues modulo 5, so
the five vertices always fall into five different banks and every bank is read
exactly once per pixel. Vertex m is in bank (s0 + m) mod 5, and the return
crossbar rotates the five bank outputs by s0 mod 5 into vertex slots 0 to 4.

Within a bank, with c = (j + k + l) mod 5 and d = (c - j) mod 5, which equals
(k + l) mod 5, the word is

  word = 70 i + TA[j][c] + TB[k][d] + (l >= 5)

TA[j][c] counts the nodes (j', k', l') with j' < j and residue
(j' + k' + l') mod 5 = c, so it skips the earlier j planes of the i layer.
TB[k][d] counts the pairs (k', l') with k' < k and (k' + l') mod 5 = d, so it
skips the earlier rows of the plane. A row of seven l values holds one or two
nodes of one residue (l and l + 5), and the term (l >= 5) separates them. An i
layer of 343 nodes holds at most 70 nodes of one residue, hence the stride 70.
The highest word is 6 x 70 + 69 = 489, and the banks hold 478 to 483 nodes
each. The map is one-to-one within every bank, which
``model/check_node_map.py`` checks. ``node_map`` is one module, used by
``vertex_addr`` and by the table port alike.

.. list-table:: TA[j][c]
   :header-rows: 1
   :stub-columns: 1

   * - j
     - c = 0
     - c = 1
     - c = 2
     - c = 3
     - c = 4
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 10
     - 11
     - 10
     - 9
     - 9
   * - 2
     - 19
     - 21
     - 21
     - 19
     - 18
   * - 3
     - 28
     - 30
     - 31
     - 30
     - 28
   * - 4
     - 38
     - 39
     - 40
     - 40
     - 39
   * - 5
     - 49
     - 49
     - 49
     - 49
     - 49
   * - 6
     - 59
     - 60
     - 59
     - 58
     - 58

.. list-table:: TB[k][d]
   :header-rows: 1
   :stub-columns: 1

   * - k
     - d = 0
     - d = 1
     - d = 2
     - d = 3
     - d = 4
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 2
     - 2
     - 1
     - 1
     - 1
   * - 2
     - 3
     - 4
     - 3
     - 2
     - 2
   * - 3
     - 4
     - 5
     - 5
     - 4
     - 3
   * - 4
     - 5
     - 6
     - 6
     - 6
     - 5
   * - 5
     - 7
     - 7
     - 7
     - 7
     - 7
   * - 6
     - 9
     - 9
     - 8
     - 8
     - 8

Read skip
---------

Within one grid cell the vertices v0 and v4 are the same for every simplex,
and v1 to v3 repeat whenever the fraction order repeats. On smooth images a
bank's word therefore often equals the word it had for the pixel before, and
such a read is skipped. Pixel n skips bank b when its word for bank b equals
the word of pixel n - 1 for bank b and the bank's last-valid flag is set. The
read energy of a 512x64 read (68.9 pJ in the kit's typical Liberty) is then
saved, and nothing at the ports or in any stage register changes.

The reference is the previous pixel in the stream, not the last read that has
taken place. With pixels back to back, the read of pixel n - 1 happens one
edge after pixel n is compared, so a reference set by reads would still hold
the word of pixel n - 2. Per bank the last word and a last-valid flag are
loaded by every valid pixel as it enters the address stage (edge 5), whether
it reads or skips. They are never loaded in a held cycle. The bank's address
register at the pins holds the last word. It loads only when a valid pixel
enters the address stage or a table access starts, and keeps its value over
empty cycles.

.. list-table:: Read skip registers, per bank
   :header-rows: 1
   :widths: 20 14 66

   * - Register
     - Edge
     - Loaded with
   * - address (last word)
     - 5
     - the entering pixel's word, at every edge where hold is low and
       vertex_valid is high, or the table word at the start of a table access
   * - last valid
     - 5
     - 1 at the same edges; 0 at every edge while ENABLE is 0 or
       test_mode is 1, held or not, and asynchronously by presetn. The clear
       wins over the set.
   * - address skip
     - 5
     - the compare of the entering word with the address register, ANDed
       with last valid, at every edge where the address stage advances
   * - array skip
     - 6
     - address skip, at every edge where the array stage advances

The compare runs in the transport stage, between edges 4 and 5. MEN and REN
stay registered. MEN alone starts an access: REN is held high except during a
table write, because the macro reads REN only while MEN is high. A skip
therefore drives MEN low and leaves REN high. This also keeps the power
analysis honest: it prices the read arc (A_MEN, not A_WEN, A_REN) by the
product of the three pins' probabilities, which with REN high is MEN's duty,
the read rate. With both pins strobed together the product is the square of
the read rate, a fifth of the reads. For a pixel that enters the address stage at an unheld edge
the enable flop takes the compare directly, and for a pixel held in the
address stage it takes the registered address skip, so the enables are low for
the read edge of a skipping pixel (MEN low). One cycle later the array skip closes that
bank's read-register clock gate, and the read register keeps the data of its
last read, which is of the same word. The read register loads pixel data only
in a cycle with a valid pixel in the array stage, so an empty cycle does not
reload it either. The macro also keeps A_DOUT while MEN is low, as held pixels
already rely on, but the read register does not depend on it. Table reads
and writes set MEN and open the read register regardless of the skip flags;
a table write sets WEN and drops REN for its cycle.

Table accesses are served only while ENABLE is 0 and the pipeline is empty,
and last-valid is 0 in that time, so no table write can fall between two
pixels that compare against each other. The first pixel to enter the address
stage after presetn, or after an edge at which ENABLE was 0 or test_mode was
1, reads every bank. A pixel that was in flight while ENABLE was 0 and enters
after ENABLE is set again reads, and the pixel after it compares against it as
usual. Scan shift loads last-valid like any other flop. After test mode every
register holds scan data and the tables may have been written by a capture, so
both resets must be asserted together, as at power-up, and the tables loaded
again before pixels are sent.

On the workload run (``+test=workload``, 9,600 pixels) the five banks are read
1,778 to 1,991 times each, so 79 to 81% of bank reads are skipped, and each
curve table 8,046 to 8,829 times, so 8 to 16% are skipped. At 68.9 pJ per
512x64 read and 14.2 pJ per 256x16 read (kit's typical Liberty, an estimate)
and 114.9 Mpixel/s, the skip lowers the bank reads from 39.6 to about 7.9 mW
and the curve reads from 6.5 to about 5.8 mW while the workload streams. A
stream that changes every word and channel on every pixel skips nothing, so
the block's maximum streaming power is measured apart from the operating
power.

The four curve tables follow the same rule per channel. A pixel skips curve
table c when its channel value equals the previous pixel's value of channel c
and the tables' last-valid flag is set. The curve address register at the
table's pins (edge 1) is the reference. It loads only when a valid pixel
moves from the input register into it or a table access starts, and the
compare is between the input register and it, ahead of edge 1. The flag is set and cleared as for the
banks, and an address skip flop per table carries the compare for a pixel held
at edge 1. The curve tables have no read register, because the SRAM output is
the coordinate register of edge 2. A skipped curve read therefore rests on the
macro keeping A_DOUT while MEN is low, as a held pixel already does.

Flow control
============

A two-entry output buffer in ``ink_out`` at the east edge drives ink_valid,
ink_data, ink_eol and ink_eop from flops. It pops on ink_valid and the live
ink_ready, as the valid/ready protocol needs. A copy of ink_ready taken
through a register would pop the head while ready is low.

One registered signal, hold, stops every stage, every clock gate of the
pipeline and the SRAM read enables (MEN low) together. Its next value
is 1 when the buffer will hold two entries after the edge, computed from the
buffer's next entry count (count plus push minus pop). Because hold is
registered, it stops the pipeline one edge after ink_ready falls, and the
pixel pushed at the edge where ink_ready is first seen low needs the second
entry. That is why the buffer has two. With ink_ready high every push
meets a pop, the buffer holds at most one entry, hold stays low and the engine
accepts a pixel every cycle.

Hold drives loads across the whole die, so it is built as several flops
registered from the same next-state logic. One copy sits at the buffer,
one near ``pix_in`` at the west edge and further copies next to the SRAM
enable flops. The copies carry a keep attribute so that synthesis does not
merge them, and they agree in every cycle because they load the same value
at the same edge and share the same reset. A held SRAM keeps A_DOUT, so a
held pixel is never read twice.

pix_ready is itself a flop. Its next value is the inverse of hold's next
value, ANDed with the next value of ENABLE and with the pclk domain being out
of reset, so it falls at the same edge as hold rises or ENABLE clears. A pixel
is accepted at an edge where pix_valid and pix_ready are both high. Clearing
ENABLE stops acceptance only, and the pixels inside drain normally. The
pipeline is idle (``pipe_idle``) when no stage, the input register or the
output buffer holds a valid pixel.

At one pixel per cycle the throughput is 1 / 8.70 ns = 114.9 Mpixel/s. One
segment needs 2 inches at 1,200 dpi, 2,400 pixels a line, at 45,000 lines per
second, which is 108.0 Mpixel/s. The engine reaches 114.9 M / 2,400 = 47,893
lines per second, 6.4% above the need, while the halftoner keeps ink_ready
high. The bench run ``test=workload`` measures both figures.

Configuration path
==================

``ahb_slave`` runs on hclk and answers ID and STATUS reads itself. Every
other access crosses to pclk through ``cfg_bridge`` and is served by
``cfg_regs``. Only one request is outstanding at a time.

The bridge is a four-phase handshake on two levels. The hclk half drives the
request level req_level, and the pclk half drives the acknowledge level
ack_level. Each level reaches the other domain through a two-flop
synchronizer, as req_sync in pclk and ack_sync in hclk. An access goes
through four steps.

#. Launch. ``ahb_slave`` registers hwdata at the first hclk edge of the data
   phase. The hclk half launches only while hrst_sync_n is high and both
   req_level and ack_sync are low. In func mode it launches no earlier than
   two hclk edges after that first edge, when hrst_sync_n shows hresetn as
   sampled at or after it, so a launch never carries write data driven by a
   manager in reset. In test_mode, where hrst_sync_n is the pin, it may launch
   at that first edge, and then takes hwdata as that edge samples it. At the
   launch edge it loads the request payload (address, write flag, write data)
   and raises req_level. The launch therefore comes three hclk edges after the
   address phase at the earliest in func mode and one in test_mode, for reads
   and writes alike.
#. Serve. When req_sync is high, ack_level is low, no service is in progress
   and prst_sync_n is high, the pclk half passes the request to ``cfg_regs``
   as a one-cycle cfg_req. When cfg_done arrives, it writes the response
   payload (read data and error flag) and raises ack_level at the same edge.
#. Answer. When ack_sync is high while req_level is high, the hclk half hands
   the response to ``ahb_slave`` and lowers req_level at the same edge.
   ``ahb_slave`` registers the response at that edge, so hreadyout is high
   in the next hclk cycle.
#. Return. ack_level falls once req_sync is low and no service is in
   progress. The next launch waits until ack_sync is low again.

The request level therefore falls only after its acknowledge has risen, and
the acknowledge rises only for a request. Each payload is loaded at the edge
where its own level rises and stays unchanged until the other side has
answered, so the payloads carry no reset. The synchronizers carry no reset
either.

Outside resets an access ends within 9 hclk plus 16 pclk cycles of its
capture, counting for each crossing one edge lost to metastability. Its launch
waits up to 3 hclk plus 4 pclk cycles (its data, or the return of the request
before it). The pclk half serves it within 4 pclk cycles of the launch, and
answers a table access 8 pclk cycles later and any other access 2 later. The
hclk half ends an OKAY within 5 hclk cycles of the acknowledge and an ERROR
within 6.

Two rules cover the resets. While prst_sync_n is low, the pclk half answers a
pending request at once with the error flag set and read data 0, and nothing
else changes. We call this the echo. The request level is cleared only when
both halves are in reset, which means hrst_sync_n low and presetn seen low
from hclk through a two-flop synchronizer of its own. That is the case at
power-up. A request whose level is cleared this way while the pclk half is
serving it completes without an acknowledge, so its answer can never be taken
for the next request's. In test_mode the hclk copy of presetn is bypassed.

These rules make the handshake settle after reset in a four-state simulation,
where the levels start unknown and only the clear of both halves makes them
known. A reset of one domain alone never clears a level, so the handshake in
flight completes and no request is replayed or lost. Every launch and serve
decision is taken at a clock edge from synchronously timed signals.

``cfg_regs`` copies the request into pclk flops at cfg_req, so no path from
the hclk payload reaches its decoders. It holds CTRL, LIMIT, the knots and the
node staging register, and drives the table port. A table request (tbl_req)
is issued only while ENABLE is 0 and the pipeline is idle. ENABLE and the
pipeline valids are cleared asynchronously by prst_n, so this condition
reaches the decision through a two-flop synchronizer, and a reset near a clock
edge cannot start a table access. The table port and the pipeline therefore
never use an SRAM in the same cycle. The datapath answers with tbl_done after
a fixed latency of its choosing: ``node_banks`` stages the request, loads the
pins, accesses the array, captures the read data at the pins and registers the
answer. At staging it decodes the node's bank into one select flop for each
bank. That flop alone enables the bank's address, data, enable and capture
gates, and masks the bank's read data into an AND-OR that feeds the answer
register, so no decode of the bank number lies on a path across the die.
Writes to LIMIT and the knots obey the same
rule, because a change in the middle of a page would give inconsistent
pixels. The rules seen at the bus are given in *Unimak-CSE interface*,
section Accesses while pixels flow.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
     - Loads at 9 knots
   * - pclk
     - 8.70 ns
     - 40 ns
     - 0.26 ns
     - 50 ps
     - 3,548 flops, 112 clock gates, nine SRAM clock pins, and the 139
       spare flops
   * - hclk
     - 10.0 ns
     - 40 ns
     - 0.30 ns
     - 50 ps
     - 157 flops

The flop counts come from the synthesis and scan chain report of the flow run
of commit 82a3b3d at 9 knots (3,705 flops in all, 157 of them on the hclk
chain). There is one clock gate for each knot word (54) and for CTRL and
LIMIT, four in the request, staging, table and response logic of
``cfg_regs``, and 52 on the pipeline stages and the SRAM pin and table
registers. The layout copies some gates beside their registers (see Clock
trees), and the copies are not counted here. The early estimate of 25 to 60
gates assumed no gate per configuration word.

The two clocks are asynchronous. Each SRAM clock pin is clocked ahead of its
address, write-data and read registers. Setup and hold are met at the slow corner
(1.08 V, 125 C) with OCV, and hold is also met at the fast corner.

The kit characterizes the SRAMs at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m55C, so no SRAM view matches the standard cells' fast corner at
-40 C. The flow and the sign-off pair the -40 C cell library with the -55 C
SRAM library at the fast corner (``ADDITIONAL_FAST_LIBS`` in
``flow/config.mk``, ``corner_macro_liberty`` in ``flow/backend.tcl``, and the
kit's corners in the sign-off), and the block's fast timing view is written
with the same pair. The colder view gives the SRAMs slightly shorter
clock-to-output and hold times than at -40 C. The hold at the SRAM input pins
is the part that depends on it, and the paths out of the SRAMs start with a
clock-to-output of over a nanosecond. No port path passes through an SRAM, so the block's boundary at
the fast corner is timed by -40 C cells alone. *Unimak-CSE integration notes*,
section SRAM corners, gives the hold at the SRAM pins with each view.

The crossings are the request and acknowledge levels, the hclk copy of
presetn in the bridge, and STATUS.IDLE and STATUS.LIMITED, all into two-flop
synchronizers, the request and response payloads (qualified by the levels)
and the two resets (reset schemes below). Each is held by a set_max_delay of
at most 8.0 ns. A payload is read no earlier than the second destination edge
after its level reaches the first synchronizer stage. The bound is below the
shorter period less its uncertainty (8.70 - 0.26 = 8.44 ns), so a payload
that meets it has settled before any destination edge can use it.

Resets
======

Both reset pins, presetn and hresetn, are active low and asynchronous at the
pins. Each domain makes two internal resets from its own pin, and the bridge
keeps a third copy of presetn in hclk.

.. list-table:: Internal resets
   :header-rows: 1
   :widths: 14 20 66

   * - Signal
     - Made by
     - Clears
   * - prst_n
     - ``reset_sync`` (pclk)
     - asynchronously, released after two pclk edges: pipeline valids, hold
       copies, pix_ready, output buffer and ink_valid, CTRL, LIMIT, knots
       (to the identity curve), LIMITED and the read-skip last-valid flags
       of the banks and curve tables
   * - prst_sync_n
     - ``sync_2ff`` (pclk)
     - synchronously, on assertion and on release: the request logic and
       table port of ``cfg_regs``, the node staging valid bit, the
       datapath's table-access staging flops, the SRAM MEN, WEN and REN pin
       flops (forced low at a pclk edge) and the service of the bridge's pclk
       half, which echoes while it is low
   * - hrst_n
     - ``reset_sync`` (hclk)
     - asynchronously, released after two hclk edges: the response flops of
       ``ahb_slave``
   * - hrst_sync_n
     - ``sync_2ff`` (hclk)
     - synchronously: the response sequence and captured transfer of
       ``ahb_slave``, and the launch and answer of the bridge's hclk half
   * - presetn seen from hclk
     - ``sync_2ff`` (hclk) in ``cfg_bridge``
     - synchronously, together with hrst_sync_n low: the request level

The flops that drive SRAM address, data and enable pins, and every flop that
feeds them during a table write, have no asynchronous reset. An asynchronous
reset therefore cannot move an SRAM address inside the macro's hold window
during a write. The SRAMs keep their contents over either reset, except the
one word being written when presetn arrives, which is undefined.

Each reset alone
----------------

- presetn alone empties the pipeline and the output buffer and returns CTRL,
  LIMIT, the knots and LIMITED to their reset values. pix_ready and ink_valid
  are low while it is asserted. The hclk side keeps answering ID and STATUS
  reads. A request that reaches the pclk half while prst_sync_n is low is
  echoed, and its access ends with ERROR. A request being served when
  prst_sync_n falls loses its service, since ``cfg_regs`` is cleared, and is
  then echoed.
- hresetn alone resets the AHB subordinate. A transfer captured before the
  reset is dropped at the first hclk edge after the fall, where hready is
  high, so the AHB transfer is abandoned, unless its request was launched at
  or before that edge. A launch therefore needs hresetn still high at the hclk
  edge before it, and hrst_sync_n high, which shows the pin as sampled two
  edges before the launch in func mode and at the launch edge in test_mode.
  That sample comes at or after the edge that took the write data, so a
  launched request carries write data that the manager drove while hresetn
  was high. Where hready stays low after the fall against the interface's
  rule, as when it is tied to hreadyout, the transfer is dropped only once
  hrst_sync_n is low, and the hrst_sync_n condition alone decides. A transfer
  not launched changes nothing. A request already launched is served in pclk
  with its stable payload, and its handshake completes while the hclk half is
  in reset, with the response discarded. After release the hclk half launches
  only when req_level and ack_sync are both low, which is after that
  handshake has finished. Pixels keep flowing, and the pclk registers and
  tables are untouched.
- Power-up needs both resets asserted together. With only one asserted, a
  request left in the other half by its power-up state could be served.

prst_n and prst_sync_n are separate synchronizers, so their releases can
differ by one pclk edge in either order. ``cfg_regs`` therefore registers a
request at the edge where it sees cfg_req and writes a register no earlier
than the following edge. A request served just after prst_sync_n rises then
can never write a register still held by prst_n. ``ahb_slave`` serves a
captured transfer only when hrst_sync_n is high. Its address-phase capture
flops have no reset and load at every hclk edge where hready is high, and a
transfer captured while hrst_sync_n is still low, in the first cycles after
hresetn rises, is kept with wait states and served, never dropped.

Accesses near presetn
---------------------

- An access whose address phase is captured after presetn has risen is
  served. Its request rises at least three hclk cycles after the address
  phase (30 ns in func), req_sync rises at the second pclk edge after that at
  the earliest, and the pclk half serves it at the next edge, reading
  prst_sync_n as the second edge left it. prst_sync_n follows the pin within
  three pclk edges, counting one lost to metastability, so it has risen by
  then whenever a pclk edge falls between the release and the launch. That
  holds while the pclk period is no longer than three hclk periods, with a
  margin of 21.3 ns in func (30 ns against 8.7 ns), as long as the presetn
  path into its pclk synchronizer is not slower than the request level's path
  by more than that.
- An access whose request reaches the pclk half while prst_sync_n is low ends
  with ERROR and changes nothing.
- An access that meets the falling edge of presetn can end either way. If it
  ends with OKAY, a register write it made is cleared by the reset, and a
  table word it wrote holds the old value, the new value or, as the word
  being written, an undefined value.

Minimum length
--------------

Each reset must stay low for at least 4 pclk cycles plus 4 hclk cycles
(74.8 ns in func), with both clocks running. Where the two resets overlap, as
they must at power-up, that length counts from the later of the two falling
edges. One figure serves both pins, alone and together. The reasons below show
which part of it each piece of logic needs. A pin
low for 4 cycles of a clock is sampled low at 3 edges of that clock at least,
even when an edge at either end is lost to metastability. We write Tp and Th
for the pclk and hclk periods.

- Own domain. The first clean sample sets the synchronizer's first stage, the
  synchronized copy (prst_sync_n or hrst_sync_n) is low after the second, and
  the synchronous clears act at the third, while the pin is still low.
  reset_sync asserts at once and needs no length.
- The hclk copy of presetn in the bridge sees presetn in the same three hclk
  edges, which is what the 4 hclk cycles of presetn are for. The pclk cycles
  of hresetn are needed by no logic. They keep one figure for both pins.
- Overlap. Once both resets are low, the request level is cleared at the
  third hclk edge at the latest, at most 3 Th after the later fall. A request
  can still be launched up to the edge before, since hrst_sync_n goes low
  only at the second hclk edge after hresetn falls. The pclk half can
  echo the cleared request until req_sync has seen the clear, which takes up
  to 8.0 ns of crossing path and 2 Tp. The echo's acknowledge then needs up to
  8.0 ns to reach the hclk synchronizer. The last acknowledge for a cleared
  request therefore arrives at most 3 Th + 2 Tp + 16.0 ns = 63.4 ns after the
  later fall, and 72.1 ns if a service that began before prst_sync_n fell
  ends in the same cycle as the clear reaches pclk (3 Tp in place of 2 Tp).
  The hclk half must not sample ack_sync for a launch before then. Otherwise
  a late acknowledge would end the next access with the echo's ERROR while
  its request is still served. A transfer captured at the first hclk edge
  after hresetn rises launches at the fourth at the earliest, so the first
  such sample is the second edge, more than Th after the rise, and the reset
  must last 72.1 ns less Th, 62.1 ns. The 74.8 ns rule covers it with 12.7 ns
  to spare.

In test_mode both ``reset_sync``, the reset ``sync_2ff`` copies and the
bridge's hclk copy of presetn are bypassed, and the internal resets follow
the pins. The synchronous clears still act only at a clock edge, and the echo
of a cleared request must still return, so in test_mode each reset must still
stay low for at least 4 pclk plus 4 hclk cycles of the clocks in use, with
both clocks running, counted from the later fall where the two overlap. The
reasons are those above without the synchronizer delays.

- Own domain. A pin low for 2 cycles of its clock is sampled low at one edge
  at least, and the synchronous clears act at that edge.
- Overlap. The request level is cleared at the first hclk edge with both pins
  low, at most Th after the later fall, and no request is launched while
  hresetn is low. The pclk half echoes the cleared request until req_sync has
  seen the clear (8.0 ns and 2 Tp; no service ends while presetn is low), and
  the echo's acknowledge needs up to 8.0 ns to reach the hclk synchronizer,
  so the last one arrives at most Th + 2 Tp + 16.0 ns after the later fall. A
  transfer captured at the first hclk edge after hresetn rises launches at
  the next, with ack_sync from the synchronizer's sample at the last edge
  before the rise, which can come up to Th before it. The pins must therefore
  stay low for 2 Th + 2 Tp + 16.0 ns: 53.4 ns at the func periods and
  162.6 ns at the bench's test-mode periods (pclk 33.3 ns, hclk 40 ns).
  4 pclk plus 4 hclk cycles cover it with 2 Th + 2 Tp - 16.0 ns to spare and
  keep one figure for both modes.

The clocks may run at any rate a tester gives them (the bench runs pclk at
33.3 ns in part of the testmode run).

Scan and test mode
==================

Every flop becomes sg13g2_sdfrbp_1 in full scan. The 17 chains are split by
domain, 16 on pclk and 1 on hclk, so no lockup latch is needed. A chain holds
at most 250 flops, so the 16 pclk chains hold up to 4,000 flops. In the flow
run of commit 82a3b3d at 9 knots they hold 230 or 231 flops each, 3,687 in
all with the spare flops, and the hclk chain holds 157. No chain ends on the first stage of a
synchronizer. Shift runs at 40 ns on both clocks, so loading a chain of 250
flops takes 10 us.

- test_mode bypasses the reset synchronizers.
- With test_mode high and scan_en low the block works as in func mode, with
  the read skip off and the resets acting directly and held for the
  test-mode minimum length (section Minimum length).
- The clock gates pass the clock while scan_en is high (SCE of
  sg13g2_slgcp_1 is scan_en).
- The SRAMs see MEN low while scan_en is high (the MEN pin is the enable
  flop ANDed with the inverse of scan_en).

In the RTL scan_out is tied low and scan_in is unread. Scan insertion stitches
the chains and rewires both.

Floorplan and clocking
======================

The floorplan follows the data flow from the pixel pins on the west edge,
through the curves and the node banks, to the ink pins on the east edge. The
outline was fixed from the synthesis at 9 knots, and ``flow/floorplan.tcl``
prints the derivation again at every run, so that a later netlist can be
compared with the one that sized the core.

.. list-table:: Core outline
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Figure
     - Basis
   * - synthesized cells, without synthesis buffers
     - 40,680 cells, 3,595 flops
     - synthesis, flow run
   * - standard-cell area with tie cells
     - 539,662 um2
     - synthesis, flow run
   * - growth for scan, repair and spares
     - +10%, +7% and +3.3%, giving 649,213 um2
     - measured at the first placement, plus 3.5% for the tree and hold
   * - macros
     - 5 x 150,102 + 4 x 28,127 = 863,020 um2
     - macro size
   * - core at 56% utilization
     - (649,213 + 863,020) / 0.56 = 2,700,418 um2
     - derived
   * - core at 1.6:1
     - 2,078.6 x 1,299.1 um
     - derived
   * - core outline
     - 2,078.40 x 1,300.32 um (1.598:1, 56.4% placed)
     - fixed on the site and row grid
   * - die
     - 2,093.76 x 1,315.44 um (7.68 and 7.56 um margins)
     - fixed

The design is 23% over the planned 33,000 cells (40,680 against 33,000 at 9
knots), so the core is larger than the early estimate of 1,970 x 1,230 um.
Die cost sets the 56%, and the spares come out of it.

The 56% sizes the outline, so it is judged on the placed database, with
scan, placement repair, port buffers and spares in and before the clock tree:
standard cells and macros must cover 56% of the core within one point
(``make check-utilization``). The locked die area follows from that outline.
The clock tree, hold and electrical repair and the diodes add to the area
after placement. The final figure is reported with its breakdown by the step
that added each cell (``make area-growth``), and is not held to 56%.

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Figure
     - Basis
   * - node bank (five)
     - 784.48 x 191.34 um
     - macro size
   * - curve SRAM (four)
     - 236.8 x 118.78 um
     - macro size
   * - halo around every macro
     - 10.0 um, and 10.0 um between neighbouring macros
     - flow setting
   * - bank rows
     - 784.48 + 10.0 + 784.48 = 1,578.96 um from the west edge
     - derived
   * - band between the bank rows
     - 1,300.32 - 2 x 191.34 = 917.64 um, 897.64 um between the halos
     - derived
   * - sub-bands beside bank 4
     - (917.64 - 191.34) / 2 = 363.15 um each, 343.15 um between the halos
     - derived
   * - curve channel
     - 60.0 um between the two curve pairs, 40.0 um between the halos
     - flow setting
   * - east region
     - 2,078.40 - 1,578.96 = 499.44 um, 489.44 um clear of the halos
     - derived

Macros and band
---------------

- The north row holds banks 0 and 1 in R0, pins facing south, flush with the
  north and west core edges.
- The south row holds banks 2 and 3 in MX, pins facing north, flush with the
  south and west edges, under banks 0 and 1.
- The band is the 917.64 um between the rows, from the west edge to the east
  end of the rows. Bank 4 lies in its east half at mid-height
  (y = 554.5 to 745.8 um in core coordinates), under bank 1, in R0 and not rotated. It splits
  that half into two sub-bands of 363.15 um and blocks no other bank's pin
  edge. Its pins face the southern sub-band.
- The four curve SRAMs stand in two pairs at the band's west end
  (x = 0 to 483.6 um). The north pair is in R0 and the south pair in MX, so
  their pin edges face a 60 um channel at mid-height, where the pixel pins
  enter.

All signal pins of a macro lie on one long edge, and the supply pins are
vertical Metal4 stripes in R0 and MX. Each bank's address and read registers
sit in a strip along its pins. The input register, sort unit and vertex unit
sit east of the curve SRAMs. The return crossbar sits at the middle of the
band, west of bank 4, where the five read strips meet, and the 24 multipliers
follow in the sub-bands. Each pixel's 300 bits of bank read data cross this
region, and with the hold net it carries the congestion and the worst setup
paths.

The kit's antenna rule counts the gates and metal inside an SRAM, which the
SRAM's LEF gives only in part (for the address pins it gives the macro's own
Metal2 a ratio of up to 70, over a third of the limit of 200). Every SRAM
input that a cell drives, and every gate that an SRAM output drives,
therefore has an antenna diode (sg13g2_antennanp) within 25 um of the pin.
The diodes are placed after the last repair that can buffer a net, each on
the free site nearest its pin, and an ECO round that takes a pin off its
diode's net adds another. A tied SRAM input needs none, because its own tie
cell stands beside the pin. The GDS of each stepping is judged by the kit's
antenna deck made strict, in which a diode protects a layer's ratio only
where that layer or a lower one joins it to the gate (``make
check-antenna``).

The east region is full height and has no macros. It holds the limiter, the
output curves and knot flops (594 flops at 9 knots), the output buffer and,
at the north, ``ahb_slave`` and ``cfg_bridge``. The hclk flops therefore sit
in the north-east corner.

Pins
----

Pins stand in order at a fixed pitch, centred on the core's mid-height on the
west and east edges. The west and east pins are on Metal3 and the north pins
on Metal2.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Pitch and span
   * - west
     - pix_*
     - 36
     - 1.26 um, 44.1 um, in the curve channel
   * - east
     - ink_*
     - 64
     - 2.52 um, 158.8 um
   * - north
     - AHB, clocks, resets, scan
     - 130
     - 3.36 um, 433.4 um, over the 489.4 um of the east region

Budgets
-------

Port budgets are counted from the mean clock arrival at the registers. Every
stream port connects to a port register, so the inside figure is the whole
path from pin to flop or from flop to pin. In shift every port has 10 ns
outside. Drivers are sg13g2_buf_4 and loads 20 fF.

.. list-table:: Timing budgets at the slow corner
   :header-rows: 1
   :widths: 30 44 26

   * - Path
     - Budget
     - Basis
   * - pix_* at the west port registers
     - 8.70 - 3.5 - 0.26 = 4.94 ns inside
     - derived
   * - ink_* at the output buffer
     - 8.70 - 3.9 - 0.26 = 4.54 ns inside
     - derived
   * - AHB ports
     - 10.0 - 5.0 - 0.30 = 4.70 ns inside
     - derived
   * - bank read
     - clock to A_DOUT 6.45 to 6.6 ns, 6.9 ns with 5% derate, leaves
       8.70 - 6.9 - 0.26 = 1.54 ns for the read register's setup, clock skew
       and wire, about 1 ns after setup
     - estimate (SRAM model timing)
   * - ink_ready to the west hold copy
     - 4.54 ns for the next-count logic, the buffered wire across most of
       the core width and setup, about 4.4 ns after setup
     - estimate
   * - clock-domain crossings
     - set_max_delay 8.0 ns against 8.44 ns
     - derived
   * - linear register to output buffer (A0)
     - at least 2.5 ns of setup slack, kept for the A1 zeroing, whose spare
       gates and wires add 1.2 to 1.8 ns
     - estimate

The bank read fills most of the period, which is why each read register is
placed at its own read-data pin and the SRAM clock runs ahead of it. The ink_ready path crosses
the die in a single cycle, so the next-count logic sits at the output buffer
and only the registered copies are spread over the die.

Clock trees
-----------

pclk and hclk enter on the north edge over the east region. Every register
hangs on a leaf buffer that drives at most eight clock pins, the fanout limit
of the kit's Liberty, within 300 um (width plus height). A leaf starts as
sg13g2_buf_2 and takes the next larger buffer only while one of its pins is
over 0.18 ns of slew at the slow corner on the placement estimate, which
keeps the extracted pins under the 150 ps limit at the typical corner. Each
leaf hangs directly on its clock gate, and each gate sits at the centroid of
its leaves. A gate whose leaves do not fit under one gate, by count or by
reach, is copied beside each further group of leaves, so every gated register
is one leaf below its gate. Ungated registers hang on stand-in buffers in the
place of a gate, so they reach the same depth. The tree above the gates and
stand-ins is built by the tree builder with sg13g2_buf_4 and sg13g2_buf_8,
without insertion-delay chains and without dummy loads.

Port budgets count from the mean clock arrival at the registers, so a leaf
whose port registers run more than 0.20 ns ahead of the mean gets one buffer
in front of it, and late port registers get their gate moved up the tree
before routing. Each SRAM clock pin is taken, through a buffer beside the
pin, from a net of its own tree within 600 um that arrives at least 0.8 ns
ahead of the SRAM's earliest address or write-data register, or from the
earliest such net where none is that early. The SRAM hold times are long
(A_DIN 0.98 ns and A_ADDR 0.69 ns at the slow corner), so the lead saves
delay cells on every input, and the read gains the same time, while the
inputs keep several nanoseconds of setup slack. The hclk tree is small and
stays in the north-east corner with its 157 flops.

The clock-pin slew costs little setup. From the slow Liberty,
sg13g2_sdfrbp_1 gains 0.034 ns of clock-to-output and loses 0.027 ns of setup
time at 0.18 ns of clock slew against 0.10 ns, 0.007 ns in all.

Power grid
----------

Signals use Metal2 to Metal5. The core grid has Metal1 rails along the rows
and vertical TopMetal1 straps, 2.2 um wide at a pitch of 50.4 um, whose
length forms the block's supply pins for the chip's TopMetal2. Over each SRAM,
horizontal Metal5 straps, 2.0 um wide at a pitch of 24.0 um, cross the
macro's vertical Metal4 supply stripes and connect up to TopMetal1. The pitch
reaches the short supply stripes along the pin edge in either orientation.
VDDARRAY! joins VDD. Nothing is drawn on TopMetal2, which belongs to the chip.
Static IR drop must stay under 3% per rail, VDD and VSS each, from the
TopMetal1 pins to every cell and SRAM supply pin. The chip's own drop down to
those pins adds to ours and is part of the chip's budget.

Operating power
---------------

The block's power figure is its streaming power, and the static IR drop is
judged at that power. It is measured on the final netlist with extracted
parasitics in func mode at the typical corner (1.20 V, 25 C), with the
activity of the bench's workload run (``+test=workload``) at the pclk period
of 8.70 ns and the hclk period of 10.0 ns. The figure is the average over a
window from the first accepted pixel (``FIGURE stream_start_ns``) to the last
ink taken (``FIGURE stream_end_ns``). In that window ENABLE is set,
pix_valid and ink_ready stay high, and one pixel enters and one ink leaves in
every pclk cycle. A node bank or curve table is read in every cycle whose word
or channel differs from the pixel before (see Read skip), so the figure
depends on the image. The maximum streaming power, with noise and with every
channel alternating between 0 and 255, is given in the integration notes
beside it.

Before the window the run loads its tables over AHB, about 5,900 writes
through the bridge with pixels stopped and pclk running. The average over the
whole run is therefore mostly table-load power. It stays an upper bound on the
block's power while tables load with pclk running, and it is not the
operating power.

Spares
------

Spare groups are sets of cells with tied inputs, of two types. Each group has
its own tie cells.

- A flop group holds a scan flop with a MUX2, an OR2 and an inverter,
  101.6 um2, or 116.1 um2 with its tie-low and tie-high.
- A gate group holds NAND2, NOR2, NOR4, AND2, A21OI and an inverter,
  49.0 um2, or 56.2 um2 with its tie-low.

The groups sit on a staggered grid of 93 um along a row and 80 um between
rows, with every other row shifted by half a pitch, and the two types
alternate along each row and from row to row. The farthest point from any
group of the grid is the centre of the circle through three neighbouring
groups, 53.5 um away. Sites that fall inside a macro or its halo are dropped,
and ``flow/spares.tcl`` adds a group at any placed cell that is still more
than 75 um from one, at any port pin more than 55 um from one (the port
buffers are legalized inside the core later), and at any point of the free
core, sampled every 10 um, that is more than 67 um from one. The last rule
covers the clock buffers, repair cells and diodes that are added after the
spares, wherever they land.

The pitch follows from the share of the final cell area, which includes the
clock tree and the repair. The final standard-cell area of the clean run of
commit ac4fc3f was 739,179 um2. The 93 by 80 um grid and the groups added
for reach give about 24,000 um2 on the placed database of that commit,
3.2% of that area, against the specification's 3.0 to 3.5%. The grid of
87 by 74 um that served the earlier back end, whose final area was
790,719 um2, would give 3.6% once the free core is covered. The share and
the largest distance are measured by the project's spare check on the final
database. The east region holds enough NOR4, NAND2 and AND2 for the A1
zeroing of six lanes. The groups are placed after global placement and before
clock tree synthesis and scan stitching, so their flops sit on clock leaves
and on chains.

Steppings A0 and A1
===================

A1 serves a packaging customer whose press profile is still awaiting
approval. Both steppings are delivered, and A0 ships without the A1 changes.

.. list-table:: Differences between A0 and A1
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - A0
     - A1
   * - inks under 4 codes
     - passed
     - set to 0 on all six lanes (bits 1:0 cleared when bits 9:2 are all 0),
       between the linear register and the output buffer
   * - STATUS.LIMITED
     - flop present, next = limited AND NOT clear, reads 0
     - sticky, next = limit_hit OR (limited AND NOT clear), so a set wins
       over a clear in the same cycle
   * - ID.REV
     - 0
     - 1
   * - layers changed
     - none
     - Metal1 and above only

The LIMITED flop, its clear and its synchronizer exist in A0 with keep
attributes, and the flop is placed beside the limiter. ``limit_hit`` is 1 in a
cycle where a valid pixel is in the limiter's input stage, that stage advances
and E > 0. A held pixel is therefore counted once, and an empty stage never
counts. The net is kept by name for the A1 change. The clear is a one-cycle
pclk pulse from ``cfg_regs`` on a STATUS write with bit 1 set, high in the
cycle of the write's cfg_done, so the LIMITED flop changes at the same pclk
edge as ack_level rises. Within the 8.0 ns crossing bound the cleared bit
reaches its hclk synchronizer no more than one hclk edge after the
acknowledge reaches its own. The answer, the end of the OKAY and the next
address phase take longer than that, so a STATUS read that follows the
write's OKAY returns the cleared bit.

``rev_tie`` drives each REV bit from a sg13g2_tielo and keeps a sg13g2_tiehi
beside it on a spare net, so a metal change can flip the bit. The
floorplan's tie repair gives every other tied input a tie cell of its own and
removes tie cells without a load, so the eight cells of ``rev_tie`` are held
out of it, and global placement puts each tie-high beside its tie-low.

The A1 change rewires spare cells only. No cell is added, moved or resized,
and a layer comparison must show the two GDS equal below Metal1. In A0 the
transfer from the linear register to the output buffer is plain, and its
slack reserve covers three levels of spare gates and their wires. Each lane's
zeroing takes two NOR4 (bits 9:6 and 5:2 at 0), a NAND2 that combines them
and two AND2 on bits 1:0, so the six lanes need 12 NOR4, 6 NAND2 and 12 AND2
from the gate groups. The sticky LIMITED needs one OR of limit_hit into the
flop's input.

The A1 RTL and reference model are the A0 files with the patches in
``eco/a1`` applied to a copy, and the A0 files stay as frozen.
``make a1-sources`` builds the copy in ``build/a1/src``, writes the vectors
again with the A1 model and gives the copy a design.json of its own.
``make a1-model-check`` runs the model's tests in the copy. The patches keep
every A0 register and instance name, so the netlist of the metal change can
be proven equivalent to the A1 RTL. In the A1 RTL the zeroing sits in
``ink_out`` at the inputs of both buffer entries, and ``rev_tie`` keeps all
eight tie cells, with bit 0 taken from its tie-high.
