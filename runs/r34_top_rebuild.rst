Top: shorter clock reach, slew splits by free room, a larger room for the late change
=====================================================================================

Runs: r34, the top rebuilt by make from its placement at commit d941990
(placement, tree stage and the route stage's global part) with its
detailed part run again by hand at e500d55, stopped in detailed routing;
the experiments e0, e1 and e5, judged at the route stage's last full
global route; and r35, e1's placement, tree and global part routed in
detail at commit dce795e. All on r33's synthesis, floorplan and power
grid (unchanged inputs, kept with make's ``-o``) except e5, with 6
threads to routing.

What r33 left
-------------

r33 (``runs/r33_clock_repeaters.rst``) failed sign-off on ``clocks`` and
``record``, with three causes found in its databases:

- ``clknet_3_7_1_clk_regs``: a level-3 net of the register tree with
  loads at 486 to 682 um, inside the tree stage's 700 um repeater reach.
  It carried 11 slew pins at ss, and its far leaf buffer took 1.452 ns,
  which put ``u_pkt_buffer2/data_valid_q`` 0.946 ns after the mean of the
  clk port registers.
- Five data nets left unsplit by the slew sessions, because their
  midpoints lay within 30 um of a macro: 33 slew pins at ss.
- ``scan_out[12]``: read in r33's databases stage by stage, the net from
  ``place11466`` (x 3,418 um, y 634 um, under tile 3) to ``place11465``
  (x 3,092 um, y 19 um) has 950 um between its ends. The route stage's
  full global route ran it up over tile 3 on met5, west along the north
  strip and down the gap between tiles 1 and 2, and its
  ``repair_design`` put the five ``wire17805`` to ``wire17809`` buffers
  along that route (at y 1,031 um over tiles 2 and 3, and at x 1,937 um),
  which fixed the detour in place: 4.4 ns of buffered wire. The buffers
  first appear in ``5_route.odb``; ``5_groute_hold.odb`` has none of them.

Changes
-------

- Tree stage (commit d941990): clock wire is repeated to loads beyond
  450 um of their driver, in groups of at most 400 um and with repeaters
  at most 400 um apart (700 and 500 before).
- Repair stage, slew split (commits d941990 and da4e308): the split
  buffer goes to the first point along the line from the driver to the
  failing loads, halfway first, that has at least 70 um2 of filler (the
  room that legalization may clear) within 15 um, instead of leaving every
  net whose midpoint lies within 30 um of a macro. A split buffer inside
  a fence joins the fence's group: in r33 one split buffer moved off
  packet buffer 3 into the merge column found no site within 60 um
  outside the fence (DPL-0036).
- Room for the late change (commit d941990): 100 x 100 um instead of
  60 x 60 um, centred on the token state as before and kept inside the
  merge column (placed at x 3,755 to 3,855 um, y 299 to 397 um, held by
  1,152 fixed fillers). The ECO's own script (commit 6cc2c85) places the
  token state's new logic inside the room.

Slew split, tried on r33
------------------------

The slew session of da4e308's repair script ran by hand on r33's
shift-repaired database (``6_repair_shift.odb`` and its ss extraction,
6 threads, in a scratch folder). All six nets that r33's session had left
or split were split, each at a point with room, and the 33 new or
resized cells legalized at the first reach (10 um):

.. list-table::
   :header-rows: 1

   * - Net
     - Split at (um)
     - In r33
   * - ``u_ring_merge/g_source[3].u_fifo/net11090``
     - 3,694, 299
     - left
   * - ``u_ring_merge/g_source[4].u_fifo/net11051``
     - 3,564, 173
     - left
   * - ``net2141``
     - 2,153, 144
     - left
   * - ``u_ring_merge/_003_``
     - 3,781, 191
     - split
   * - ``u_regs/net11429``
     - 2,857, 668 (channel)
     - left
   * - ``net15862``
     - 2,553, 580
     - left

Slew pins at ss counted by the session: 81 before, 16 before routing;
after detailed routing (65 nets, 10 minutes) and extraction, the next
session read 19, against 46 in r33 at the same point. Of the 19, 11 are
on ``clknet_3_7_1_clk_regs`` (the tree stage's change above is for
them), 3 on one split net and 5 on SRAM inputs of packet buffers 1 and
3, which the flow's view counts and sign-off's macro-pin rule does not.
The trial's database was not carried further.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Tree stage
     - r33
     - r34
   * - Repeaters
     - 13 on 9 groups
     - 38 on 27 groups
   * - Balancing target (ns, estimate)
     - 5.157
     - 5.570
   * - Balancing buffers, tree stage
     - 267
     - 222
   * - Balancing buffers, global routes
     - 103
     - 82
   * - Target on the global routes (ns)
     - 6.149
     - 6.338

``clknet_3_7_1_clk_regs`` now has four groups repeated (loads at 528 to
947 um).

Route
-----

The global part routed with no overflow; its setup estimate read
-0.340 ns at ss (r33 -0.140 ns), on a path inside the merge from a source
FIFO's head to the east output register. The hold session left -0.347 ns
at ff (r33 -0.154 ns). In the detailed part, the first full global route
passed with no overflow, and the second, after ``repair_design`` (173
buffers on 148 nets) and ``repair_timing``, ended with one track of
overflow in 55 gcells at x 3,760 to 3,900 um, y 241 to 296 um: the merge
column just below the larger room. That route refuses overflow, so the
stage stopped (GRT-0116). Commit e500d55 lets that last full global route
keep its overflow for the detailed router, and the detailed part was run
again by hand with the recipe's command on the same global part.

The detailed router then ran five passes in 85 minutes, 10 to 20 minutes
a pass where r33's took about 4.5 minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after passes 1 to 5
   * - r33
     - 16,962, 10,169, 9,744, 3,327, 1,618
   * - r34
     - 21,811, 14,722, 13,862, 6,664, 5,030

Its last full global route had read setup -1.845 ns at ss on
``scan_in[14]`` into tile 3, through a buffer on 0.887 pF of wire. r34
was stopped in its sixth pass: it had started detailed routing with
overflow and timing far from met, which the flow's own rule forbids.

Experiments at global route
---------------------------

Commit 9fd6313 adds ``ROUTE_STOP=global``: the route stage's detailed
part stops after its last full global route and reports the overflowed
gcells and every net whose global route (the sum of its guides' lengths)
runs more than 500 um beyond twice its pins' span
(``flow/route_detours.tcl``). Each experiment ran placement, the tree
stage and the route stage's global part by make, then the detailed part
by hand with the stop. e0 is r34's own global part. The same count on
the global part's database (routed incrementally, with overflow allowed)
gave 88 nets for r33 and 76 for r34, mostly the merge's source FIFO
nets: one 23-pin net of r33 with a 286 um span ran from the south strip
under packet buffer 3 west along met1 to x 2,208 um and back.

.. list-table::
   :header-rows: 1

   * - Experiment
     - Room (um)
     - Setup, global part (ns)
     - Hold after its session (ns)
     - Overflowed gcells, last route
     - Detoured nets (longest guide)
     - Setup, last route (ns)
   * - e0 (r34)
     - 100 x 100, centred on the token state (y 299 to 397)
     - -0.340
     - -0.347
     - 55
     - 82 (7,190 um, a 251 um clock net of a source FIFO's gate)
     - -9.646
   * - e1
     - 100 x 100, 100 um higher (y 400 to 498)
     - +0.531
     - +0.025
     - 0
     - 25 (2,883 um)
     - +0.501
   * - e5
     - as e1, with the merge column's fence extended over the south
       strip under packet buffer 3 (685 x 164 um)
     - \-
     - \-
     - \-
     - \-
     - \-

e5 stopped at placement: the token state was placed into the extension
(its room landed at x 3,585 um, y 68 um) and legalization failed on 48
buffers there (DPL-0036), so the extension as written does not do what
it was for (room for the source FIFOs beside the column); it stays off.

The merge column holds 57,300 um2 of cells in its 116,457 um2 (r34's
placement), 46,500 um2 of them the five source FIFOs, and the room takes
10,000 um2. Centred on the token state, the room displaced logic into the
column's lower part, where the source buses arrive and routing was
already the densest. 100 um higher it lies in the column's upper part,
whose routing was nearly free in r24 (2 to 23% of met3 at y 350 to
550 um). Commit dce795e sets the offset, and r35 routes e1 in detail.

r35
---

r35 runs the route stage's detailed part (by hand, with the recipe's
command) on e1's global part at commit dce795e, then the repair and finish
stages by make with 12 threads. Its last full global route read setup
+0.438 ns at ss after the route stage's repairs and antenna diodes, with no
overflow. The detailed router took r33's pace again, about 3 minutes a
pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after passes 1 to 9
     - Detailed routing
   * - r33
     - 16,962, 10,169, 9,744, 3,327, 1,618, 965, 602, 439, 378
     - 0 after 64 min
   * - r35
     - 16,801, 10,539, 10,451, 2,600, 959, 585, 408, 235, 186
     - 0 after 58 min

The antenna rounds then found 95 nets, 12 after the first round and 3
after the second, each round a full detailed route again (the second
took some 40 passes at 5 violations before it reached 0); the route
stage ended with no antenna violation after 12,921 s, against 8,453 s in
r33. The repair stage's first session read r35's route with its
extraction at ss: setup -0.750 ns, hold at ss -0.922 ns, 105 slew pins
(r33: -1.215 ns, -0.842 ns, 75), and +0.035 ns, +0.031 ns and 64 pins
after its repair, before its routing. At the time of this record that
session was routing; r35's later sessions, finish and sign-off are in
``runs/r35_top_signoff.rst``.
