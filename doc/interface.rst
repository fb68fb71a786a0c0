====================
Unimak-CSE interface
====================

Unimak-CSE takes CMYK pixels on a 32-bit valid/ready stream in the pclk
domain and delivers six 10-bit inks on a 60-bit valid/ready stream in the same
domain. An AHB-Lite subordinate on hclk loads the tables, knots and LIMIT and
reports status. This note gives everything that can be seen at the ports and
registers, for both steppings, A0 and A1, and names the stepping wherever they
differ. The arithmetic that produces the inks is given in *Unimak-CSE
specification*, section Arithmetic.

Ports
=====

The pixel ports are on the west edge, the ink ports on the east edge, and the
AHB, clock, reset and test ports on the north edge.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 16 10 8 14 52

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - pclk
     - in
     - 1
     - none
     - pixel clock, 8.70 ns in func, 40 ns in shift
   * - presetn
     - in
     - 1
     - asynchronous
     - pclk domain reset, active low
   * - hclk
     - in
     - 1
     - none
     - AHB clock, 10.0 ns in func, 40 ns in shift, asynchronous to pclk
   * - hresetn
     - in
     - 1
     - asynchronous
     - hclk domain reset, active low

Either clock may run slower in func mode. The reset lengths then count cycles
of the clocks in use, and an access captured just after presetn rises is sure
to be served while the pclk period is no longer than three hclk periods.
Either clock may stop in func mode. While pclk is stopped, ID and STATUS reads
are answered and an access to the pclk side waits until pclk runs again.

.. list-table:: Pixel input
   :header-rows: 1
   :widths: 16 10 8 14 52

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - pix_valid
     - in
     - 1
     - pclk
     - a pixel is offered
   * - pix_ready
     - out
     - 1
     - pclk
     - the engine takes the offered pixel at this edge, driven by a flop
   * - pix_data
     - in
     - 32
     - pclk
     - C in 7:0, M in 15:8, Y in 23:16, K in 31:24
   * - pix_eol
     - in
     - 1
     - pclk
     - last pixel of a line
   * - pix_eop
     - in
     - 1
     - pclk
     - last pixel of a page

.. list-table:: Ink output
   :header-rows: 1
   :widths: 16 10 8 14 52

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ink_valid
     - out
     - 1
     - pclk
     - an ink pixel is offered, driven by a flop
   * - ink_ready
     - in
     - 1
     - pclk
     - the halftoner takes the offered pixel at this edge
   * - ink_data
     - out
     - 60
     - pclk
     - C in 9:0, M in 19:10, Y in 29:20, K in 39:30, O in 49:40, G in 59:50,
       driven by flops
   * - ink_eol
     - out
     - 1
     - pclk
     - pix_eol of the same pixel
   * - ink_eop
     - out
     - 1
     - pclk
     - pix_eop of the same pixel

.. list-table:: AHB-Lite subordinate
   :header-rows: 1
   :widths: 16 10 8 14 52

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - hsel
     - in
     - 1
     - hclk
     - subordinate selected
   * - haddr
     - in
     - 16
     - hclk
     - byte address
   * - htrans
     - in
     - 2
     - hclk
     - NONSEQ and SEQ are transfers, IDLE and BUSY are not
   * - hwrite
     - in
     - 1
     - hclk
     - 1 for a write
   * - hsize
     - in
     - 3
     - hclk
     - only 3'b010 (32 bits) is served
   * - hwdata
     - in
     - 32
     - hclk
     - write data, in the data phase
   * - hready
     - in
     - 1
     - hclk
     - the previous transfer on the bus ends at this edge
   * - hrdata
     - out
     - 32
     - hclk
     - read data, valid in the cycle that ends an OKAY read
   * - hreadyout
     - out
     - 1
     - hclk
     - the subordinate's data phase ends at this edge
   * - hresp
     - out
     - 1
     - hclk
     - 1 for ERROR

.. list-table:: Test
   :header-rows: 1
   :widths: 16 10 8 14 52

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - scan_en
     - in
     - 1
     - pclk and hclk in shift
     - scan shift enable, low in func
   * - test_mode
     - in
     - 1
     - static
     - bypasses the reset synchronizers, low in func
   * - scan_in
     - in
     - 17
     - pclk for bits 15:0, hclk for bit 16
     - chain inputs
   * - scan_out
     - out
     - 17
     - pclk for bits 15:0, hclk for bit 16
     - chain outputs, tied low until scan insertion

In func mode scan_en and test_mode must be low. The parameter ``KNOTS`` sets
the number of knots per ink. It is 9 in the built design, and 17 and 33 are
the other accepted values.

Pixel and ink streams
=====================

Both streams follow the same valid/ready rules.

- A pixel moves at a rising pclk edge where valid and ready are both high.
- Once valid is high, the source keeps valid high and keeps data, eol and eop
  unchanged until the pixel moves. The producer must keep this rule on the
  pixel input, and the engine keeps it on the ink output.
- Ready may rise or fall in any cycle, with or without valid. The engine's
  pix_ready and ink_valid are flops and never depend on pix_valid or
  ink_ready in the same cycle. ink_ready may depend on ink_valid.
- While valid is low, data, eol and eop may take any value.

The engine delivers every accepted pixel exactly once and in the order
accepted, carrying its eol and eop to ink_eol and ink_eop. It does not count
pixels or check the markers, so any pattern of eol and eop passes through
unchanged, and no gap is needed between lines or pages.

pix_ready is high when ENABLE is set, the pclk domain is out of reset and the
output buffer is not full. With ENABLE set and ink_ready held high the engine
takes a pixel in every cycle that pix_valid is high, which is 114.9 Mpixel/s
at 8.70 ns. A pixel accepted at edge n appears on ink_valid and ink_data after
edge n + 14 when there is no back-pressure, and it moves at edge n + 15 if
ink_ready is high. While ink_ready is low the pixels wait inside, pix_ready
falls once the output buffer is full, and none is lost.

In A1 an ink whose output curve gives 1, 2 or 3 is delivered as 0, so every
ink on ink_data is either 0 or 4 to 1023. Each of the six inks is judged on
its own, and the other inks of the pixel are not affected. A0 delivers the
curve's value unchanged. Latency and throughput are the same in both
steppings.

presetn is the one exception to these rules. It drops ink_valid and pix_ready
at once, and the pixels inside the engine are lost.

AHB-Lite subordinate
====================

Transfers
---------

A transfer is captured at an hclk edge where hsel, htrans[1] and hready are
all high. Transfers with htrans IDLE or BUSY, or with hsel low, have no
effect and see hreadyout high and hresp low. Every beat of a burst is treated
as a single transfer. Only 32-bit transfers to word addresses are served. A
transfer with hsize other than 3'b010 or with haddr[1:0] other than 0 ends
with ERROR and changes nothing.

- OKAY. Every OKAY response has at least one wait state, so hreadyout is low
  in the first cycle of the data phase. hresp stays low. An access to the
  pclk side takes more wait states while it crosses to pclk and back, and
  their number depends on the phase of the two clocks and on the target.
  Outside resets an access is answered within 9 hclk plus 16 pclk cycles of
  its capture.
- ERROR. After zero or more wait states with hresp low, an ERROR takes two
  cycles, first hresp high with hreadyout low, then hresp high with
  hreadyout high. An access that ends with ERROR changes nothing, except for
  the node staging bit as given in section Node writes.

hwdata is taken at the first hclk edge of the data phase. hrdata is valid in
the cycle that ends an OKAY read, and its value in other cycles is not
specified. Unused bits read as 0, and unused write bits are ignored. The
subordinate serves one transfer at a time and holds the bus with wait states
until it is answered.

Register map
------------

.. list-table:: Address map
   :header-rows: 1
   :widths: 28 24 12 36

   * - Byte address
     - Register
     - Side
     - Notes
   * - 0x0000
     - ID
     - hclk
     - read only
   * - 0x0004
     - STATUS
     - hclk read, pclk write
     - a write crosses to pclk
   * - 0x0008
     - CTRL
     - pclk
     - always writable
   * - 0x000C
     - LIMIT
     - pclk
     - written only while stopped
   * - 0x0400 + 0x100 e + 4 n
     - knot n of ink e
     - pclk
     - e from 0 to 5 (C, M, Y, K, O, G), n below KNOTS
   * - 0x1000 + 0x400 c + 4 x
     - curve c, entry x
     - pclk
     - c from 0 to 3 (C, M, Y, K), x from 0 to 255
   * - 0x8000 + 8 (512 i + 64 j + 8 k + l)
     - node (i, j, k, l), low word
     - pclk
     - i, j, k, l from 0 to 6
   * - 0x8004 + 8 (512 i + 64 j + 8 k + l)
     - node (i, j, k, l), high word
     - pclk
     - i, j, k, l from 0 to 6

Every other address ends with ERROR, and so do a knot with e above 5 or n of
KNOTS or more (9 or more in the built design), and a node with any of i, j, k
or l equal to 7. For a node,
haddr[14:12] is i, haddr[11:9] is j, haddr[8:6] is k, haddr[5:3] is l and
haddr[2] selects the high word.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 12 10 14 14 14 36

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ID
     - 31:8
     - code
     - read
     - 0x435345
     - device code, a write ends with ERROR
   * - ID
     - 7:4
     - zero
     - read
     - 0
     - reads 0
   * - ID
     - 3:0
     - REV
     - read
     - A0 0, A1 1
     - stepping, so ID reads 0x43534500 in A0 and 0x43534501 in A1
   * - STATUS
     - 0
     - IDLE
     - read
     - 1
     - no pixel in the pipeline or the output buffer, synchronized from pclk,
       write ignored
   * - STATUS
     - 1
     - LIMITED
     - read, write 1 to clear
     - 0
     - A0 reads 0. A1 is 1 when the limiter reduced a pixel since the last
       clear or presetn
   * - CTRL
     - 0
     - ENABLE
     - read, write
     - 0
     - the engine accepts pixels while 1
   * - LIMIT
     - 12:0
     - LIMIT
     - read, write
     - 6138 (0x17FA)
     - total ink limit, 6138 means no limit
   * - knot
     - 10:0
     - K[n]
     - read, write
     - 1024 n / (KNOTS - 1), 128 n at 9 knots
     - knot n of ink e, the reset curve is the identity
   * - curve
     - 15:0
     - entry
     - read, write
     - none
     - bits 10:0 are the grid coordinate (UQ3.8), bits 15:11 are stored only
   * - node low word
     - 29:0
     - C, M, Y
     - read, write
     - none
     - node bits 29:0 (C in 9:0, M in 19:10, Y in 29:20)
   * - node low word
     - 31:30
     - spare
     - read, write
     - none
     - node bits 61:60
   * - node high word
     - 29:0
     - K, O, G
     - read, write
     - none
     - node bits 59:30 (K in 9:0, O in 19:10, G in 29:20)
   * - node high word
     - 31:30
     - spare
     - read, write
     - none
     - node bits 63:62

The curve and node tables are SRAMs without a reset value. Their contents are
undefined at power-up, and both resets keep them, except the one word being
written when presetn arrives (for a node, all 64 bits), which is undefined.
Software loads every table before the first pixel. The hclk copies of IDLE and
LIMITED take up to three hclk edges to follow a change in pclk, so STATUS
shows its reset value that much later than the reset itself.

Accesses while pixels flow
--------------------------

The tables and knots are single-ported with the pipeline. Some accesses are
therefore served only while the engine is stopped. We call the engine stopped
when ENABLE is 0 and the pipeline is empty, which means that no pixel is in
any stage, in the input register or in the output buffer. The condition is
decided in pclk when the access reaches the pclk side.

.. list-table:: Accesses by engine state
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Engine stopped
     - ENABLE set or pipeline not empty
   * - ID read, STATUS read
     - served
     - served
   * - STATUS write, CTRL read and write
     - served
     - served
   * - LIMIT read, knot read
     - served
     - served
   * - LIMIT write, knot write
     - served
     - ERROR, no change
   * - curve read and write
     - served
     - ERROR, no change
   * - node read and write
     - served
     - ERROR, no change

To load tables, software clears ENABLE, waits until STATUS.IDLE reads 1 and
then accesses them. Once ENABLE is 0 no pixel enters, so the pipeline can only
drain, and an empty pipeline stays empty until ENABLE is set again. The drain
needs the halftoner, because a pixel waiting on a low ink_ready keeps the
pipeline busy. Where a drain and an access meet, the order is free. The access
is served if the pipeline was empty at the pclk edge that decides it, and
otherwise it ends with ERROR and can be repeated.

Writing CTRL takes effect at one pclk edge. pix_ready follows ENABLE at that
same edge, so the last pixel taken after ENABLE is cleared is the one taken at
that edge, and the first pixel taken after ENABLE is set moves at the next
edge. Where the write falls in the pixel stream is free, and it need not fall
on a line or page boundary. Pixels already taken leave normally. The
producer keeps offering the next pixel while pix_ready is low, and the stream
continues from it when ENABLE is set again. A CTRL write that does not change
ENABLE has no effect on the stream.

Node writes
-----------

A node is 64 bits and the bus writes it in two halves, low word first.

- A low-word write that is served stores bus bits 31:0 in a staging register
  with the node's address and sets the staging valid bit. It does not write
  the bank.
- A high-word write commits all 64 bits to the bank only if the staging valid
  bit is set and the staged address is its own node. It then clears the valid
  bit.
- Each half read fetches the node from its bank and ignores the staging
  register.

.. list-table:: Node write cases
   :header-rows: 1
   :widths: 50 50

   * - Sequence
     - Outcome
   * - low (A), high (A)
     - both OKAY, node A written with all 64 bits, valid bit cleared
   * - high (A) with the valid bit clear
     - ERROR, no change
   * - low (A), high (B)
     - high ERROR, no change, A stays staged
   * - low (A), low (B), high (A)
     - the second low write replaces the staging, high (A) ends with ERROR
   * - low (A) ending with ERROR on the pclk side (engine busy or a field
       of 7)
     - valid bit cleared
   * - high (A) ending with ERROR for any other reason
     - no change, the staging is kept
   * - a node address with a bad hsize or haddr[1:0]
     - ERROR, the staging is not touched
   * - low (A), read of any node, high (A)
     - node A written, reads do not touch the staging
   * - low (A), read of node A before high (A)
     - the read returns the bank's old contents
   * - low (A), presetn, high (A)
     - high ERROR, presetn clears the valid bit
   * - low (A), hresetn alone, high (A)
     - node A written, the staging is on the pclk side

A staged low word is never committed to another node, and a half node is never
written to a bank.

STATUS
------

STATUS is read in hclk from two-flop synchronized copies of pipe_idle and of
the LIMITED flop. hresetn does not reset them. A read returns the value that
each copy holds when the read is answered, so a bit that changes during a read
reads as either its old or its new value, never as anything else. The two bits
are synchronized separately, and one read can combine them from slightly
different pclk cycles.

- IDLE is advisory. It lags the pipeline by up to three hclk edges. A table
  access checks the engine state itself, so a stale IDLE can only lead to an
  ERROR, never to a wrong table.
- In A1, LIMITED is set by any pixel that the limiter reduced (E above 0),
  counted once, at the edge where it advances out of the limiter's input
  stage. A pixel held in that stage, or a stage with no pixel, never sets
  it.
- Writing STATUS with bit 1 set clears LIMITED at one pclk edge. A pixel
  reduced at that same edge sets it again, because a set wins over a clear,
  so no reduced pixel is lost. Which pixels fall before the clearing edge and
  which after is free.
- A STATUS read that follows the clearing write's OKAY returns LIMITED = 0
  unless a pixel was reduced at or after the clearing edge.
- In A0, LIMITED reads 0 and a write to STATUS is answered OKAY with no
  effect.

Resets
======

Each reset can be asserted alone, at any time, asynchronously to both clocks.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - presetn alone
     - hresetn alone
   * - pixels
     - pipeline and output buffer emptied, pixels inside lost, pix_ready and
       ink_valid low while presetn is low
     - keep flowing
   * - CTRL, LIMIT, knots, LIMITED
     - reset values
     - kept
   * - curves and nodes
     - kept, except the word being written (for a node, all 64 bits), which
       is undefined
     - kept, a write already passed to pclk completes
   * - node staging
     - valid bit cleared
     - kept
   * - AHB port
     - ID and STATUS reads served, pclk-side accesses end with ERROR
     - the transfer in progress is abandoned unless it has passed to the
       pclk side, a transfer captured during the release is held with wait
       states and served

Accesses during a reset
-----------------------

- While presetn is low, ID and STATUS reads are answered normally. Every
  access to the pclk side, STATUS writes included, ends with ERROR and
  changes nothing.
- An access that meets the falling edge of presetn, because it is waiting on
  the pclk side or arrives there in the first three pclk cycles of the reset,
  ends with ERROR or with its normal response, and which of the two happens is
  free. In both cases every pclk register holds its reset value after presetn,
  and a table word written by that access holds the old value, the new value,
  or, as the word being written, an undefined value.
- During hresetn the master must drive htrans IDLE and the interconnect must
  hold hready high. The address-phase capture flops have no reset, and the
  first hclk edge with hready high clears them. With no transfer captured,
  hreadyout is high and hresp low. A transfer captured while the hclk domain
  is still in reset, which is only possible during the release, is held with
  hreadyout low and served once the domain is out of reset.
- A transfer in progress when hresetn falls is abandoned, because the master
  is reset with the subordinate, unless it has passed to the pclk side. An
  access passes to the pclk side at the hclk edge that launches its request,
  with its address and the hwdata taken at the first hclk edge of its data
  phase.

  - In func mode the launch comes at the third hclk edge after the address
    phase at the earliest, and only if hresetn was still high at the hclk
    edge before it. An access captured at least 4 pclk cycles after the
    previous pclk-side access ended launches at that third edge, so it
    completes if hresetn falls after the second hclk edge of its data phase
    and is abandoned if it falls before. Otherwise its launch may wait for
    that access's request to return, up to 4 pclk plus 3 hclk cycles after it
    ended, and a fall before the hclk edge before the launch abandons it too.
    A fall at the deciding edge has either outcome.
  - In test_mode the launch comes at the first hclk edge of the data phase at
    the earliest, or later while the previous request returns, and only if
    hresetn is high at the launch edge. The access completes if hresetn falls
    after its launch and is abandoned if it falls before.

  An access that has passed to the pclk side completes there with its own
  address and data, and its response is dropped. One that has not is never
  launched, so no register or table word takes a value that a manager in
  reset drove. The next access to the pclk side waits until a passed request
  has been answered.

First access after a reset
--------------------------

- After hresetn rises, the hclk domain stays in reset for two to three more
  hclk edges. A transfer captured in that time, including one in the first
  hclk cycle after hresetn rises, is held with wait states and then served
  normally. It is never dropped and never answered OKAY without being done. An
  access to the pclk side also waits for a request that was in flight when
  hresetn fell.
- In func mode an access whose address phase is captured at an hclk edge
  after presetn has risen is served normally. Its request launches at least
  three hclk cycles (30 ns) after the capture and is served no earlier than
  the third pclk edge after the launch, and the pclk side is out of reset at
  the third pclk edge after presetn rises at the latest, so one pclk edge
  between the release and the launch is enough. *Unimak-CSE specification*,
  section Resets, gives the margin.
- An access whose request reaches the pclk side while that side is still in
  reset ends with ERROR and changes nothing. An access launched in the cycles
  around the release of presetn therefore ends with ERROR or is served
  normally, and which of the two happens is free.

Minimum length
--------------

presetn and hresetn must each stay low for at least 4 pclk cycles plus 4 hclk
cycles, which is 74.8 ns in func mode, with both clocks running. In test_mode
each reset must still stay low for at least 4 pclk plus 4 hclk cycles of the
clocks in use, with both clocks running. Both resets
may be asserted together or overlap in any way. Where they overlap, the length
counts from the later of the two falling edges. At power-up both resets must
be asserted together for at least that long, because the power-up state of
the configuration path is cleared only while both are low. *Unimak-CSE
specification*, section Resets, derives these lengths.
