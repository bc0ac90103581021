=================
Integration Notes
=================

``rsu_top`` is the readout periphery of one repeated sensor unit. A tracker
segment stitches twelve copies of it end to end under the pixel matrix, so
each copy meets an identical copy at its west and east edges, and the copy
at the east end meets the end-cap serializer. Each copy contains its four
tiles and five SRAMs and carries the packets of the units to its west on to
the east. The design is specified in *RSU Periphery Specification* and its
ports in *Ports and Registers*.

Each figure below names its run; a figure that names none comes from run
r11 or from the hand-off views built from r11's databases. On the present RTL the tile is signed off in r42
(``runs/r42_rebuild.rst``) and the frozen top in r44 (SIGNOFF PASS at
commit 02c70e5, ``runs/r44_port_skew.rst``); the frozen top's repair stage
was run by hand from its fix session with the recipe's commands, a
rebuild of the whole stage by ``make`` gave the same databases byte for
byte, and
``signoff run --release`` passes on both. On the RTL before the four fault
fixes the top was signed off in r35f (commit e3ea773,
``runs/r35_top_signoff.rst``), which the clean ``make signoff`` of commit
cde84f2 rebuilt byte for byte, and the late change's top in r41
(``runs/r39_eco_wires.rst``). What stays open is listed at the end. Every
figure that involves an SRAM rests on the SRAM's typical-only model and is
an estimate (see `SRAM model`_).

Outline and abutment
====================

The unit is a strip of 3,900 by 1,058.08 um (r42). Units abut with no gap,
so the east edge of unit *k* lies on the west edge of unit *k* + 1. The
backbone pins sit at the same heights on both edges, level with the south
strip, and each east pin meets the west pin of the neighbour at the same
height.

.. list-table::
   :header-rows: 1

   * - Port of unit *k* (east edge)
     - Port of unit *k* + 1 (west edge)
     - Direction
     - Centre height (um)
   * - ``bb_e_data[i]``
     - ``bb_w_data[i]``
     - west to east
     - 45.90 + 2.04 *i*, for *i* = 0 to 31
   * - ``bb_e_valid``
     - ``bb_w_valid``
     - west to east
     - 111.18
   * - ``bb_e_credit``
     - ``bb_w_credit``
     - east to west
     - 113.22

Every backbone pin is a met3 rectangle of 0.8 by 0.3 um at the die edge
(r11). The floorplan stage centres the 34 pins of each edge in the south
strip at a pitch of 2.04 um and places both edges from the same list, so the
two edges always match.

Each unit's east credit count is 512 after a core reset, the depth of the
elastic buffer of the unit to its east. The end-cap receiver must therefore
hold at least 512 words, take every word that it is sent (there is no ready)
and return one pulse on ``bb_e_credit`` of the last unit for each word that
it frees. On the first unit of the segment, tie ``bb_w_valid`` and
``bb_w_data`` to 0 and leave ``bb_w_credit`` open.

The met5 supply straps also run to both edges, so the straps of neighbours
join where the units abut. The abstract lists these strap ends as ports of
``VDD`` and ``VSS`` (38 of each net on each edge, 4.8 um tall, ``VDD`` at
24.76 + 27.2 *k* um and ``VSS`` at 38.36 + 27.2 *k* um, r11). The next section
says what they carry.

Supplies
========

Feed each unit at its own supply entries on the south edge. There are 16
entries for each net, 10 by 10 um on met5, 243.76 um apart (r11). The sign-off
drop analysis places its sources there and nowhere else.

.. list-table::
   :header-rows: 1

   * - Net
     - Entry centres, *x* (um), *k* = 0 to 15
   * - ``VDD``
     - 60.94 + 243.76 *k*
   * - ``VSS``
     - 182.82 + 243.76 *k*

The static drop limit of 3% per rail is shared as 1% in a tile and 2% at the
top, measured from these entries, so the chip's own distribution up to them
lies outside it. In r11 the tile dropped 0.008% and the top 1.99% on
``VDD`` and 1.97% on ``VSS``, 2.00% in sum. The strap joins at the west and
east edges carry no current by symmetry when every unit of the segment is
identical and fed the same way. Never feed a unit through the joins or through its neighbours' rails.
Each neighbour draws the same current and is fed only through its own
neighbours, so such a supply would hide the drop of the whole segment (S2 in
*Design Review*).

Clock
=====

All units of a segment run on one ``clk``. The pin sits in the middle of the
south edge, at *x* = 1,951.55 um on met2 (r11), and has 0.0095 pF at
ss_100C_1v60. Inside the unit a register is clocked on average this long
after the edge at the pin (hand-off views of r11):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers
     - A tile's registers, from the tile's own ``clk`` pin
   * - ss_100C_1v60
     - 5.633 ns
     - 2.125 ns
   * - tt_025C_1v80
     - 3.099 ns
     - 1.191 ns
   * - ff_n40C_1v95
     - 2.022 ns
     - 0.796 ns

The top's tree balances the tiles' registers against its own, so the top's
figure is the insertion delay that you balance the chip's tree to. The
backbone budgets count from each unit's mean register arrival, so any
difference in the arrival of ``clk`` at the pins of two neighbours comes out
of the 8.1 ns outside budget of the backbone.

Register port
=============

Each unit has an AXI4-Lite port and a ``reg_phase`` output on its south edge.
The register clock is ``clk`` with every second edge removed by a gate inside
the unit, and ``reg_phase`` is high in each ``clk`` cycle that ends on an
active edge of the port. ``reg_phase`` is the register clock's phase at the
boundary, so the port needs no second clock. Run the AXI master on ``clk``
and use ``reg_phase`` as the enable of the master's registers that drive or
sample ``s_axi_*``, so that it acts only at ``clk`` edges that end a cycle
with ``reg_phase`` high. The master then launches at one register clock edge
and samples at the next, which the 12.5 ns budget each way against the
25 ns register clock assumes. Because ``rst_n`` is released in the same cycle
in all units, the units of a segment have the same phase.

The top's timing model gives the ``s_axi_*`` arcs against ``clk``, since
every register clock edge is a ``clk`` edge. Time the paths between the
master's enabled registers and these pins as two-cycle paths on ``clk``
(setup multiplier 2, hold multiplier 1). ``reg_phase`` itself is an ordinary
single-cycle output on ``clk``.

While ``rst_n`` is low the port is stopped. ``reg_phase`` is low from the
second edge that samples ``rst_n`` low and rises again two edges after the
first edge that samples it high, so an enabled master holds its outputs and
sees a stopped clock. The exact edges are given in *Ports and Registers*,
section Resets at the ports.

After each core reset, software writes UNIT with a number that is unique in
the segment, then the column masks, and sets RUN last. No hit is taken before
RUN is set.

Resets
======

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - How to drive it
   * - ``rst_n``
     - 16 ``clk`` cycles
     - From one register for the whole segment, released at the same ``clk``
       edge in every unit and in the end-cap receiver, within the port's
       6.25 ns budget
   * - ``s_axi_aresetn``
     - 4 ``reg_clk`` cycles (8 ``clk`` cycles)
     - From a register enabled by ``reg_phase``, so that it changes only at
       active edges, with ``s_axi_awvalid``, ``s_axi_wvalid`` and
       ``s_axi_arvalid`` low while it lasts

``rst_n`` is a segment reset. The credit count, the neighbour's elastic
buffer and the packet framing on each link belong to two units at once, so
never reset one unit alone (R6 in *Design Review*). A unit reset alone would
reload 512 credits while its east neighbour still holds its words, and the
words that it drops on its west port would never return credit upstream.
During a core reset ``dc_ready``, ``bb_e_valid`` and ``bb_w_credit`` are 0,
words on the west port are ignored, ``check_rail`` holds 2'b10 and
``reg_phase`` is 0. A register reset alone ends the AXI access in progress
without a response and leaves the core and its configuration running.

Port budgets
============

A budget is the delay outside the block in each direction, with minimum
delays of 0 ns. It counts from the clock at the unit's register nearest its
mean clock arrival, which the hand-off constraints name as the reference pin
of each port delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, each way
     - Left inside at ss_100C_1v60
   * - Backbone, ``bb_*``
     - ``clk``
     - 8.1 ns
     - 3.8 ns
   * - Double columns, ``dc_*``
     - ``clk``
     - 5.0 ns
     - 6.8 ns
   * - Register port, ``s_axi_*``
     - ``reg_clk``
     - 12.5 ns
     - 11.5 ns
   * - Control, ``rst_n``, ``reg_phase``, ``check_rail``
     - ``clk``
     - 6.25 ns
     - 5.6 ns
   * - Scan, in ``shift``
     - ``clk``
     - 25 ns
     - 23.5 ns

The inside figures are (period - outside - 0.375 ns) / 1.05, as derived in
*RSU Periphery Specification*, section Timing. In r11 the top met setup at
ss_100C_1v60 with +0.152 ns and its port registers lay within 0.479 ns of
the mean arrival.

Tile budgets
------------

Each tile is signed off against the port budgets of *RSU Periphery
Specification*, section Tile port budgets, counted from the tile's register
nearest its mean clock arrival. ``make tile-budgets`` (``make checks``)
compares them with what the routed top actually leaves each tile pin, from
the hand-off's constraint sessions at ss_100C_1v60. For each tile pin the
delay outside is counted from the clock edge at the tile's ``clk`` pin:

* input, max: the latest data arrival at the pin minus the earliest clock
  arrival at ``clk``,
* input, min: the earliest data arrival minus the latest clock arrival,
* output, max: period - setup uncertainty - the earliest required time at
  the pin + the latest clock arrival,
* output, min: the earliest clock arrival + hold uncertainty - the latest
  hold required time at the pin.

Each figure is the worst of the pins of a port on all four tiles. No credit
is taken for the clock path that launch and capture share. The tile's own
constraints are measured in the same way on the tile alone, so that the two
compare directly, and the check fails on a margin below zero.

The budgets were set from the figures below, which r11's top left the tiles
(``func``, r11's extracted parasitics, 5% OCV, the tile as its timing model),
against the tile's constraints of that time (6.0 or 6.25 ns outside, minimum
0 ns). A margin below zero is where the top needed more than the tile was
signed off with.

.. list-table::
   :header-rows: 1

   * - Tile port
     - Dir
     - Top leaves, max / min (ns)
     - Tile's constraints, max / min (ns)
     - Margin, max / min (ns)
   * - ``dc_valid``
     - in
     - 8.868 / 2.501
     - 8.692 / 2.436
     - -0.176 / +0.065
   * - ``dc_addr``
     - in
     - 7.684 / 1.491
     - 8.692 / 2.436
     - +1.008 / -0.945
   * - ``dc_ready``
     - out
     - 3.420 / -1.532
     - 3.308 / -2.436
     - -0.112 / +0.904
   * - ``pkt_data``
     - out
     - 0.332 / -2.061
     - 3.558 / -2.436
     - +3.226 / +0.375
   * - ``pkt_valid``
     - out
     - 2.707 / -1.511
     - 3.558 / -2.436
     - +0.851 / +0.925
   * - ``pkt_header``
     - out
     - 2.595 / -1.879
     - 3.558 / -2.436
     - +0.963 / +0.557
   * - ``pkt_ready``
     - in
     - 3.614 / 1.738
     - 8.942 / 2.436
     - +5.328 / -0.698
   * - ``cfg_run``
     - in
     - 6.013 / 2.125
     - 8.942 / 2.436
     - +2.929 / -0.311
   * - ``cfg_unit``
     - in
     - 7.480 / 2.098
     - 8.942 / 2.436
     - +1.462 / -0.338
   * - ``cfg_valid``
     - in
     - 4.779 / 1.779
     - 8.942 / 2.436
     - +4.163 / -0.657
   * - ``cfg_write``
     - in
     - 6.311 / 3.209
     - 8.942 / 2.436
     - +2.631 / +0.773
   * - ``cfg_addr``
     - in
     - 6.909 / 2.649
     - 8.942 / 2.436
     - +2.033 / +0.213
   * - ``cfg_wdata``
     - in
     - 5.999 / 1.837
     - 8.942 / 2.436
     - +2.943 / -0.599
   * - ``stat_rdata``
     - out
     - 4.137 / -0.316
     - 3.558 / -2.436
     - -0.579 / +2.120
   * - ``bc``
     - in
     - 5.718 / 2.167
     - 8.942 / 2.436
     - +3.224 / -0.269
   * - ``rst_n``
     - in
     - 6.996 / 3.462
     - 8.942 / 2.436
     - +1.946 / +1.026
   * - ``scan_in``
     - in
     - 10.229 / 1.756
     - 8.942 / 2.436
     - -1.287 / -0.680
   * - ``scan_out``
     - out
     - 6.572 / -0.793
     - 3.558 / -2.436
     - -3.014 / +1.643

``tile_id`` (tied) and ``scan_en`` (held at 0) have no timed path in
``func``. In ``shift`` the scan ports get 28.948 / 1.727 ns (``scan_in``)
and 25.354 / -0.764 ns (``scan_out``) against the tile's 30.192 / 2.436 ns
and 24.808 / -2.436 ns, so ``scan_out`` is 0.546 ns over on the max side
and ``scan_in`` 0.709 ns under on the min side.

Three kinds of miss showed. The top's ``dc_valid``, ``dc_ready`` and
``stat_rdata`` paths were longer than the tile assumed, by up to 0.58 ns.
The top's scan ports carry the func budget of 6.25 ns straight to the tiles,
so ``scan_in`` and ``scan_out`` missed by 1.3 and 3.0 ns in ``func``, where
they carry no data. And on the hold side the top's registers launched data
into the tiles up to 0.95 ns earlier than the tile's minimum of 0 ns,
because the top's tree clocks its own registers and the tiles' registers at
nearly the same time. The present budgets cover the maximum figures by
about 0.3 ns. On the minimum side they allow 0.25 ns for inputs that the
top's registers drive and none for ``dc_*``, because the top's tree now
balances the tiles' registers against its own (*RSU Periphery
Specification*, section Tile port budgets). If you change the top's clock tree or the tile, run ``make
tile-budgets`` and the flat timing again.

On r44's frozen top, ``make tile-budgets`` fails: the present budgets are
not kept. In ``func`` the minimum side misses on ``dc_addr`` (-0.484 ns)
and ``dc_valid`` (-0.469 ns), and the maximum side on ``dc_ready``
(-0.360 ns), ``scan_in`` (-0.261 ns) and ``stat_rdata`` (-1.732 ns); in
``shift`` the minimum side misses on ``dc_addr`` (-0.494 ns), ``dc_valid``
(-0.479 ns) and ``pkt_ready`` (-0.249 ns). Every other port group keeps
its budget. The figures of each group are in ``runs/r44_port_skew.rst``.
Flat timing across both levels passes on the same pins.

Scan
====

The unit has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
tile *i* on bits 4 *i* to 4 *i* + 3 and the top's registers on bits 16 to 19,
with at most 948 registers in a chain (r11). Each tile's eight pins sit on
the south edge under the SRAM gap below that tile, and the top's own beside
the register port. Each of the top's four chains ends in the southern
band of its strip, on the side of its output pin. Shift at 20 MHz with ``scan_en`` high. The register clock
gate passes every ``clk`` edge in ``shift``, so all registers shift on
``clk``. Hold ``scan_en`` low in functional operation and in capture.
``tile_id`` is tied inside the unit (0 to 3 on ``u_tile0`` to ``u_tile3``),
so the chip sees no strap.

Hand-off views
==============

``make handoff`` builds the views of the tile, the frozen top and the top
after the late change into ``build/handoff/``, one folder for each, from the
final database, GDS and netlist of each level. Its prerequisites are those
files, so make builds the layout first where it is out of date. Sessions run
with one thread each, so run ``make -j4 handoff`` to build four at a time.
If ``build/`` holds databases copied from another run, ``make
handoff-as-built`` takes the layout files and the tile's flow views as they
stand and runs no layout stage. The hand-off views of r11's tile and frozen
top took 24 s and 53 s with ``-j4``; those of the tile and of r24's top
took about four minutes with ``-j3`` at commit a625214. The latest views
are those of r16a's tile and of r35f's top, on the RTL before the four
fault fixes of r42 (*Design Review*, F1 to F4), built with ``make -j3 handoff-as-built HANDOFF_VIEWS="rsu_tile
rsu_top"`` at commit 518196b (the flat netlist links the top with four
tiles and 324,707 leaf instances); the tile budgets above are r11's.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/rsu_top/`` (``rsu_tile/`` and ``rsu_top_eco/`` alike)
     - Made by
   * - GDS
     - ``rsu_top.gds``
     - the flow's stream, with the cells', SRAMs' and tile's layouts
   * - Abstract
     - ``rsu_top.lef``
     - ``write_abstract_lef``, with the antenna areas behind each pin
   * - Timing model, one for each corner
     - ``rsu_top_ss_100C_1v60.lib``, ``rsu_top_tt_025C_1v80.lib``,
       ``rsu_top_ff_n40C_1v95.lib``
     - ``write_timing_model`` in a session of its own for each corner
   * - Netlists
     - ``rsu_top.v``, and for a top ``rsu_top_flat.v`` with the tile's module
     - the flow's final netlist
   * - Parasitics, one for each corner
     - ``rsu_top_ss_100C_1v60.spef``, ``rsu_top_tt_025C_1v80.spef``,
       ``rsu_top_ff_n40C_1v95.spef``
     - OpenRCX with the kit's max, nom and min rules
   * - Constraints, one for each mode
     - ``rsu_top_func.sdc``, ``rsu_top_shift.sdc``
     - ``write_sdc`` of the level's constraints
   * - Tile budgets, in a top's folder
     - ``rsu_tile_func_budget.sdc``, ``rsu_tile_shift_budget.sdc``
     - the top's timing at ss_100C_1v60 (see `Tile budgets`_)

The tile's abstract is the one that the top was built with. Its timing models
are written again with the cut resistances below and differ from the flow's
views by at most 3.2 ps (r11). Note these points when you use the views:

* Each timing model is written with one corner loaded. With several loaded,
  the fast model gets the slow clock-to-output and hides hold misses at the
  level above.
* The models leave the clock port undriven. ``write_timing_model`` would
  count the clock port's driving cell into every arc, and the top's
  constraints drive ``clk``.
* The register port's arcs come from a second model in which the register
  clock is created on ``clk``. A model has no arcs for ports timed against a
  clock generated inside the block.
* A model is written before anything updates the timing in its session.
  After a full update, the top's clock-to-output arcs came out up to 0.27 ns
  above the underated delays that a fresh model gives. The arcs are
  underated, so apply your own OCV derates to them.
* ``VDD`` and ``VSS`` appear in the models as inputs without arcs, as
  ``write_timing_model`` writes them.
* The top's models at tt_025C_1v80 and ff_n40C_1v95 give a maximum clock
  tree path for the rising edge below the minimum (2.198 against 2.658 ns at
  tt). Take the insertion delay from the table in `Clock`_ instead.
* Extraction sets the cut resistances that sign-off uses (mcon 9.3, via 4.5,
  via2 3.41, via3 3.41 and via4 0.38 ohm). The six parasitic files of r11
  equal the sign-off's own extraction apart from the hierarchy divider.
* The constraints are read with the clock tree built, after the slow
  corner's parasitics, so the reference pins that they name are the
  registers nearest the mean arrival at ss_100C_1v60. Read back with the
  top's netlist and slow parasitics, the top's ``func`` constraints give the
  sign-off's setup slack of +0.152 ns.
* No port path of the top passes through an SRAM, so the top's models do not
  rest on the SRAM's model.

For a flat run, read ``rsu_top_flat.v``, link ``rsu_top``, and read the top's
parasitics and each tile's with ``read_spef -path u_tileN``. The hand-off
links the flat netlist once as a check (4 tiles, 324,904 leaf instances
including fill and tap cells, r11).

Late change
===========

The frozen top keeps exhaustive service. Simulation of a full segment shows
that the units near the end cap then starve the traffic from further west,
so the late change makes the ring merge pass the token after a tile has
inserted 16 words (*RSU Periphery Specification*, section Late change):

1. A tile passes the token at the end of the packet with which its words in
   the current turn reach 16, if another source has a packet ready, and
   otherwise at the first later packet end at which one has. It also passes
   it when it runs out of ready packets. Packets are never cut, so with
   other sources ready a turn is 16 to 31 words.
2. After each tile's turn the token returns to upstream, which sends until
   its words in this turn are at least the turn count, which holds the words
   of the tile's turn just ended up to 31, or until it has no packet ready.
3. The token then goes to the next tile after the one served last that has a
   packet ready. If no tile has one, upstream keeps the token, and passes it
   at every packet end at which a tile has a packet ready.
4. Contiguity, the same-cycle hand-over and the wait for credit stay as they
   are.

With every tile saturated, upstream gets at least half of the downstream
cycles. The change is delivered as a database of its own top
(``build/rsu_top_eco/final.odb`` with its GDS and netlist), laid out by the
top's own stages from the frozen floorplan (``make eco``), and its views are
built into ``build/handoff/rsu_top_eco/`` like the frozen top's. The
floorplan script is the frozen top's, so the outline, the macros, the pins
and the supply entries are the same, and the abstract and the abutment
above hold for both. The power grid adds 17 met4 supply straps in the
channels between the SRAMs, 10 um clear of each SRAM, which bring the
static drop from 2.019% (r37, the frozen top's grid) to 1.817% on VDD
(r38 to r40). Placement, clock tree, routes, timing models, parasitics and
budgets differ.

SRAM model
==========

The kit's SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a timing view at
the typical corner only. It serves every corner under a derate of 10% each
way in the constraints, so every figure of a path into or out of the five
SRAMs is an estimate. These figures rest on it:

* the SRAM read path, in which read data is valid 0.58 ns after the falling
  edge with the derate and is captured half a cycle later beside the macro,
* setup and hold of every path into and out of the SRAMs at ss_100C_1v60 and
  ff_n40C_1v95, and the top's sign-off slack where such a path is the worst,
* the static drop of the top, which takes each SRAM as 6 mW, and the top's
  power of 130.2 mW in the workload (r11).

The port arcs of the top's timing models start or end at registers and pass
through no SRAM, so the chip's timing against this unit does not rest on the
SRAM's model.

Open misses
===========

.. note::

   The tile passes sign-off on the present RTL in r42. The frozen top,
   laid out again on the present RTL in r42 to r44, passes sign-off in
   r44 (SIGNOFF PASS, ``runs/r44_port_skew.rst``). The late change's
   top passed sign-off in r41 on the RTL before the four fault fixes
   (*Design Review*, F1 to F4) and has no layout on the present RTL. The
   entries below are what stays open for the unit as a whole.

* The tile budgets (*RSU Periphery Specification*, section Tile port
  budgets), measured on r44's frozen top by ``make tile-budgets``, are not
  kept. In func the top drives ``dc_addr`` and ``dc_valid`` 0.484 and
  0.469 ns earlier than the tile's minimum, captures ``dc_ready`` 0.360 ns
  and ``stat_rdata`` 1.732 ns earlier than the tile's output budget, and
  leaves ``scan_in`` 0.261 ns less than its maximum; in shift ``dc_addr``,
  ``dc_valid`` and ``pkt_ready`` miss their minimums by 0.494, 0.479 and
  0.249 ns. Flat timing across both levels, with both layouts'
  parasitics, passes on these pins in both modes at every corner (hold
  into the tiles +0.023 ns at ff in func and +0.022 ns in shift, from
  ``dc_valid[181]``). The tile did not
  route with minimums of -1.0, -0.5 or -0.25 ns on every input
  (`Tile budgets`_).
* The late change's top has no layout on the present RTL. Its r43 build
  (tree-stage chain trim, no balance on the global routes) reached a clean
  detailed route after about 50 passes and was stopped in its first
  antenna round; restarted from the kept database
  (``flow/route_resume.tcl``), that round's detailed routing was at 1
  violation after about 60 passes when these notes were written. Its first
  global routes overflow by about 1,000 gcells along the SRAMs' south
  edges and at the last SRAM's south-east corner.
* On the RTL before the four fault fixes, the late change's top passed
  sign-off in run r41 (SIGNOFF PASS at commit 68cf038,
  ``runs/r39_eco_wires.rst``), and its own checks passed there. Its margins: setup +0.047 ns at ss, hold +0.031 ns, the clk port
  registers 0.387 ns from their mean against 0.5 ns, and the SRAM output
  ``u_pkt_buffer3/u_sram/u_macro/dout1[30]`` at 26.27 fF against the
  27.56 fF of its Liberty bus. Its hand-off views in
  ``build/handoff/rsu_top_eco/`` are built from r41. As an edit of the
  frozen routed database (``make eco-edit``) the late change does not
  route (run records r25, r27, r35 and r36), so ``make eco`` lays its top
  out anew from the frozen floorplan.
* ``make signoff`` from a clean checkout has not finished after the last
  change. The clean run of commit cde84f2 rebuilt the tile and r35f's top
  byte for byte and signed both off, and at commit a5289ed the frozen
  top's rebuilt repair stage again gave r35f's final database byte for
  byte, with SIGNOFF PASS.
* Margins on r44's frozen top: hold +0.030 ns at ff on the top and
  +0.022 ns into the tiles in flat timing (shift); the static drop 1.947%
  on VSS against 2% (1.955% with the tile's, against 3%).
* 31 port registers are clocked through a clock delay cell each (24 west
  data registers, ``west_valid_q`` and ``credit_out_q`` of the elastic
  buffer, four east data registers of the ring merge,
  ``u_checker/rail_q[1]`` and ``u_regs/east_packets_q[7]``), and two
  merge FIFO entries were moved one level up the tree, to keep port
  registers near the mean (``runs/r44_port_skew.rst``).

Setup and hold at every corner, electrical limits, equivalence, gate-level
simulation, the static drop (1.857% VDD, 1.947% VSS at the top), flat
timing across both levels, the port registers of every port group against
the top's mean arrival (within 0.328 ns at ss) and the clock-pin slew
(129 ps at tt) pass on r44's frozen top. ``make -j4 handoff-rsu_top``
built the frozen top's hand-off views from r44's database with the flow of
commit 38bd956; the tile's were built from r42's (see `Hand-off views`_).
