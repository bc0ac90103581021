===================
Ports and Registers
===================

``rsu_top`` takes hits from 256 double columns on its north edge, passes
backbone traffic from its west port to its east port, and is configured and
observed through an AXI4-Lite port on its south edge. All outputs come
straight from a register. This document gives what you see at the ports of
``rsu_top`` and ``rsu_tile`` and in the registers, so that you can verify the
block from it. The rules behind it are in *RSU Periphery Specification*.

Each port is synchronous to the clock in its table row, and a transfer
happens at a rising edge of that clock. A budget is the delay outside the
block in each direction, against the port's clock at the boundary, with
minimum delays of 0 ns. A reset value is the value during the reset of the
logic behind the port (the register reset for ``s_axi_*``, the core reset for
the others) and until that logic changes it. `Resets at the ports`_ gives
both resets in full.

Ports of rsu_top
================

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 10 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     -
     - core clock, 12.5 ns in ``func`` and 50 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 6.25 ns
     -
     - core reset, active low, released in the same cycle in every unit of a
       segment
   * - ``dc_valid``
     - in
     - 256
     - ``clk``
     - 5.0 ns
     -
     - column *c* (bit *c*) presents a hit
   * - ``dc_addr``
     - in
     - 2560
     - ``clk``
     - 5.0 ns
     -
     - column *c* on [10 *c* + 9 : 10 *c*], pixel address of the hit
   * - ``dc_ready``
     - out
     - 256
     - ``clk``
     - 5.0 ns
     - 0
     - column *c* (bit *c*) takes the hit at this edge
   * - ``bb_w_data``
     - in
     - 32
     - ``clk``
     - 8.1 ns
     -
     - word from the west neighbour
   * - ``bb_w_valid``
     - in
     - 1
     - ``clk``
     - 8.1 ns
     -
     - ``bb_w_data`` holds a word
   * - ``bb_w_credit``
     - out
     - 1
     - ``clk``
     - 8.1 ns
     - 0
     - one pulse per word passed from the elastic buffer, or its bypass,
       toward the merge
   * - ``bb_e_data``
     - out
     - 32
     - ``clk``
     - 8.1 ns
     - 0
     - word to the east neighbour, 0 in each cycle with ``bb_e_valid`` low
   * - ``bb_e_valid``
     - out
     - 1
     - ``clk``
     - 8.1 ns
     - 0
     - ``bb_e_data`` holds a word
   * - ``bb_e_credit``
     - in
     - 1
     - ``clk``
     - 8.1 ns
     -
     - one pulse per word freed by the east neighbour
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``reg_clk``
     - 12.5 ns
     -
     - register reset, active low
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``reg_clk``
     - 12.5 ns
     -
     - write address, in bytes
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``reg_clk``
     - 12.5 ns
     -
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``reg_clk``
     - 12.5 ns
     - 0
     - write address taken
   * - ``s_axi_wdata``
     - in
     - 32
     - ``reg_clk``
     - 12.5 ns
     -
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``reg_clk``
     - 12.5 ns
     -
     - byte lanes written
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``reg_clk``
     - 12.5 ns
     -
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``reg_clk``
     - 12.5 ns
     - 0
     - write data taken
   * - ``s_axi_bresp``
     - out
     - 2
     - ``reg_clk``
     - 12.5 ns
     - 2'b00
     - write response, 2'b00 OKAY or 2'b10 SLVERR
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``reg_clk``
     - 12.5 ns
     - 0
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``reg_clk``
     - 12.5 ns
     -
     - write response taken
   * - ``s_axi_araddr``
     - in
     - 12
     - ``reg_clk``
     - 12.5 ns
     -
     - read address, in bytes
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``reg_clk``
     - 12.5 ns
     -
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``reg_clk``
     - 12.5 ns
     - 0
     - read address taken
   * - ``s_axi_rdata``
     - out
     - 32
     - ``reg_clk``
     - 12.5 ns
     - 0
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``reg_clk``
     - 12.5 ns
     - 2'b00
     - read response, 2'b00 OKAY or 2'b10 SLVERR
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``reg_clk``
     - 12.5 ns
     - 0
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``reg_clk``
     - 12.5 ns
     -
     - read data taken
   * - ``reg_phase``
     - out
     - 1
     - ``clk``
     - 6.25 ns
     - 0
     - high in each cycle that ends on an active edge of the register port
   * - ``check_rail``
     - out
     - 2
     - ``clk``
     - 6.25 ns
     - 2'b10
     - checker output, 2'b01 or 2'b10 alternating when all is well
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 6.25 ns in ``func``, 25 ns in ``shift``
     -
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - 6.25 ns in ``func``, 25 ns in ``shift``
     -
     - chain inputs, tile *i* on [4 *i* + 3 : 4 *i*], the top on [19:16]
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - 6.25 ns in ``func``, 25 ns in ``shift``
     - not defined
     - chain outputs, numbered as ``scan_in``

Ports of rsu_tile
=================

The budgets of the tile follow from the top's. The ``dc_*`` budget is the
top's 5.0 ns plus 1.0 ns for the top's port buffer, the drop to the tile's
north face and the difference in clock arrival between the two levels. Ports
that meet the top's logic split the 12.5 ns cycle in half. In ``shift`` every
port has the top's 25 ns plus 2.5 ns for the route from the top's south edge
to the tile's faces. ``tile_id`` is tied at the top and is timed like the
other ports, so it needs no exception.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 7 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 6.25 ns
     -
     - core reset from the top's port register, registered again in the tile
   * - ``tile_id``
     - in
     - 2
     - ``clk``
     - 6.25 ns
     -
     - strap, 0 to 3 for ``u_tile0`` to ``u_tile3``
   * - ``bc``
     - in
     - 8
     - ``clk``
     - 6.25 ns
     -
     - current bunch crossing
   * - ``dc_valid``
     - in
     - 64
     - ``clk``
     - 6.0 ns
     -
     - tile column *j* (bit *j*), which is top column 64 ``tile_id`` + *j*
   * - ``dc_addr``
     - in
     - 640
     - ``clk``
     - 6.0 ns
     -
     - tile column *j* on [10 *j* + 9 : 10 *j*]
   * - ``dc_ready``
     - out
     - 64
     - ``clk``
     - 6.0 ns
     - 0
     - tile column *j* (bit *j*) takes the hit
   * - ``pkt_data``
     - out
     - 32
     - ``clk``
     - 6.25 ns
     - 0
     - cluster word or header
   * - ``pkt_valid``
     - out
     - 1
     - ``clk``
     - 6.25 ns
     - 0
     - ``pkt_data`` holds a word
   * - ``pkt_header``
     - out
     - 1
     - ``clk``
     - 6.25 ns
     - 0
     - the word is the header, the last word of its packet
   * - ``pkt_ready``
     - in
     - 1
     - ``clk``
     - 6.25 ns
     -
     - the packet buffer takes the word
   * - ``cfg_run``
     - in
     - 1
     - ``clk``
     - 6.25 ns
     -
     - level, register bit RUN
   * - ``cfg_unit``
     - in
     - 8
     - ``clk``
     - 6.25 ns
     -
     - level, register UNIT
   * - ``cfg_valid``
     - in
     - 1
     - ``clk``
     - 6.25 ns
     -
     - high for one cycle per tile register access
   * - ``cfg_write``
     - in
     - 1
     - ``clk``
     - 6.25 ns
     -
     - the access is a write
   * - ``cfg_addr``
     - in
     - 3
     - ``clk``
     - 6.25 ns
     -
     - tile register index
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk``
     - 6.25 ns
     -
     - write data
   * - ``stat_rdata``
     - out
     - 32
     - ``clk``
     - 6.25 ns
     - 0
     - value of register ``cfg_addr`` before the last access
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 6.25 ns in ``func``, 27.5 ns in ``shift``
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - 6.25 ns in ``func``, 27.5 ns in ``shift``
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - 6.25 ns in ``func``, 27.5 ns in ``shift``
     - not defined
     - chain outputs, tied to 0 in the RTL until the flow stitches the chains

Double columns
==============

Column *c* of the top is ``dc_valid[c]``, ``dc_addr[10c+9:10c]`` and
``dc_ready[c]``, and belongs to tile *c* / 64 as its column *c* mod 64. A hit
is taken at each edge at which ``dc_valid[c]`` and ``dc_ready[c]`` are both
high. The matrix must follow these rules:

* it hands over the hits of one readout in consecutive handshakes, in
  ascending address order,
* it keeps ``dc_valid`` high and ``dc_addr`` stable while ``dc_ready`` is low,
* it drives ``dc_valid`` low for at least one cycle between two readouts.

A readout starts in a cycle with ``dc_valid`` high after a cycle with
``dc_valid`` low, and the first cycle with ``dc_valid`` high after a core
reset also counts as a start. All hits of the readout are stamped with the
``bc`` of its start cycle, whether or not ``dc_ready`` was high then and
however long the hits stall.

``bc`` is 0 after edge *r*, the first edge that samples ``rst_n`` high (see
`Resets at the ports`_), and advances at every edge that ends a cycle in which
``reg_phase`` is high, which are edges *r* + 3, *r* + 5 and so on. You can
therefore predict the stamp of each hit from the ports.

``dc_ready`` is a register. Its next value is RUN and room in the column's
FIFO, so it reacts one cycle after what caused it. A masked column leaves its
FIFO unused, so its ``dc_ready`` follows RUN alone, and the hits that it
takes are counted in MASKED and dropped. A hit taken in an unmasked column is
counted in HITS and appears in exactly one cluster word. The packing and
framing rules are in *RSU Periphery Specification*, section Data flow.

Backbone
========

Words
-----

A unit sends a word by driving ``bb_e_valid`` high with ``bb_e_data`` for one
cycle. There is no ready, so the receiver must take each word, and the credit
rule guarantees that it has room. The east port of one unit is wired to the
west port of the next (``bb_e_data`` and ``bb_e_valid`` to ``bb_w_data`` and
``bb_w_valid``, ``bb_w_credit`` back to ``bb_e_credit``).

Credits
-------

A credit pulse is one cycle high for one freed word, and pulses in
consecutive cycles each count. The unit's east credit count is 512 after a
core reset. Each word sent takes one credit, and each pulse on
``bb_e_credit`` returns one. A pulse sampled at edge *e* is in the count, and
in CREDIT, from edge *e* + 1, so a packet can start on it at edge *e* + 2. The
unit sends no more words than its count allows. It returns one pulse on
``bb_w_credit`` for each word that leaves its elastic buffer or the bypass
toward the merge, so over time the pulses equal the words received.

Packets
-------

On the backbone a packet is its header followed by the number of cluster
words that the header's count gives, 2 to 16 words in all. The word formats
are in *RSU Periphery Specification*, section Word formats. A receiver finds
the boundaries by counting from the first word after a core reset, because a
cluster word can also start with 4'hA.

A unit starts a packet only when its credit covers the whole packet, and then
keeps ``bb_e_valid`` high from the header to the last word. Between packets
``bb_e_valid`` may fall or stay high. The west port expects the same of its
sender, so its words of a packet arrive in consecutive cycles, and a header
arrives only with credit for the whole packet behind it.

Packets from one source leave in the order in which they were framed or
received. The order between sources follows the token rules in *RSU
Periphery Specification*, section Ring merge, or in the late change's top
those of its section Late change.

Latency
-------

Without contention a word sampled on ``bb_w_*`` at edge *n* is on ``bb_e_*``
after edge *n* + 2. Without contention means that the elastic buffer is empty
with no read in flight, that upstream holds the token or the merge is idle,
and that the credit count covers the packet.

Register port
=============

Access
------

The register port is an AXI4-Lite slave on ``reg_clk`` with a 12-bit byte
address and 32-bit data, without AxPROT ports. It handles one access at a
time, and it takes the next address only after you have taken the previous
response.

* A write is taken when the slave raises ``s_axi_awready`` and
  ``s_axi_wready`` together for one cycle, which it does once
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high. You may raise the two
  valids in either order, and each must stay high until that cycle.
* A read is taken when the slave raises ``s_axi_arready`` for one cycle, once
  ``s_axi_arvalid`` is high.
* When a write and a read are both waiting at an idle slave, the write is
  taken first and the read after the write's response, so the read returns
  the value written. A write counts as waiting only with both
  ``s_axi_awvalid`` and ``s_axi_wvalid`` high. With ``s_axi_awvalid`` and
  ``s_axi_arvalid`` high and ``s_axi_wvalid`` low, the read is taken first.
* A write takes effect in the core at a ``clk`` edge after its handshake and
  no later than the edge at which ``s_axi_bvalid`` is first high. A read
  returns the register's value at one ``clk`` edge between its address
  handshake and the edge at which ``s_axi_rvalid`` is first high.
* ``s_axi_bvalid`` or ``s_axi_rvalid`` rises within 8 active edges of the
  handshake (see `Timing`_). Edges during a core reset are not active and
  do not count.
* An access is answered OKAY (2'b00), except an access answered because of
  a core reset, which gets SLVERR (2'b10) with read data 0.
* Address bits [1:0] are ignored. An unmapped address answers OKAY, reads 0
  and ignores writes. A write to a read-only register or bit is ignored.
* A writable bit (RW, W1C or WO) is written only when its byte lane is set in
  ``s_axi_wstrb``. This holds for every write, the W1C bit of STATUS, CLEAR
  and the tile registers included. Reserved bits read 0.
* A tile has no byte lanes, so a write to a tile register is done as a read
  of that register followed by a write of the merged word on the tile's
  configuration bus (see `Configuration bus`_).

Timing
------

The ``s_axi_*`` budgets are 12.5 ns each way against ``reg_clk``. Your master
runs on ``clk`` and uses ``reg_phase`` as the enable of its registers that
drive or sample ``s_axi_*``. It thus changes its outputs and samples the
slave's only at ``clk`` edges that end a cycle in which ``reg_phase`` is high.
These are the active edges of the port. Apart from the register reset, the
slave's state changes at no other edge. Outside a core reset they are the ``reg_clk`` edges, every second
``clk`` edge, so each access has the 25 ns register cycle that the budgets
assume.

``reg_phase`` is a register. In each cycle it equals ``phase_q`` and
``axi_run``, where ``phase_q`` opens the register clock gate and ``axi_run``
is the top's registered core reset (high while the core runs) delayed by one
more register. During a core reset ``phase_q`` is held at 1, so ``reg_clk``
runs at the ``clk`` rate and the port register of ``s_axi_aresetn`` and the
slave's own reset still see edges. The AXI budgets don't hold at that rate,
so the slave changes state only at ``reg_clk`` edges that end a cycle with
``axi_run`` high. It stands still while ``reg_phase`` is low, and your master
sees a stopped clock. The exact edges are given in `Resets at the ports`_.

Register map
------------

All configuration and counter registers are core registers. They run on
``clk`` and only ``rst_n`` resets them. Counters are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x52535501
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 RUN, lets the columns take hits
   * - 0x008
     - UNIT
     - RW
     - 0
     - [7:0] unit number, written into each header
   * - 0x00C
     - CHECK_T
     - RW
     - 1
     - bit 0, true rail of the check enable
   * - 0x010
     - CHECK_F
     - RW
     - 0
     - bit 0, false rail of the check enable
   * - 0x014
     - ERR_INJECT
     - RW
     - 0
     - bit 8 EN, [4:0] SEL, inverts state bit SEL of copy B at the checker
   * - 0x018
     - STATUS
     - RO, bit 0 W1C
     - 0
     - bit 0 CHECK_ERR (sticky), [3:2] ``check_rail`` at the read
   * - 0x01C
     - CREDIT
     - RO
     - 512
     - [9:0] east credit count of copy A
   * - 0x020
     - UP_LEVEL
     - RO
     - 0
     - [9:0] words held in the elastic buffer's SRAM
   * - 0x024
     - UP_WORDS
     - RO
     - 0
     - words taken on ``bb_w``
   * - 0x028
     - EAST_WORDS
     - RO
     - 0
     - words sent on ``bb_e``, headers included
   * - 0x02C
     - EAST_PKTS
     - RO
     - 0
     - headers sent on ``bb_e``
   * - 0x030
     - CLEAR
     - WO, reads 0
     -
     - writing 1 to bit *k* clears the counter at 0x024 + 4 *k* (*k* = 0 to 2)
   * - 0x100 + 0x20 *t* + 4 *i*
     - TILE *t* register *i*
     - per tile register
     - per tile register
     - tile *t* = 0 to 3, register *i* = 0 to 7, see `Tile registers`_

SEL numbers the 18 state bits as the word {credit[9:0], left[4:0],
source[2:0]}, so 0 to 2 select the source, 3 to 7 the words left and 8 to 17
the credit. In the frozen top SEL 18 to 31 invert nothing. In the late
change's top SEL 18 to 25 select the bits that the late change adds, and 26
to 31 invert nothing. In the frozen top the words left never exceed 15, so
bit 4 of left (SEL 7) is always 0 in operation. The late change's top uses
that bit as the flag of a holder that waits for credit.

Each top counter registers its event beside it. A word sampled on
``bb_w_*`` at edge *e*, or launched on ``bb_e_*`` at edge *e*, is in
UP_WORDS, or in EAST_WORDS and EAST_PKTS, from edge *e* + 2. A clear at edge
*x* sets the counter to 0 and also discards the event held in that event
register and the event of the clear's own cycle. The counter then holds
exactly the events after edge *x*, which are the words sampled on ``bb_w_*``
and the words and headers launched on ``bb_e_*`` at edge *x* and later.

Tile registers
==============

Configuration bus
-----------------

The top reaches the registers of tile *t* over its ``cfg_*`` ports. For an
access to TILE *t* register *i* it raises that tile's ``cfg_valid`` for one
``clk`` cycle, with ``cfg_addr`` = *i*, ``cfg_write`` and, for a write,
``cfg_wdata``. At the edge that ends the cycle the tile writes the register
and loads ``stat_rdata`` with the value that register ``cfg_addr`` held before
that edge, so a write returns the old value and CLEAR returns 0.
``stat_rdata`` keeps it until the next ``cfg_valid``. ``cfg_run`` and
``cfg_unit`` are levels from RUN and UNIT.

A read is one strobe with ``cfg_write`` low. A write is a read followed by a
write, because the tile has no byte lanes. The top raises ``cfg_valid`` with
``cfg_write`` low, takes the old value from ``stat_rdata``, replaces the
bytes whose lanes are set in ``s_axi_wstrb`` and raises ``cfg_valid`` again
with ``cfg_write`` high three cycles after the first strobe.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 10 52

   * - *i*
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - MASK_LO
     - RW
     - 0
     - bit *j* masks tile column *j*, 0 to 31
   * - 1
     - MASK_HI
     - RW
     - 0
     - bit *j* masks tile column 32 + *j*
   * - 2
     - HITS
     - RO
     - 0
     - hits taken in unmasked columns
   * - 3
     - MASKED
     - RO
     - 0
     - hits taken and dropped in masked columns
   * - 4
     - WORDS
     - RO
     - 0
     - cluster words sent on ``pkt_*``
   * - 5
     - PACKETS
     - RO
     - 0
     - headers sent on ``pkt_*``
   * - 6
     - CLEAR
     - WO, reads 0
     -
     - writing 1 to bit *k* clears register 2 + *k* (*k* = 0 to 3)
   * - 7
     - STATUS
     - RO
     - 0
     - bit 0 is set while a column FIFO holds a hit, bit 1 from the first
       cluster word of a packet until the framer forms its header

HITS and MASKED sum the 64 columns in stages. A hit whose handshake is at
edge *e* is in the counter from edge *e* + 4, the fifth cycle after the
handshake. WORDS and PACKETS register their event first, so a cluster word or
header that moves on ``pkt_*`` at edge *e* is in the counter from edge *e* + 1,
the second cycle after the handshake. A clear at edge *x* empties the summing
stages and the event registers together with the counter. Every event from the
clear's cycle and earlier is discarded, and the counter holds exactly the
events after edge *x*.

Packet port
-----------

A word moves on ``pkt_*`` at each edge at which ``pkt_valid`` and
``pkt_ready`` are both high. While ``pkt_ready`` is low the tile holds
``pkt_data``, ``pkt_header`` and ``pkt_valid``. The tile sends a packet's
cluster words first and its header last, with ``pkt_header`` high only on the
header. The header's unit field is ``cfg_unit`` in the cycle in which the tile
closes the packet and forms the header.

In ``rsu_top``, ``pkt_ready`` comes from a register in the tile's packet
buffer. It is high in the cycle after one in which at most 508 of the
buffer's 512 words were in use (written or reserved for the header, and not
yet read).

The cluster words follow the grants of the arbiter, which works in two
levels. Group *g* holds tile columns 8 *g* to 8 *g* + 7. The group level has
one round-robin pointer, and each group has its own column pointer. A grant
goes to the first non-empty group after the group granted last, in index
order and wrapping round, and within it to the first non-empty column after
the column granted last in that group. Only the granted group's column
pointer moves. After a core reset the first grant goes to the lowest
non-empty group and its lowest non-empty column.

A cluster word of *n* hits takes *n* + 2 cycles from its grant to the next
grant when the framer takes the word at once. After the grant's cycle the
packer pops one hit a cycle and spends one more cycle on the look that ends
the cluster. It hands the word on in the cycle of the next grant.

Check output
============

``check_rail`` is 2'b10 during a core reset. In normal operation it
alternates between 2'b01 and 2'b10 in each ``clk`` cycle, and the order shows
whether checking is on:

* with checking on it is {``phase_q``, not ``phase_q``} of the cycle before,
* with checking off it is {not ``phase_q``, ``phase_q``} of the cycle
  before, the opposite alternation.

Checking is on after a core reset, so ``check_rail`` starts to alternate at
edge *r* + 2 with 2'b01, and from then on equals {``reg_phase``, not
``reg_phase``} of the cycle before while checking stays on. Any other value,
or the same code in two consecutive cycles, means an error. A noncode (2'b00
or 2'b11) also sets CHECK_ERR, which stays set until you write 1 to STATUS
bit 0.

Each state pair enters the checker XORed with a bit of a scramble register,
a 4-bit LFSR (x\ :sup:`4` + x\ :sup:`3` + 1) with a period of 15 cycles,
which the core reset loads with 4'b0001. The scramble never changes
``check_rail`` while the copies agree.

.. list-table::
   :header-rows: 1

   * - CHECK_T, CHECK_F
     - ERR_INJECT
     - ``check_rail``
   * - 1, 0 (checking on)
     - off
     - alternating valid codes in the order of checking on, while the two
       state copies agree
   * - 1, 0
     - on, SEL 0 to 17 (0 to 25 in the late change's top)
     - a noncode in each cycle, within 4 ``clk`` cycles after the write's
       response
   * - 0, 1 (checking off)
     - any
     - alternating valid codes in the order of checking off, whatever the
       copies hold, so a mismatch gives no noncode and does not set
       CHECK_ERR
   * - 0, 0 or 1, 1
     - off, with the copies agreeing
     - a noncode in each cycle
   * - 0, 0 or 1, 1
     - on, or with the copies differing
     - a noncode at least in every second cycle

A write of CHECK_T or CHECK_F changes ``check_rail`` within 4 ``clk`` cycles
after its response. The enable rails are two registers, so turning checking
off or on takes two writes, and the pair between them is 0, 0 or 1, 1.
``check_rail`` then shows noncodes and CHECK_ERR sets. Clear CHECK_ERR after
the second write.

Resets at the ports
===================

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``s_axi_aresetn``
for at least 4 ``reg_clk`` cycles (8 ``clk`` cycles). Either may start in any
cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - During the core reset
     - During the register reset
   * - ``dc_ready``
     - 0
     - normal
   * - ``bb_w_*``
     - words are ignored and never credited
     - taken
   * - ``bb_w_credit``, ``bb_e_valid``, ``bb_e_data``
     - 0
     - normal
   * - ``bb_e_credit``
     - ignored
     - counted
   * - ``reg_phase``
     - 0
     - toggles
   * - ``check_rail``
     - 2'b10
     - alternates
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - held, with no active edge
     - 0
   * - ``s_axi_bvalid``, ``s_axi_rvalid`` and their data
     - held, with no active edge
     - 0

``rst_n`` passes through the port register in the top, which is the core
reset of the top's logic, and then through two registers in parallel. One is
each tile's own reset register, and the other gives ``axi_run``. Let edge *a*
be the first ``clk`` edge that samples ``rst_n`` low and edge *r* the first
that samples it high again. The ports then change after these edges.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - After the edge
   * - *a*
     - The port register is low. Words sampled on ``bb_w_*`` from this edge
       to edge *r* - 1 are ignored. ``reg_phase`` can still be high in the
       cycle after, so the last active edge of the register port is *a* or
       *a* + 1.
   * - *a* + 1
     - The top's registers hold their reset values. ``dc_ready``,
       ``bb_e_valid``, ``bb_e_data`` and ``bb_w_credit`` are 0, and
       ``check_rail`` is 2'b10. ``phase_q`` is held at 1 and ``axi_run`` and
       ``reg_phase`` are low, so from edge *a* + 2 every ``clk`` edge is a
       ``reg_clk`` edge and none is active.
   * - *a* + 2
     - The tiles' registers hold their reset values.
   * - *r*
     - The port register is high and ``bc`` is 0. Words sampled on
       ``bb_w_*`` and pulses on ``bb_e_credit`` from this edge on are taken.
   * - *r* + 1
     - The tiles leave reset, ``axi_run`` is high and ``bc`` is still 0.
       This is the last ``reg_clk`` edge at the ``clk`` rate.
   * - *r* + 2
     - ``reg_phase`` is high for the first time, and ``check_rail`` starts to
       alternate with 2'b01.
   * - *r* + 3
     - First active edge of the register port. ``bc`` is 1.

``dc_ready`` stays 0 until RUN is written 1, and the configuration, counters
and CHECK_ERR hold their reset values from `Register map`_ and `Tile
registers`_.

A core reset does not reset the AXI slave. It stops it. An access whose
address handshake was done by the last active edge before the reset, and
whose response was not yet on the bus, was in the core when the reset came.
It is answered with SLVERR and read data 0 at edge *r* + 3, the first active
edge after the reset. A write answered so has no effect after the reset. An
address handshake that had not happened by then takes place at an active edge
after the reset, even if the slave's ready was already high, and the access
is answered normally. A response already on the bus (``s_axi_bvalid`` or
``s_axi_rvalid`` high) stays there until you take it after the reset.

A register reset alone drops the access in progress without a response, and
your master must drive ``s_axi_awvalid``, ``s_axi_wvalid`` and
``s_axi_arvalid`` low while it lasts. Which writes still take effect is given
in `Where requests meet`_. After either reset, an access that you present at
the first active edge is taken within 4 active edges. After a register reset
it is the edge at which your master releases the reset. A SLVERR response
left by a core reset must be taken first.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in the same cycle
     - Outcome
   * - AXI write (address and data) and read, of one register or of two
     - The write is done first, and the read returns the value written.
   * - AXI write address without its data, and a read
     - The read is taken first. The write is taken once its data is valid
       and the read has been answered.
   * - A counter's increment and its clear (tile or top)
     - The clear wins, and the counter is 0 after the clear's edge. The clear
       also discards the events still on their way to the counter (the top's
       event registers, the tile's summing stages and event registers), so the
       counter holds exactly the events after the clear's edge.
   * - A mask write and a hit in that column
     - The hit is handled under the old mask. The new mask applies from the
       next edge, and ``dc_ready`` of a newly masked column follows RUN from
       the cycle after.
   * - RUN cleared and a hit
     - A handshake at an edge where ``dc_ready`` is high is taken and
       counted. ``dc_ready`` falls one cycle after RUN changes, and rises one
       cycle after RUN is set if the FIFO has room.
   * - UNIT written while packets are framed
     - The order is free. A header formed at the edge of the change carries
       either value. Change UNIT only while RUN is 0.
   * - ERR_INJECT and a real mismatch on the same bit
     - They cancel, and ``check_rail`` shows valid codes.
   * - ERR_INJECT and a real mismatch on different bits
     - A noncode.
   * - A new noncode and a write of 1 to CHECK_ERR
     - The noncode wins, and CHECK_ERR reads 1.
   * - A noncode and a read of STATUS
     - The order is free. The read returns CHECK_ERR as 0 or 1, and it reads
       1 afterwards.
   * - A core reset and an AXI access taken but not answered
     - SLVERR with read data 0 at the first active edge after the reset, as
       in `Resets at the ports`_.
   * - A core reset and an AXI access not yet taken
     - The slave stops with its ready as it was. The handshake takes place
       after the reset, and the access is answered normally.
   * - A register reset and a write to any register
     - A write whose handshake has completed takes effect, and its response
       is dropped. A write not yet taken has no effect. Both hold for every
       register, the tile registers (MASK_LO, MASK_HI and the others)
       included. A transfer takes place only at an active edge at which its
       valid and ready are both high. A write presented at the edge at which
       the register reset is asserted is not taken.
   * - A core reset and a register reset
     - Both take effect, and the AXI slave's state is cleared.
   * - A word sent east and a pulse on ``bb_e_credit``
     - Both count, and the credit count is unchanged.
   * - Packets of two sources becoming ready
     - In the frozen top the holder keeps the token if one of them is its
       own, and otherwise the first of them after the holder in ring order
       gets it. In the late change's top the rules of *RSU Periphery
       Specification*, section Late change, decide.
   * - Packet-buffer write and read of one SRAM word
     - Never happens. Reads cover only committed packets.
   * - Bypass and elastic-buffer read data at the upstream prefetch FIFO
     - Never happens. The bypass waits until no read is in flight.

Scan
====

The flow stitches 20 scan chains. Tile *i* has chains 4 *i* to 4 *i* + 3 on
``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]``, and the top's registers
make up chains 16 to 19. A chain has at most about 1,000 registers. In
``shift`` (``scan_en`` high, ``clk`` at 50 ns) all registers, those on
``reg_clk`` included, shift on ``clk``. Capture uses ``func`` with ``scan_en``
low.
