Late change as an ECO on the routed top
=======================================

Runs: the ECO stage (``make eco``, commits 6204903 to 9467bc2) on r16c's
routed top, ``5_route.odb``, the route stage's database before its routed
repair. No final database of the frozen top existed while the stage was
developed, so ``ECO_INPUT`` named that one. Every session used 4 threads.
The stage did not reach a final database: its first detailed routing did
not converge in the time there was, and it was stopped. Sign-off was run
on the patched RTL and on the changed database legalized but not routed.

Netlist difference
------------------

Synthesis keeps the hierarchy, so the patched netlist was compared with
the frozen one module by module. The ring merge's own cells and the top's
are unchanged, and the two token state copies and the checker differ.
Packet buffer 0 also came out of ABC with other cells, although its RTL is
unchanged, so it keeps its frozen cells and equivalence alone covers it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Area (um2)
   * - Frozen top
     - 7,220
     - 2,123
     - 73,325
   * - Patched top
     - 7,439
     - 2,139
     - 74,887

The stage replaces ``u_ring_merge/u_state_a``, ``u_ring_merge/u_state_b``
and ``u_checker`` whole. A net that reaches the rest of the design keeps
its database net (the old driver's, or for a load the net that the same
pin had), so the buffers that the flow put on those nets stay. The edit on
``5_route.odb`` reported::

   eco: 779 new cells replace 545, 56 nets reach the rest of the design, 760 are new
   eco: 545 old cells and 468 nets removed
   eco: 60 new flops stitched into chain 19 after u_ring_merge/g_source\[3\].u_fifo/entry_q\[138\]$_DFF_P_, 69 scan links made again
   eco: 77 cells left without a load removed, listed in build/rsu_top_eco/eco_swept.txt
   eco: 11 nets named as cells renamed

The 77 swept cells are 56 inside the replaced modules, 18 placement
buffers, two hold delay cells on scan links that the new order dropped and
one diode. The chains hold 531, 529, 530 and 549 flops. Registers keep
their frozen places, the 16 new ones start in the room, and the logic
starts at the mean of its placed neighbours inside the old cells' area.
Legalized with every other cell locked, 234 new cells (1,949 um2) sit in
the room of 3,588 um2 and the rest on the old cells' sites.

Checks of the edit
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - Yosys ``equiv_simple`` and ``equiv_induct``, flop outputs matched by
       cell name, ``scan_en`` held at 0
     - edit on ``4_cts.odb``
     - 2,275 of 2,278 points proved, the three others ``scan_out[17:19]``
   * - Scan shift (own script)
     - edit on ``4_cts.odb``
     - ``SCAN SHIFT PASS 4 chains``, longest 549
   * - Sign-off ``structure``
     - edit on ``5_route.odb``, legalized
     - pass
   * - Sign-off ``equiv``
     - edit on ``5_route.odb``, legalized
     - 5 of 6 items; ``u_pkt_buffer1.u_sram.u_macro/clk1`` differs, and it
       differs the same way on the frozen ``5_route.odb``
   * - Sign-off ``frozen``
     - edit on ``5_route.odb``, legalized, against that database with its
       tile clock nets renamed
     - ports, pins, pin order, outline and clock tree held; placement
       lists the 20 cells swept outside the modules
   * - Sign-off ``design``, ``bench``, ``goals``
     - patched RTL
     - pass, ``bench_upstream_permille`` 500, ``bench_tile_min_permille``
       125, ``bench_east_util_permille`` 1000, ``bench_hits_lost`` 0;
       ``die_area_um2`` needs the layout

Routing
-------

The repair session that carries the edit timed setup at -2.579 ns before
and -2.169 ns after its slow-corner repair, the same as the frozen repair
stage on the same database, then placed 822 cells and routed 957 nets
again. The detailed router did not settle:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Violations after each pass
     - Minutes a pass
   * - Logic held in the room
     - 953
     - 47,194
     - 20
   * - Logic on the old cells' sites (committed)
     - 957
     - 24,713, 19,741, 17,900, stopped
     - 10, 8, 8
   * - Every net of the area routed again
     - 2,945
     - 27,856, stopped
     - 12
   * - New cells placed by the global placer, every other cell fixed
     - 990
     - 29,366 within the first 40% of pass 0, stopped
     - \-
   * - Frozen repair stage, same database
     - 84
     - 1,475, 292, 242, 34, 23, 0
     - 1 to 3

Shorts make up most of the violations, on every layer from met1 to met5,
and routing every net of the area again did not lower them, so stale
wires over the new cells are not the cause. A separate session stopped
after two passes (19,534 violations) wrote the router's report. Of its
13,632 markers, 12,071 lie between x 3,600 and 3,800 um and y 100 and
400 um, the lower merge column and the edge of packet buffer 3, and 1,870
inside the room. The nets with the most markers are new nets of
``u_state_a`` (up to 437 each) and its outputs (``state_a[13]`` 470,
``u_ring_merge/send_a`` 176), and 1,241 markers touch VDD or VSS::

   violation type: Short
     srcs: net:u_ring_merge/u_state_a/_184_ net:clknet_2_2__leaf_u_ring_merge\/g_source\[1\].u_fifo\/_306_
     bbox = (3690.2800, 189.0950) - (3690.4200, 189.3400) on Layer met1

The merge column had global-route overflow in the frozen route already,
and the change adds about 290 nets there. The room was kept free of cells
but not of wires. The new logic is placed by the mean of its neighbours,
not by a placer, so a token state copy spreads over the sites that its
200 um wide column of registers leaves, and its nets run long through the
column's densest part. The global placer, run on the new cells alone with
every other cell fixed and the fillers of the area cleared, spread them
over 21,662 um2 of free sites and did worse. Holding the room's routing
as well as its sites in the frozen flow, and keeping each replaced
module's logic inside a small box beside its registers, are the next
steps to try.

Not run
-------

The setup and hold repair sessions, extraction, fill, GDS, picture and
the full sign-off of the ECO database did not run, because the first
session did not finish. Timing of the changed logic with wires is unknown.
