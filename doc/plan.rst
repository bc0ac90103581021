===========================
RSU Periphery Specification
===========================

Design
======

The RSU periphery is the readout band under the pixel matrix of one repeated
sensor unit. It takes hits from the 256 double columns above it, packs
neighbouring pixels into cluster words, frames the words into packets and
merges those packets with the traffic of the units to its west onto a 32-bit
backbone. A tracker segment stitches twelve units end to end, so the west and
east backbone ports of each unit meet an identical copy of this block, and
the unit at the east end meets the end-cap serializer. The block runs at
80 MHz on sky130 (sky130_fd_sc_hd and the kit's SRAM macros).

You build the block at two levels. The tile is hardened once and placed four
times as identical copies. Each copy learns its index from the strap input
``tile_id[1:0]``, tied at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Instances
     - Planned cells
     - Signal layers
   * - Tile
     - ``rsu_tile``
     - ``u_tile0`` to ``u_tile3``
     - 14,000 each (estimate)
     - met1 to met4
   * - Top
     - ``rsu_top``
     - 1
     - 11,000 of its own (estimate)
     - met1 to met5

The units are these.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``rsu_col_fifo``
     - tile
     - hits of one double column, each with its readout's BC, in flops
   * - ``rsu_rr_arbiter``
     - tile
     - grants one of 64 columns, eight groups of eight
   * - ``rsu_cluster_packer``
     - tile
     - merges neighbouring pixels of one column into a cluster word
   * - ``rsu_packet_framer``
     - tile
     - groups cluster words into packets and appends the header
   * - ``rsu_tile_regs``
     - tile
     - masks of the 64 columns and the event counters
   * - ``rsu_pkt_buffer``
     - top
     - stores one tile's packets in an SRAM and reads them out to the merge
   * - ``rsu_elastic_buffer``
     - top
     - stores upstream words, bypasses the SRAM when it is empty, returns
       credits
   * - ``rsu_ring_merge``
     - top
     - chooses the next word for the east port and keeps the credit count
   * - ``rsu_token_state``
     - top
     - one copy of the token and credit state (two instances)
   * - ``rsu_trc_checker``
     - top
     - two-rail checker tree with a complementary enable
   * - ``rsu_axi_regs``
     - top
     - AXI4-Lite slave and the core's configuration registers
   * - ``rsu_clock_ctrl``
     - top
     - phase register, register clock gate and BC counter
   * - ``rsu_sram_512x32``, ``rsu_clock_gate``
     - both
     - wrap the SRAM macro and the clock gate cell

Ports, registers and the outcomes that you can see at them are specified in
*Ports and Registers*. This document gives the rules behind them, the
floorplan and the clocking.

Data flow
=========

Column readout
--------------

The matrix hands over the hits of one readout of a double column back to
back, in ascending address order, and keeps ``dc_valid`` low for at least one
cycle between two readouts. A readout starts in a cycle in which ``dc_valid``
is high after a cycle in which it was low. In that cycle the column loads the
current bunch crossing (BC) into its ``readout_bc`` register, and all hits of
the readout are stored with that value, however long they wait for
``dc_ready``. A hit therefore carries the crossing of its readout, and a stall
across a crossing boundary cannot move it into the next one (S1 in *Design
Review*).

Each column has a flop FIFO of ``COL_FIFO_DEPTH`` entries that holds the
10-bit address and the 8-bit BC. The depth is 2, which keeps every scan
chain near its limit of about 1,000 registers (see `Tile area`_). ``dc_ready`` comes
from a register whose next value is the run bit and room in the FIFO, so a hit
waits in the matrix instead of being lost. A masked column leaves its FIFO
unused. Its ``dc_ready`` follows the run bit, and its hits are counted and
dropped. The run bit is 0 after a core reset, so the columns take nothing until
software has set the unit number and the masks (R7).

Arbiter, packer and framer
--------------------------

The arbiter grants one non-empty column whenever the packer can open a
cluster. It works in two levels (eight groups of eight columns) to meet the
cycle at the slow corner. The group level has one round-robin
pointer and each group has its own column pointer. A grant moves the group
pointer past the granted group and only that group's column pointer past the
granted column, so a non-empty column is granted within 64 grants.

The packer opens a cluster word on the head entry of the granted column and
pops it. That entry's address is the word's base *a*, and its 8-bit BC *b* is
the word's BC. In each following cycle the packer looks at the same column's
new head entry. It takes the entry into the word, pops it and sets map bit
(address - *a* - 1) when the entry carries BC *b* and its address lies above
the last address taken into the word and at most at *a* + 6. An empty column,
or the first head entry that fails this test, closes the word, and that entry
stays in the column for a later word. The packer takes at most one entry a
cycle. A cluster word of *n* hits (1 to 7) therefore takes *n* + 2 cycles
from its grant to the next grant, one for the grant, one for each hit and
one for the look that ends the cluster, because the hand-over to the next
column starts from registers.

Because the addresses of a readout rise, a repeated or lower address with
BC *b* can only come from a later readout with the same 8-bit BC. It starts
a word of its own, and no hit is folded into a map bit that is already set.
Every hit taken in an unmasked column appears in exactly one cluster word. For
example, let the head entries of column 192 (tile 3, column 0) be addresses
10 and 12 of one readout at BC 144 and then address 12 of a readout 512
cycles later, whose BC is 144 again. The packer sends base 10 with map bit 1
set, then base 12 with map 0.

The framer forwards each closed cluster word on ``pkt_*`` and counts it. It
closes the packet after the 15th word, or as soon as the packer has no open
cluster and all column FIFOs are empty, provided the packet holds a word. It
then sends the header as the last word of the packet, marked by ``pkt_header``.
The header takes the unit number on ``cfg_unit`` in the cycle in which the
framer closes the packet.

Word formats
------------

A cluster word holds the hits of one column with one 8-bit bc value.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - bc
     - the readout's bunch crossing
   * - 23:22
     - tile
     - tile index (``tile_id``)
   * - 21:16
     - column
     - double column within the tile, 0 to 63 (top column = 64 tile + column)
   * - 15:6
     - base
     - address of the first pixel of the cluster
   * - 5:0
     - map
     - bit *j* is set when address base + 1 + *j* was hit

A packet is one header and 1 to 15 cluster words, 2 to 16 words in all. The
tile sends the header last, and on the backbone it goes first.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - marker
     - 4'hA
   * - 27:24
     - count
     - cluster words in the packet, 1 to 15
   * - 23:16
     - unit
     - unit number (register UNIT)
   * - 15:10
     - reserved
     - 0
   * - 9:8
     - tile
     - tile index
   * - 7:0
     - bc
     - BC of the first cluster word

Note that a cluster word of crossing 0xA0 to 0xAF also starts with 4'hA. A
receiver finds packet boundaries by counting words from a header, not by
the marker alone.

Packet buffers
--------------

Each tile owns a packet buffer in the top, made of one 512x32 SRAM
(``sky130_sram_2kbyte_1rw1r_32x512_8``, wrapped by ``rsu_sram_512x32``). Port 0
writes whole words and port 1 reads. When the first cluster word of a packet
arrives, the write side reserves the next address for the header and writes
the cluster words after it. When the header arrives it goes into the reserved
slot, and the packet is then committed. Reads cover only committed words, so a
packet leaves header first and only once all of it is in the SRAM. The two
ports do not address one word in the same cycle, because writes go only to
uncommitted words and reads only to committed ones. ``pkt_ready`` is a
register in the buffer. It is high in the cycle after one in which at most
508 of the 512 words were in use (written or reserved, and not yet read).
The margin covers the words and the header slot that the tile can add before
it sees ``pkt_ready`` fall.

The SRAM drives read data after the falling edge that follows the read edge.
A register beside the macro captures it at the next rising edge, and the word
then crosses the band in one cycle into the tile's eight-entry prefetch FIFO
at the merge. The read control issues a read only
while it holds a prefetch credit. It starts with eight and gets one back,
through a register, for each word that the merge takes from the FIFO.

Elastic buffer and bypass
-------------------------

Upstream words are captured in the west input register at the west edge. Each
word is either written into the elastic buffer, a fifth SRAM of the same kind,
or bypasses it into the merge's upstream prefetch FIFO (eight entries). The
bypass is taken only when all three of these hold:

* the SRAM holds no word,
* neither of its two read stages (read issue and read-data register) holds a
  read,
* the west side's registered count of free entries in the upstream prefetch
  FIFO is not zero.

Otherwise a bypassed word could overtake the last word still being read, meet
it at the FIFO's single write port, or overrun the FIFO (R1). The buffer reads
one word a cycle while the free count allows. One pulse leaves on
``bb_w_credit`` for each word that goes toward the merge, read or bypassed.
The buffer holds 512 words, which is where the west neighbour's credit count
starts. A word is written again into an address only after its read, because
the credit for it goes out at the read and comes back as a new word at least
four cycles later.

Ring merge
----------

The merge sits in a column at the east end of the band. It serves five
sources in token order, upstream (U) and then tiles 0 to 3 (T0 to T3). Its
registered state is the token holder, the words left in the current packet and
the east credit count. Each cycle it chooses, from that state and the heads of
the prefetch FIFOs, the word for the east output register. These rules apply:

1. Contiguity. While words are left in the current packet, the holder's next
   word goes out, one per cycle, until the packet ends.
2. Exhaustive service. At the end of a packet, and while the merge is idle,
   the token stays with the holder if it has another packet ready.
3. Same-cycle hand-over. Otherwise the token moves in the same cycle to the
   first source after the holder, in ring order, that has a packet ready, so
   no cycle is lost at a hand-over.
4. Wait for credit. The holder starts a packet only when the east credit count
   is at least the length of the packet (count + 1). It waits for credit
   rather than pass the token to a source with a shorter packet, which would
   leave long packets waiting for ever on a credit-limited link (R3).
5. Readiness. A tile counts as ready once the header of its next packet heads
   its prefetch FIFO, which can happen only after the packet is committed.
   Upstream counts as ready once a header heads the upstream prefetch FIFO
   (cut-through, R2). Cut-through is safe because no unit starts a packet
   without credit for the whole of it, so the rest arrives one word a cycle.
6. Credit. The east credit count is 512 after a core reset. Each word sent
   takes one credit, and each registered pulse on ``bb_e_credit`` gives one
   back. A send and a pulse in the same cycle leave the count unchanged.

After a core reset upstream holds the token.

Pipeline
--------

Without contention a word passes through the unit in three edges. A header that
the west input register captures at edge *n* enters the upstream prefetch FIFO
at edge *n* + 1 and the east output register at edge *n* + 2. This holds when
the elastic buffer is empty with no read in flight, the upstream FIFO has a
free entry, upstream holds the token or the merge is idle, and credit covers
the packet.

A word on its way from a packet buffer passes the read issue, the read-data
register beside the macro and the crossing register before it reaches the
prefetch FIFO. The loop from taking a word at the merge to the arrival of its
replacement is five edges (see `Prefetch depth`_).

Token and credit checking
=========================

Two copies are kept of the token state (holder and words left) and of the
credit count, in the instances ``u_state_a`` and ``u_state_b`` of
``rsu_token_state`` inside ``rsu_ring_merge``. Each copy computes its own next
state and registers ``bb_e_credit`` separately. Both instances carry keep
attributes, because a synthesis tool would otherwise merge the copies and the
checker would compare a register with itself (R5). Copy A drives the merge, and
copy B is only compared.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Values
   * - source
     - 3
     - 0 for U, 1 to 4 for T0 to T3
   * - left
     - 5
     - 0 to 15, the cluster words still to send after the header
   * - credit
     - 10
     - 0 to 512

``rsu_trc_checker`` compares the 18 bits with a tree of two-pair comparator
cells, as described in *The Design for Controllable Self-Checking Checker*
(S. H. Yang and K. S. Lee), section II.2 and Fig. 2. A cell takes the pairs
(a0, a1) and (b0, b1) and gives z0 = a0 b0 + a1 b1 and z1 = a0 b1 + a1 b0. A
pair is a code when its two rails differ. The pair of state bit *i* is
(A\ :sub:`i`, not B\ :sub:`i`), so it is a code exactly when the copies agree.
With the 18 state pairs, the enable pair and the parity pair the tree has
19 cells.

A cell tests itself only if normal operation applies all four code inputs to
it (same document, Table 1). The state cannot do that alone. When the link is
idle the state does not move at all, and in traffic the upper credit bits and
the upper source bit hardly ever change (R4, S5). Each pair is therefore XORed,
on both rails, with a bit of a free-running scramble register, a 4-bit LFSR
(x\ :sup:`4` + x\ :sup:`3` + 1) with a period of 15 cycles. The XOR keeps a
code a code and a noncode a noncode. The scramble bits are assigned so that
the two inputs of each cell carry linearly independent combinations of them,
so all cells see all four codes as the register runs, whatever the state
does.

The check enable is a complementary pair (``CHECK_T``, ``CHECK_F``) held in two
separately written register bits, and each rail acts on one output rail. The
pair enters the tree as a leaf of its own, with not (``CHECK_F`` xor
``phase_q``) on rail 1 and not (``CHECK_T`` xor ``phase_q``) on rail 0, so it
alternates in each cycle. The parity of copy A and the parity of copy B enter
as a further leaf, XORed with two scramble bits so that its cell sees all four
codes. This leaf cancels the share of the state bits at the root, so the root
follows the phase alone while the copies agree.

Two multiplexers after the root form the output. Output rail 1 is the root's
rail 1 while ``CHECK_T`` is 1 and not ``phase_q`` while it is 0. Output rail 0
is ``phase_q`` while ``CHECK_F`` is 1 and the root's rail 0 while it is 0.
With (1, 0) the tree compares. With (0, 1) the output is the opposite
alternation, {not ``phase_q``, ``phase_q``}, which is a valid code whatever
the copies hold and shows at the port that checking is off. With (0, 0) or
(1, 1) the enable leaf is a noncode, and the output is a noncode in every
cycle while the copies agree and ``ERR_INJECT`` is off, and at least in every
second cycle otherwise. Any single stuck-at fault on a net that one enable
rail or one gate drives (the enable registers, the enable leaf, the select of
either output multiplexer) gives a noncode while checking is on. The
controllable checker of the same document (section III) has two control
inputs for the same reason, because with one a stuck check-off could not be
detected.

The output pair is registered and drives ``check_rail[1:0]``. With checking on
and the copies agreeing it is {``phase_q``, not ``phase_q``} of the cycle
before, and with checking off {not ``phase_q``, ``phase_q``}, so in either
mode it alternates between 2'b01 and 2'b10 in each cycle. During a core reset
it holds 2'b10. A noncode (2'b00 or 2'b11) sets the sticky ``CHECK_ERR`` bit.
``ERR_INJECT`` inverts one chosen bit of copy B at the checker input, so that
you can drive the error path from the ports.

Clocks and modes
================

The clock pin ``clk`` sits in the middle of the south edge. The register clock
``reg_clk`` is ``clk`` passed through ``rsu_clock_gate``, which wraps
``sky130_fd_sc_hd__sdlclkp_4``. Its GATE input is ``phase_q``, a core register
that toggles every cycle, and its SCE input is ``scan_en``. The gate lets a
rising edge through only when ``phase_q`` was 1 in the cycle that the edge
ends, so ``reg_clk`` has every second ``clk`` edge and runs at 40 MHz from the
same source. The SDC creates ``reg_clk`` as a generated clock (divide by 2) on
the gate's GCLK pin.

All paths between ``clk`` and ``reg_clk`` are timed as ordinary
single-cycle paths of 12.5 ns, with no multicycle or false path. Core logic
that needs a single pulse from a ``reg_clk`` register samples it in a cycle in
which ``phase_q`` is 1.

``reg_phase`` is a register that equals ``phase_q`` and ``axi_run`` in each
cycle, where ``axi_run`` is the registered core reset (high while the core
runs) delayed by one more register. It tells the AXI master outside, which
runs on ``clk``, at which edges the register port is active (*Integration
Notes*, section Register port). Outside a core reset these are the register
clock edges. During a core reset ``phase_q`` is held at 1, so ``reg_clk`` runs
at the ``clk`` rate and the register reset's port register and the AXI
slave's reset still see edges. The AXI port budgets (12.5 ns outside against a
25 ns register clock) do not hold at that rate, so the slave changes state
only at edges that end a cycle with ``axi_run`` high, and ``reg_phase`` is
low. The master outside then sees a stopped clock (P1 in *Design Review*).

The BC counter ``bc[7:0]`` in ``rsu_clock_ctrl`` is a core register that
advances at each ``clk`` edge that ends a cycle in which ``reg_phase`` is
high, so a bunch crossing lasts two ``clk`` cycles and the counter follows
the register clock edges that the port shows. It is 0 after a core reset, wraps at 256 and
goes to the tiles on their ``bc`` ports.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - Register clock
   * - ``func`` (also scan capture)
     - 12.5 ns
     - 0
     - 25 ns, every second edge
   * - ``shift``
     - 50 ns
     - 1
     - all ``clk`` edges, through the gate's test enable, so all registers
       shift on ``clk``

Clock tree
----------

Each level's tree is built after placement. The tile's tree is the tree
builder's own, with each clock gate's subtree then delayed by buffers at the
gate until its registers lie near the mean arrival. Inside the routed tile
a register is clocked 2.30 ns (ss_100C_1v60) or 0.86 ns (ff_n40C_1v95) after
the tile's ``clk`` pin, and the tile's views carry that figure as the pin's
clock tree path.

At the top the tree has four parts, so that the top's registers, the SRAM
clock pins and the tiles' registers are clocked together.

.. list-table::
   :header-rows: 1

   * - Part
     - Sinks
     - Construction
   * - Root
     - the whole tree
     - one ``clkbuf_16`` beside the ``clk`` pin, so the port drives one
       small load
   * - Register tree
     - the top's registers and its 46 clock gates
     - the tree builder's H-tree over clusters of at most 10 sinks within
       80 um, with a buffer at least every 250 um, built with the SRAM and
       tile clock pins held off the net and ``reg_clk`` left out; the clock
       gates are resized to ``sdlclkp_4`` first. Registers left on a net
       that also feeds clock buffers, or on a net that reaches over 300 um
       with its driver, are split into clusters of at most 150 um, each
       behind its own ``clkbuf_8``
   * - SRAM pins
     - ``clk0`` and ``clk1`` of the five SRAMs
     - each on a ``clkbuf_8`` of its own beside the pin, fed in parallel
       with the nearest leaf buffer of the ungated register tree
   * - Tile branch
     - the four tiles' ``clk`` pins
     - ``clkbuf_16`` buffers from the root through the SRAM gap nearest to
       it and along the channel to a point between tiles 1 and 2, then to a
       point between each pair of tiles and on to each tile pin, at most
       500 um apart, so the branch is symmetric
   * - Balance
     - every group
     - buffers in front of the ungated tree's root, each clock gate and the
       tile branch until each group's mean rising arrival (the tiles with their
       internal latency) lies within 0.1 ns of the latest group of the first
       pass, first on the placement estimate and again on the global routes.
       There each SRAM clock pin is delayed too if it is early, in a pass
       that delays no other group, because its buffer hangs on a leaf of the
       ungated tree

The tree builder's own balancing is not used at the top. With the tiles and
SRAMs on its macro tree it padded every register path by several
nanoseconds, and it found no path to the registers of ``reg_clk``, whose
gate it then delayed by about 4 ns (*Runs*, run record of the top's clock
tree). ``reg_clk`` is left out while the tree is built and read again with
the constraints afterwards. Setup is repaired with the slow corner alone and
hold with the fast corner alone, because with both corners loaded the
generated clock's latency mixes them.

The router lays most clock wire on met1 and met2, whatever the clock layer
range asks, so the tree's estimate uses the routed top's measured 0.75 ohm
and 0.16 fF per um instead of met3's figures. Even so, long clock nets come
out slower once routed than estimated, so the tree is balanced again on the
global routes, at ss, with every net routed again after each pass, before
hold is repaired there at ss and then at ff with a 0.1 ns margin. Each part
of the route ends its repairs with a full global route, because incremental
routes of a few hundred changed nets ended congested. After detailed
routing, the repair stage extracts each corner with the sign-off's rules,
repairs slew, setup and hold at ss twice (the second time on the first
session's routed wires), then hold at ff in the func and the shift mode to
0.03 ns, and routes only the nets that it changed (*Runs*, run records of
the clock estimate, the routed repair, and r16 and r17).

Floorplan
=========

Outline
-------

The die measures about 3,900 by 1,050 um. From north to south it holds four
bands.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - Tiles
     - about 400 um, set by the floorplan stage
     - ``u_tile0`` to ``u_tile3`` from west to east, about 945 um wide and
       40 um apart, each under its 64 columns
   * - Channel
     - about 85 um
     - packet buses, configuration bus, ``bc``, the upstream crossing, the
       packet buffers' write controls and the tile side of the register block
   * - SRAM row
     - 416.5 um
     - elastic buffer, then packet buffers 0 to 3, about 60 um apart, and the
       merge column at the east end
   * - South strip
     - at least 150 um
     - read-data registers under each packet buffer and their eastward buses,
       the register block and ``rsu_clock_ctrl`` in the middle, the west input
       registers and the elastic buffer's write side at the west end

The ``dc_*`` nets run straight down from the north edge to the north face of
each tile. The gaps between the SRAMs and between the tiles hold no rows, so
they carry routing alone. Every net that crosses the SRAM row passes through
a gap, the elastic buffer's west strip or the merge column, because the SRAMs
block met1 to met4 and leave only met5, which runs east to west. The gaps
between tiles are closed to the global router on met1 to met4. Left open,
they let nets that found the channel full climb to the north strip, run
along it on met1 and come down another gap at several times their length.

The register block is fenced in two halves on either side of the SRAM gap
nearest the die's middle (between packet buffers 1 and 2). The placement
stage places the design once, splits ``u_regs`` and ``rsu_clock_ctrl`` by the
side of the SRAM row on which each cell landed, fences the south half in the
south strip and the channel half in the channel, both centred on that gap, and
places again. The AXI side then stays by its pins, the configuration and
status buses to the tiles stay in the channel, and the nets between the
halves climb through the gap. Each tile's scan ports sit on the south edge
under the SRAM gap below that tile, for the same reason. The merge column, about 200 um wide, lies east of packet buffer 3
and spans the SRAM row and the south strip. It holds the prefetch FIFOs, the
token state copies, the checker, the credit logic and the east output register,
so no long wire enters the send decision.

Macros
------

The SRAM macro is 683.1 by 416.54 um. In the kit's orientation its write port
(``din0``, ``wmask0``) faces south, its write control and ``clk0`` sit low on
the west face, its read data ``dout1`` faces north, and most of its read
address pins sit low on the east face.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Reason
   * - Elastic buffer
     - R0
     - The write pins face the west input registers in the south strip. Its
       read data exits on the north face into the channel and runs east to the
       merge there. At least 30 um of rows lie between the macro and the
       west edge, so buffers fit beside its west pins (R8).
   * - Packet buffers 0 to 3
     - MX
     - The write port faces the tiles and the read data faces the south strip.
       Each read control sits in the south strip under its macro, by the
       port 1 address pins, since the gaps carry routing alone.

The late change needs new logic beside the token state, not a metal-only
edit, so no spare cells are placed. A room of 100 x 100 um is kept free in
the merge column, 100 um above the token state's centroid as the first
placement puts it. Fixed filler cells hold it through placement, the clock
tree and routing, and the route stage hands it back to ordinary filler
before the final fill. The placement stage writes its corners to
``build/rsu_top/eco_room.txt``. The change adds about 220 cells and
1,600 um2 (16 flip-flops). As an edit of the frozen routed database
(``make eco-edit``), with the token state's new logic in the room or
among its old cells, the change does not route: the column's routing
round the token state is full once the frozen top is routed (run records
r25, r27, r35 and r36). The late change's top is therefore laid out anew
from the frozen floorplan (``make eco``, *Late change* below), where the
patched top routes globally with no overflow (run p1).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``dc_*``
     - north
     - met2
     - above the columns of each tile, at the x of the tile's north-face pins
   * - ``bb_w_*``
     - west
     - met3
     - level with the south strip
   * - ``bb_e_*``
     - east
     - met3
     - at the same heights as the west pins, since the neighbour's pins meet
       them
   * - ``clk``
     - south
     - met2
     - middle
   * - ``s_axi_*``, ``rst_n``, ``reg_phase``, ``check_rail``, scan
     - south
     - met2
     - around ``clk``, beside the register block
   * - supplies
     - south
     - met5
     - entries spread along the south edge

A tile has its ``dc_*`` pins on its north face on met2, in the order of the
top's ports above it, and its other signal pins on its south face on met2,
facing the channel. Its supply pins are on met4.

Power grid
----------

The tiles use met1 to met4 and have their supply pins on met4. The top routes
on met1 to met5. It runs met5 straps over the full width of the die, above the
tiles and the SRAMs, and joins them to the met4 supply pins of the tiles and of
the SRAMs (``vccd1``, ``vssd1``).

Each unit is fed at its own supply entries along the south edge, on met5, and
the drop analysis places its sources there. The met5 straps still meet the
neighbours' straps at the west and east edges. In a segment of identical
units fed the same way, no current crosses those joins. Feeding a unit at the
joins instead, as if the neighbours' rails were ideal supplies, hides the
drop of the segment, because each neighbour draws the same current and is
itself fed only through its neighbours (S2).

The 16 VDD and 16 VSS entries are 10 um wide and 243.76 um apart, a pitch
that keeps every edge on the 5 nm manufacturing grid. Because the SRAMs and
the tiles block met4, the tiles' current climbs from the south band through
the met4 straps in the SRAM gaps and in the gaps between tiles alone. The
gaps between tiles carry no signal routing, so they hold extra met4 straps
of both nets between the grid's own (11 in the three gaps).

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A tile may drop 1% (18 mV at 1.80 V) and the top 2% (36 mV).
Each SRAM is taken as 6 mW.

Sizes and margins
=================

Strip and bands
---------------

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Die width
     - about 3,900 um
     - five SRAMs and four gaps (5 x 683.1 + 4 x 60 = 3,655.5 um), 30 um of
       rows west of the elastic buffer and the 200 um merge column give
       3,885.5 um
   * - Tile width
     - 945 um
     - (3,900 - 3 x 40) / 4, with the channels between tiles at the 40 um
       limit
   * - Die height
     - about 1,058 um
     - tile (356.3 um) + channel (85 um) + SRAM (416.5 um) + south strip
       (166 um, 150 um raised until the SRAM's top edge suits the global
       router's cells), with the edge margins
   * - Channel
     - 85 um
     - At 62 um the channel's horizontal tracks ran out where the
       configuration bus, the four status buses and the elastic buffer's
       read data pass the register block, and the global router escaped over
       the tiles and SRAMs (3,799 gcells of overflow). At 85 um and at 100 um
       it reported none (run record of the top's routing).
   * - South strip
     - at least 150 um
     - R9 counted about 236 horizontal tracks in 100 um against 115 to 185
       long horizontal nets. The prefetch FIFOs left the strip for the merge
       column, and 150 um gives about 350 tracks.
   * - Merge column
     - 200 by about 570 um
     - the prefetch FIFOs and their read muxes (1,280 bits, about 57,000 um2)
       take half of its 114,000 um2, and the merge logic shares the rest

Tile area
---------

The tile starts at 50% utilization. At depth 2 the column FIFOs
(64 x 2 x 18 = 2,304 bits) and the readout BCs (64 x 8 = 512 bits) make up
2,816 of the tile's 3,771 flip-flops. As scan flip-flops
(``sky130_fd_sc_hd__sdfxtp_1``, 26.3 um2) they alone take about 74,000 um2.
The floorplan stage sizes the tile height from the cell area at 50%
utilization over the 945 um width, and the die height follows from it (R10).

The figures below come from the flow's synthesis (Yosys with inferred clock
gates, Kogge-Stone adders and ``abc -D 12500``, mapped at ss_100C_1v60),
before scan insertion and placement. Depth 3 comes nearer the planned
14,000 cells, but its 5,005 flip-flops give four tile chains of 1,252
registers against the limit of about 1,000, and its floorplan run gave a tile
451.5 um tall, which makes the die about 1,105 um against about 1,050. Depth 2
meets both (943 registers a chain), so it is the accepted depth, and the tile
is smaller than the estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - After synthesis
   * - Tile cells
     - 14,000 (estimate)
     - 10,624 at depth 2 (128,234 um2), 15,069 at depth 3 (169,035 um2,
       5,005 flip-flops, 196 clock gates)
   * - Top cells of its own
     - 11,000 (estimate)
     - 7,199 (73,158 um2, 2,120 flip-flops)
   * - ``COL_FIFO_DEPTH``
     - 2, with 1 to 3 accepted
     - 2
   * - Tile height at 50% utilization
     - about 400 um
     - set by the floorplan stage, which prints it in its line
       ``floorplan: die ... um``
   * - Registers in the longest scan chain
     - at most about 1,000
     - set by the scan stage. The tile's 3,771 flip-flops in four chains
       give about 943.

Timing
------

A path has the period less the uncertainty, and a 5% late derate stretches
its delay. The budget inside the block for each kind of path is therefore
(period - outside delay - 0.375 ns) / 1.05 at the slow corner.

.. list-table::
   :header-rows: 1

   * - Path
     - Inside
     - Derivation
   * - Register to register on ``clk``
     - 11.5 ns
     - (12.5 - 0.375) / 1.05
   * - Backbone port to or from its register
     - 3.8 ns
     - (12.5 - 8.1 - 0.375) / 1.05
   * - Double-column port
     - 6.8 ns
     - (12.5 - 5.0 - 0.375) / 1.05
   * - AXI port, against ``reg_clk``
     - 11.5 ns
     - (25 - 12.5 - 0.375) / 1.05
   * - Control port (``rst_n``, ``reg_phase``, ``check_rail``)
     - 5.6 ns
     - (12.5 - 6.25 - 0.375) / 1.05
   * - Scan port in ``shift``
     - 23.5 ns
     - (50 - 25 - 0.375) / 1.05

The backbone ports leave 12.5 - 8.1 = 4.4 ns inside the block before the
uncertainty and 3.8 ns after it. That is about a register's clock-to-output,
an output buffer and a short wire. The west input registers and the east
output register therefore sit within 100 um of their pins, and nothing but
wire lies between pin and register.

The send decision (credit, token and source), its five-way data mux and the
east output register fit one 11.5 ns cycle because they share the merge
column. The crossing of the band, about 3.7 mm, always starts and ends in a
register and carries nothing else in its cycle.

Tile port budgets
-----------------

Each tile is hardened against port budgets that the top must keep. They
count from the tile's register nearest its mean clock arrival and give what
the top leaves each tile pin, about 0.3 ns beyond the figures that the top
has needed.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Outside, max (ns)
     - Outside, min (ns)
     - Reason
   * - ``dc_valid``, ``dc_addr``, ``dc_ready``
     - 6.5
     - 0
     - the top's 5.0 ns, its port buffer, the drop to the north face and
       the offset between the two levels' mean arrivals
   * - ``pkt_ready``, ``cfg_*``, ``bc``, ``rst_n``, ``tile_id``
     - 6.25
     - -0.25
     - half the cycle for the top's logic
   * - ``pkt_data``, ``pkt_valid``, ``pkt_header``
     - 6.25
     - 0
     - half the cycle for the top's logic
   * - ``stat_rdata``
     - 7.25
     - 0
     - the top's read mux of the four tiles beside the register block
   * - ``scan_in``, ``scan_out`` in ``func``
     - 7.9 in, 9.6 out
     - -0.25 in, 0 out
     - no data in this mode, but the top passes its 6.25 ns to them
   * - Every port in ``shift``
     - 27.5 in, 28.5 out
     - -0.25 for ``scan_in``, 0 for the others
     - the top's 25 ns, the route from the south edge and the top's chain
       ends

An input that a register of the top drives may change 0.25 ns before the
tile's mean arrival, the spread that the top's tree keeps between its
registers and the tiles' registers (r35f: -0.109 to +0.260 ns at ss,
-0.008 to +0.185 ns at tt). The ``dc_*`` inputs pass only the top's port
buffers and keep 0 ns. r11's top, whose tree balanced the tiles on placement
estimates alone, launched ``dc_addr`` 0.945 ns early, but a tile hardened
against that no longer routes: with -1.0 ns on every input its hold repair
after the clock tree found 3,578 endpoints short, added 14% of area and
still left -0.65 ns, with -0.5 ns its global route overflowed, and with
-0.25 ns on every input its route after the antenna repair ended congested.
``make tile-budgets`` measures what the routed top leaves each tile pin and
compares it with the tile's own constraints, measured in the same way on
the tile alone. It fails where the top needs a later maximum or an earlier
minimum than the tile was signed off with.

SRAM read path
--------------

``dout1`` is valid 0.38 to 0.53 ns after the falling edge in the SRAM's only
(typical) view, or 0.58 ns with the 10% derate that such a view takes. From
the falling edge to the next rising edge there are 6.25 - 0.375 = 5.9 ns,
which leaves about 5.3 ns for the wire to the read-data register and its
setup. That register must sit beside the macro, and the crossing to the merge
gets a full cycle. These figures rest on a typical-only model and are
estimates.

Prefetch depth
--------------

When the merge takes a word from a prefetch FIFO in cycle *c*, the pop
reaches the read control through a register at edge *c* + 1, the free count
rises at *c* + 2, the read is issued at *c* + 3, the read-data register
captures the word at *c* + 4 and the FIFO takes it at *c* + 5. The loop is
five edges, so the FIFO must hold at least five entries, or the east link
has a gap inside a packet (see `Protocol model results`_). A full FIFO of eight
entries still holds three words when the first replacement arrives, so the
merge can take one word per cycle from one source for as long as the packet
lasts, which contiguity requires. The upstream FIFO has the same depth, and
its loop also carries the registered free count to the west side of the
band.

Resets
======

Both resets are synchronous and active low, and each is registered at its
port. ``rst_n`` resets the core. It is registered at the top's port and once
more inside each tile. ``s_axi_aresetn`` resets only the AXI slave and is
registered on ``reg_clk``. What you see at the ports during and after each
reset is given in *Ports and Registers*, section Resets at the ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves running
   * - ``rst_n``
     - 16 ``clk`` cycles
     - column FIFOs, arbiter, packer, framer, buffer pointers, prefetch FIFOs,
       token state and credit (512), checker and scramble registers, phase and
       BC counter, and the configuration and counter registers
     - SRAM contents, the AXI slave's state, which stands still until the
       reset ends
   * - ``s_axi_aresetn``
     - 4 ``reg_clk`` cycles (8 ``clk`` cycles)
     - the AXI slave and its channel outputs
     - the core, its configuration, counters and traffic

After a core reset, RUN, UNIT, ``ERR_INJECT``, the masks, the counters and
``CHECK_ERR`` are 0, and the check enable is on (``CHECK_T`` 1, ``CHECK_F`` 0).

No port takes a transfer while the logic behind it is in reset. During a core
reset ``dc_ready``, ``bb_e_valid`` and ``bb_w_credit`` are 0, words on the west
port are ignored, ``check_rail`` holds 2'b10, ``reg_phase`` is 0 and the
register port has no active edge. During a register reset every ready and
valid output of the AXI port is 0.

A core reset alone holds ``phase_q`` at 1, so ``reg_clk`` runs at the ``clk``
rate and the register reset's port register and the slave's reset still see
edges. The AXI slave stands still during it and ``reg_phase`` is low, so the
master outside sees a stopped clock. An access whose address handshake was
done and which was in the core when the reset came is answered with SLVERR
and read data 0 at the first active edge after the reset, because the
configuration that the access addressed has been reset. An address handshake
that had not happened completes normally after the reset. The slave's state
is not reset, so no accepted access is lost and the master does not wait for
a response that cannot come (S4, P1).

A register reset alone ends the access in progress without a response and
touches nothing in the core. This is why the configuration that the core uses
lives in core registers written through the register block (R7).

``rst_n`` is a segment reset. All units of a segment must leave it at the same
``clk`` edge, since the east credit count, the neighbour's elastic buffer and
the packet framing on a link belong to two units at once. A unit reset alone
would reload 512 credits while its east neighbour still holds its words, and
would drop words on its west port whose credit never returns upstream (R6).

The core reset reaches every register within three edges. The port register
in the top takes the first. At the second the top's registers load their
reset values, and each tile's own reset register, the phase register and
``axi_run`` take the reset. At the third the tiles' registers load their reset
values and the AXI slave has stopped. Sixteen cycles give more than five times
that. The same edge resets both ends of every link, so no word in flight
between neighbours survives. When ``rst_n`` is first sampled high at edge *r*,
the top's registers run from edge *r* + 1, the tiles' from *r* + 2 and the AXI
slave from *r* + 3, its first active edge, so the core side of an access is
out of reset before the slave hands it over. The register reset needs one
``reg_clk`` edge in its port register and one more to load the slave's reset
state, and four ``reg_clk`` cycles double that. The master drives the reset
only at active edges, so it must hold it across four of them, which is eight
``clk`` cycles.

The reset values do not depend on the state before the reset, and either
reset may start in any cycle, including each cycle of a transfer between the
two clocks.

Late change
===========

In a full segment, exhaustive service lets the units near the end cap starve
the traffic that comes from further west. The change is in the top's logic
beside the token state, and its top keeps the frozen top's outline, macros,
pins and supply entries. The frozen design keeps exhaustive service, and the
late change's top implements the rule below (S3, with the review cases L1 to
L7 of *Design Review*). A word here is a backbone word, the header included.

1. A tile's turn ends at the end of the packet with which its words in the
   turn reach 16, if another source has a packet ready then, and otherwise at
   the first later packet end at which one has. It also ends at any packet
   end at which the tile has no further packet ready. Packets are never cut,
   so with other sources ready a turn is 16 to 31 words.
2. After each tile's turn upstream answers. Its answer ends at the first
   upstream packet end at which its words in the answer are at least the
   turn count, which holds the words of the tile's turn just ended up to 31,
   and earlier when a tile is ready and upstream has no packet ready.
3. The token then goes to the next tile after the one served last that has
   a packet ready. If no tile has one, upstream keeps the token, and passes
   it at every packet end at which a tile has a packet ready.
4. Contiguity, the same-cycle hand-over and the wait for credit stay as they
   are. A source that holds the token and waits for credit keeps it.

The state grows by a 5-bit turn count, a bit that marks upstream's answer
and the 2-bit index of the tile served last. The count rises with the
tile's words and stops at 31, and falls by one with each word of the answer
to 0, so it never wraps. A core reset loads both copies with upstream as
holder, the answer bit set, a count of 0 and tile 3 as served last, so that
tile 0 is served first. Both copies hold the new bits, and the checker
compares them in the same scheme as the other pairs: 26 state pairs, each
with its own scramble bit, and with the enable and parity pairs 27 cells.
ERR_INJECT numbers the new bits as SEL 18 to 22 (count), 23 (answer) and 24
and 25 (tile served last). The late change uses bit 4 of the words-left
field, which the frozen design never sets, as the flag of a holder that
waits for credit.

With every tile saturated, upstream always ready and credit never short,
each tile turn of *w* words is followed by an answer of at least *w* words,
so upstream gets at least half of the east link's words over whole rounds.
With every packet 16 words on both sides each tile gets 125 permille and
upstream 500. A window of *N* cycles can end after a tile turn and before
its answer, so a measured window shows at least 500 - 500 x 31 / *N*
permille for upstream (496 for 4,000 cycles), and with 16-word packets at
least 124 permille for the smallest tile. For tile packets of 16 words and
upstream packets of at most *b* words the smallest tile's long-run share is
at least 4,000 / (31 + *b*) permille, 85 for *b* = 16.

Over a segment each unit gives its upstream at least half of its east link,
so a unit's tiles get a share that halves at each step west when every unit
is saturated. No tile is locked out, and the requirement's share for
upstream is met in every unit, but the tiles of the western units get a
small share of the end cap's link. This is a known limitation of the rule
(L7 in *Design Review*).

Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Size
     - about 67,000 placed cells, four tiles of 14,000 and 11,000 at the top
       (estimates)
     - the placed cell count (49,695 after synthesis, 4 x 10,624 + 7,199,
       before port buffers, scan and the clock tree)
   * - Core clock
     - 80 MHz (12.5 ns) in ``func``
     - sign-off timing
   * - Register clock
     - 40 MHz, divided synchronously from ``clk``
     - sign-off timing
   * - Scan shift
     - 20 MHz (50 ns) in ``shift``
     - sign-off timing, own scan shift simulation
   * - Corners
     - ss, 1.60 V, 100 C with OCV, and ff
     - sign-off timing
   * - Uncertainty
     - 375 ps setup, 50 ps hold
     - sign-off timing
   * - Backbone ports
     - 8.1 ns outside, each way
     - sign-off port budgets
   * - Double-column ports
     - 5.0 ns outside, each way
     - sign-off port budgets
   * - AXI4-Lite port
     - 12.5 ns outside, each way
     - sign-off port budgets
   * - Downstream throughput
     - one word per cycle (2.56 Gb/s) with all tiles loaded and upstream at
       half rate
     - ``+test=workload`` (figure ``bench_east_util_permille``, at least 1000)
   * - Hits lost
     - none
     - ``+test=workload`` (figure ``bench_hits_lost``, 0)
   * - Pass-through
     - at most 3 cycles without contention
     - ``+test=link``
   * - Send decision
     - one cycle
     - sign-off timing on the merge column
   * - Tile utilization
     - 50% at the start
     - floorplan check in CI
   * - Channels between tiles
     - at most 40 um
     - floorplan check in CI
   * - Routing layers
     - met1 to met4 in the tile, met1 to met5 at the top
     - sign-off routing
   * - Static IR drop
     - 3% per rail, 1% in the tile and 2% at the top, 6 mW per SRAM
     - sign-off drop analysis
   * - Port budgets of the tile and flat timing across both levels
     - met with extracted parasitics
     - tile sign-off against its budgets, own scripts for the top's figures
       against them (``make tile-budgets``) and for flat timing
   * - Late change
     - upstream gets at least half of the downstream cycles with every tile
       saturated
     - the ECO's bench run and sign-off

Protocol model results
======================

The token, credit, bypass and framing rules above are checked by two Murphi
models, described in *Protocol Models* with what they leave out and the
decisions that they rest on. Both models pass, and each of the seventeen
broken variants fails on the property that it should break. The models give
two sizing rules. A prefetch FIFO must hold at least 5 entries, because the
read loop is five edges (8 are provided), and the neighbour's elastic buffer
must hold at least the longest packet (512 against 16 words), because the
token never skips a source that is waiting for credit. They also show that
exhaustive service alone does not bound a source's wait (M1 in *Design
Review*). *Protocol Models* turns each counterexample into a testbench case.

RTL freeze
==========

The RTL was frozen at commit 36c9897. Four faults found after the freeze
(F1 to F4 in *Design Review*) changed it in commits 673b97f and 6bb3949,
the last commits that changed ``rtl/``, and all three levels are laid out
again from them (run records r42, r43 and r44). The first full pass of both levels through routing (run records
r07 and r08) called for no RTL change, and no review row or test is open
against the RTL. Coverage has joined the checks run on each landing. From
now on an RTL change needs a reason from a report, a review or a failing
test, and the RTL and scripts of the frozen design are left untouched so
that make can rebuild its database. The late change's RTL and test changes
live as a patch in ``eco/``, and its top is laid out by the top's own stages
from the frozen floorplan (``make eco``), since the change does not route as
an edit of the frozen routed database (run record r36).
