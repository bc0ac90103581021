Top: repair stage, tile-gap blockages and slew splits
=====================================================

Runs: r27, r28 and r29, each from r24's placement and clock tree (tree
stage of commit c0c4c7f, route settings of a625214), built by make with 6
threads. r27 and r29 reuse r24's routed database and run only the repair
stage and what follows it. Sign-off is ``signoff run -j 6
signoff/rsu_top.toml``.

r27: the repair stage with room for the diodes
----------------------------------------------

r26 stopped in its shift session when a diode found no site (DPL-0036).
Commit c0011ed clears fillers in the widest window (60 um) before each
antenna round. r27 ran the whole repair stage again at c0011ed from r24's
route. Every session finished. The stage's own figures, at the session's
corner before and after its repair (routing follows each):

.. list-table::
   :header-rows: 1

   * - Session
     - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Slew pins before
     - Slew pins after
   * - setup
     - ss
     - +0.313
     - +0.313
     - 163
     - 109
   * - slow
     - ss
     - +0.041
     - +0.323
     - 249
     - 113
   * - fast
     - ff
     - +3.176
     - +3.176
     - 8
     - 8
   * - shift
     - ff
     - +22.752
     - +22.752
     - 8
     - 8
   * - slew
     - ss
     - -0.234
     - +0.304
     - 179
     - 109

Sign-off of r27 (commit c0011ed): SIGNOFF FAIL, with 28 checks passed,
``record`` failed (wire length 1.761e6 um against r21's recorded 1.820e6)
and ``slack`` and ``electrical`` open on their pending rows::

   fail setup/func/ss_100C_1v60: -0.32734 ns (at least 0), core_reset_n_q$_DFF_P_/Q
     to u_ring_merge/g_source[0].u_fifo/head_data_q[15]$_DFF_P_/D; 1 of 7608 endpoints miss
   fail slew/func/ss_100C_1v60: 142 pins over; worst
     u_ring_merge/g_source[1].u_fifo/entry_q[146]$_DFF_P_/D 2.967 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire17874/X 183.4 fF (at most 181.3)

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (a625214)
     - r27 (c0011ed)
   * - Setup at ss (ns)
     - -0.659, 7 endpoints
     - -0.327, 1 endpoint
   * - Hold (ns)
     - +0.031
     - +0.030
   * - Slew pins at ss, tt, ff
     - 167, 37, 11
     - 142, 37, 8
   * - Worst slew at ss (ns)
     - 3.03
     - 2.967
   * - Capacitance pins
     - 1
     - 1
   * - Power (mW)
     - 131.1
     - 131.09
   * - Drop (%)
     - 1.994
     - 1.994
   * - Wire (um)
     - \-
     - 1.761e6

.. figure:: rsu_top_route_r27.png

   r27's routed top (``make`` layout picture of its final database).

The worst setup path runs from ``core_reset_n_q`` through the elastic
buffer's read gating to source 0's FIFO in the merge column, about 3.7 mm
across the die. Its one weak stage is ``wire17874``, a ``clkbuf_2`` that
the last session's ``repair_design`` left on 183 fF (1.085 ns), the one
capacitance pin.

Where the slew misses lie
-------------------------

The 142 pins at ss sit on 19 nets. The routed length of each was read from
r27's final database:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins over
     - Routed (um)
     - Pin span (um)
   * - ``clknet_leaf_10_clk``
     - 32
     - 2,242
     - 2,045
   * - ``u_regs/net11418``
     - 23
     - 1,974
     - 853
   * - ``net17849``
     - 14
     - 1,269
     - 1,030
   * - ``u_ring_merge/g_source[2].u_fifo/net11207``
     - 12
     - 1,149
     - 1,051
   * - ``state_a[13]``
     - 12
     - 820
     - 381
   * - ``net17848``
     - 12
     - 1,196
     - 862
   * - ``clknet_3_7_1_clk_regs``
     - 9
     - 1,612
     - 1,274
   * - ``u_ring_merge/g_source[1].u_fifo/net17353``
     - 8
     - 3,349
     - 495
   * - ``clknet_1_0_2_clk``
     - 4
     - 2,471
     - 2,354

Only ``net17353`` still takes the long detour of r24. The others are long
nets whose route follows their span, mostly on met1. Two classes remain
that the repair stage cannot reach. ``repair_design`` never buffers a
clock net, and the tree stage left three clock nets of 1.3 to 2.4 mm (45
pins). ``clknet_leaf_10_clk`` drives four balancing buffers from x 1,933
to 3,857 um, and 27 antenna diodes at its far end. On the data nets
``repair_design`` sees the misses on the extracted parasitics and leaves
them: after the repair of the last session 109 pins were still over at
ss, on the same nets that reach sign-off. It plans its buffers on the
Steiner tree of the pins with the estimate's wire values, which is the
likely reason, but its internals were not traced.

r28: blockages over the tile gaps (trial, not adopted)
------------------------------------------------------

The detours of r24 climbed the gcell columns beside the tiles and ran
along the north strip. r28 replaced the region adjustments over the tile
gaps with routing blockages on met1 to met4 over the three gaps and the
columns beside the outer tiles (20 blockages), so that both routers keep
out. No net needs those columns: on r24's final database only four nets
joined the north strip to the channel, all of them merge nets on such a
detour.

The route stage's global part passed, with no overflow. The hold session
that follows routes every net again from scratch and stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

The same route run with ``-allow_congestion`` on the global part's
database ended with a total overflow of 691 gcells, 559 of them on met5,
71 on met4 and 61 on met3, the signature of r22's channel. The north
strip had taken the overflow of the channel and the lower merge column.
Without it the merge's detours move to the gap between packet buffers 2
and 3 and along the channel (the guide of
``u_ring_merge/g_source[4].u_fifo/net11048`` ran 3,381 um for a span of
356 um), and the channel overflows. The blockages were dropped. The same
route with ``-resistance_aware`` gave the same detours and the same
layer lengths within 0.3%.

The detours follow from the capacity of the lower merge column, whose
routed met2 use reaches 50 to 63% of its tracks on r24, with the channel
at the limit of its met5. A wider merge column or channel is a floorplan
change, outside this series of runs.

r29 to r32: split the nets that stay over the slew limit
--------------------------------------------------------

Commit 58aaaa6 adds a step after ``repair_design`` in the repair stage's
slow sessions. For each net with a load over the slew limit, it inserts a
buffer halfway between the driver and the centroid of the loads over the
limit, which the new buffer then drives (``buf_8``, or ``clkbuf_8`` on a
clock net). Tried by hand on r27's shift session database, the last
session's step split 10 data nets and left 45 pins over, all on the three
clock nets, where ``repair_design`` alone had left 109.

r29 ran the repair stage of 58aaaa6 on r24's route, with clock nets split
in the first two slow sessions. Its setup session split 13 nets, three of
them clock nets, and left 2 pins over before routing. Once routed, the
next session read:

.. list-table::
   :header-rows: 1

   * - After the setup session's routing, at ss
     - r27
     - r29
   * - Setup (ns)
     - +0.041
     - -0.763
   * - Hold (ns)
     - +0.036
     - -1.279
   * - Slew pins
     - 249
     - 210

A ``clkbuf_8`` on ``clknet_1_0_2_clk``, a trunk of the register tree,
delays a whole branch, and the tree had been balanced without it. The
stage times changed nets without wires until they are routed, so the
session's own figures did not show it. The slow session's repair left
-0.223 ns of setup, and its detailed routing stood at 3 violations from
its 19th pass on. r29 was stopped there. Clock nets belong to the tree stage, where the
balancing sees them. Commit 51b1af5 splits data nets alone, and r30
ran it on r24's route. Its setup session split 10 data nets and left 45
pins over, all on the clock nets, before routing. Its detailed routing
then stood at 109 and then 79 violations from its 8th pass on, at ten
minutes a pass, and r30 was stopped in its 14th pass. Two of its split
buffers sit in the lower merge column, one at (3,781, 224) um among the
token state's cells, where the ECO's markers gather too (below), which is
the likely place of the remaining violations; the router's report was not
written, because the run was stopped.

Commit 16ce3e4 splits in the last session alone, where only the nets of
that session are routed again. Its other sessions run the same steps as
those of c0011ed, so r31 takes r27's databases up to the shift session
and runs the last session of 16ce3e4. It split 10 nets and left 45 pins
over before routing, but its detailed routing stood at 66 violations from
its 5th pass on, five minutes a pass. A second copy of the session wrote
the router's report after each pass (``-drc_report_iter_step 1``): after
the fifth, 51 of the 66 markers lay at x 2,260 to 2,320 um and y 640 to
680 um in the register block, shorts on met1 and met2 of the new buffer's
net with ``net17405``, which carries 19 antenna diodes there. That buffer
splits ``u_regs/_0390_``, whose driver (an ``a222oi_1``) sits 21 um from
its one load, so its wire was never the cause of its slew. The other 15
markers lay at x 3,720 um and y 100 um in the south strip. r31 was
stopped.

Commit 6d18199 leaves a net whose failing loads lie within 100 um of its
driver. r32 runs the last session of 6d18199 on r27's databases as r31
did. It split 8 nets and left 59 pins over before routing: 45 on the
clock nets, and 14 on ``state_a[13]`` and ``u_regs/_0390_``, whose
drivers sit beside their loads.

r32's detailed routing reached 0 violations after 14 passes (773, 249,
193, 44, 44, 11, 11, 4, 3, 3, 3, 1, 1, 0) in 34 minutes, and one antenna
round routed clean too, so its repair stage wrote ``6_repair.odb``. The
finish stage and sign-off ran on it in the next session (commit 6d18199's
build, sign-off from commit ef2411f):

.. list-table::
   :header-rows: 1

   * - At sign-off
     - r27
     - r32
   * - Setup at ss (ns)
     - -0.327
     - -0.228
   * - Hold, worst (ns)
     - +0.030
     - +0.027
   * - Slew pins at ss, tt, ff
     - 142, 37, 8
     - 94, 7, 2
   * - Worst slew at ss (ns)
     - 2.967
     - 3.001
   * - Capacitance pins
     - 1
     - 1
   * - Power (mW)
     - 131.09
     - 131.08
   * - Wire (um)
     - 1,761,000
     - 1,755,600

Sign-off gives SIGNOFF FAIL on ``record`` (wire length against r21's
recorded figure), with ``slack`` and ``electrical`` open. The worst setup
path is the same class as r27's, from ``core_reset_n_q`` to source 0's
FIFO in the merge column, through ``wire17874``. Of the 94 slew pins at
ss, 45 sit on the three clock nets, as before. The other 49 sit on data
nets: ``net17849`` (13), ``state_a[13]`` (10), ``net17848`` (10), a
chain of buffers in source 4's FIFO whose driver ``_503_`` carries
56.6 fF against 38.5 fF (the capacitance pin and the worst slew, 3.001
ns), and a few single pins. The last session estimated 59 pins before
its routing. The nets that it changed were timed without wires until they
were routed, so its own figures missed 35 pins. The own checks on r32's
final netlist: flat timing fails at ss in the func mode only (the same
path), and passes in both modes elsewhere (hold +0.006 ns at ff into the
tiles). Scan shift, the port registers across the levels (the tiles'
column registers +0.002 to +0.322 ns after the top's mean at ss) and the
summed drop (2.003% VDD) pass.

.. figure:: rsu_top_route_r32.png

   r32's routed top (``make`` layout picture of its final database).

Late change on the routed top
-----------------------------

The ECO stage's first session ran with the repair stage of commit c0011ed
on r24's final database (3 threads) and on r27's (6 threads). Violations
after each pass of its detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen top
     - Violations after each pass
   * - eco-4
     - r24
     - 15,829, 8,050, 7,530, 6,034, 5,686, stopped
   * - eco-5
     - r27
     - 14,800, 7,648, 7,083, 5,775, 5,331, 4,920, 4,851, 4,811, stopped

A pass takes 6 to 15 minutes, and the router keeps only two to three
threads busy, because the work lies in one small area. eco-4 was run a
second time with a report after every pass (``-drc_report_iter_step 1``).
After its fourth pass, 4,389 of the 6,034 markers lay in a window of 150
by 150 um round the token state's old cells (x 3,750 to 3,900 um, y 200
to 350 um): 2,567 shorts on met1 and 689 on met2 between signal nets, and
565 and 310 spacing markers on the same layers. The densest 20 um bins
held up to 388 markers, at x 3,780 to 3,840 um and y 220 to 340 um, just
below the room kept for the change (x 3,776 to 3,835 um, y 318 to 378 um).
Another 1,150 lay over packet buffer 3, shorts of 23 rerouted merge nets
against the SRAM's obstructions on met2 to met4 and against the straps on
met5: the incremental global route ends congested and puts guides over
the macro. The ECO's own cells are placed at their old registers' sites
and their neighbours' mean, so the change's 234 extra cells and their
nets land in the column's densest routing.

One more session legalized the new cells with four free sites on each
side instead of two. It gave 38,374 and 27,145 violations after its first
two passes and was stopped: the cells spread over more of the column and
the legalizer needed the 25 um window, so more nets were rerouted through
the same area. The change needs room where the column's routing is free,
in its upper part (routed met3 use 2 to 23% of its tracks at y 350 to
550 um on r24, against 13 to 62% at y 100 to 300 um), or a larger room
kept at placement.

eco-6 tried the upper part on r32's final database (6 threads). The
token state's new logic was placed between the room's lower edge and the
top of the SRAM row (x 3,690 to 3,885 um, y 330 to 560 um), where r32's
column keeps 2,900 to 5,200 um2 of filler in each 40 um band, while its
registers stayed at their old sites. The edit cleared the wires of 795
nets through 435 gcells (596 through 384 in eco-5), and the detailed
router started from 61,070 violations and stood at 45,422 after its
second pass, against 14,800 and 7,648 in eco-5. Every net between a
register and its logic now crosses the lower column's densest rows. The
run was stopped and the change was not kept.

eco-7 kept eco-5's placement of the change on r32's final database and
routed the whole top again after the edit: every signal wire removed, a
full global route with overflow allowed (18,945 nets), then the detailed
router (6 threads, beside r33). Violations after each pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Passes 1 to 9
   * - eco-7
     - 21,653, 14,036, 12,992, 6,746, 5,194, 4,475, 3,810, 3,604, 3,239
   * - r32's full route (frozen top)
     - 15,593, 9,472, 9,089, 2,107, 939, 538, 258, 214, 170

Routed from scratch, the frozen top falls below 1,000 in five passes. With
the change it loses 10 to 15% a pass from the fourth on, at about 15
minutes a pass, which would take some 30 more passes. The merge column's
routing round the token state and the room has no capacity for the
change's 234 extra cells and their nets, however they are routed. eco-7
was stopped after 2 h 20 min, and the script change was not kept. The
room for the change must be larger, or lie where the column's routing is
free, from the top's placement on, which needs the top rebuilt.
