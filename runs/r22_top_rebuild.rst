Top rebuilt through make
========================

Runs: r22 at commit 549eeee, r23 at 994ee7c and r24 at a625214, each with
``make finish`` on a copy of r21's build folder, whose tile stages and
synthesis the content stamps kept. OpenROAD sessions used 6 threads, and
two runs went side by side. The placement trials p1 and p2 ran on their
own copies with 4 threads.

r22: the tree stage's SRAM fix alone
------------------------------------

r22 rebuilt the top from its tree stage with the leaf filter of commit
c0c4c7f, on r17's placement. The route stage's global part failed in the
full route that follows its repairs::

   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

Run again by hand with ``-allow_congestion``, the same route ended with a
total overflow of 680, of which 550 on met5, 74 on met4, 54 on met3 and 2
on met2. Its guides put up to 980 um of met5 on single nets, the merge
FIFO data of source 1 and the register block's long nets, and most of the
met5 guides lay in the channel above packet buffers 1 and 2 (x 1,500 to
1,800 um). met1 to met3 were at 28 to 38% of their capacity.

Placement trials, not adopted
-----------------------------

The merge column holds the ring merge at about half its area (54,232 um2
of cells in 115,000 um2), and r21's worst slew pins sit on nets that the
router took round it. Two placements extended the merge's fence into the
south strip under packet buffer 3 (680 x 155 um) and lowered the target
density. Both first failed legalization (DPL-0036), because the scan
enable tree and the resizer had put 77 and 138 cells over packet buffer
3's SRAM, far from any free site outside the fence. Moved off the macro,
they legalized, but the trials did not pay:

.. list-table::
   :header-rows: 1

   * - Placement
     - Densities (design, register block)
     - Setup at placement (ns)
     - Extra global-route iterations
   * - r17 (frozen)
     - 0.55, 0.50
     - +2.427
     - 15
   * - p1
     - 0.45, 0.42
     - -1.841
     - 17
   * - p2
     - 0.38, 0.35
     - -16.465
     - not run

In p1 the merge's state logic landed in the south strip, some hundreds of
micrometres from the output registers at the east edge, behind 14 wire
buffers. The fence and the densities stay as they were.

r23: scan chains that end at their pins
---------------------------------------

r21 missed setup at ss on ``scan_out[19]``, whose chain ended in the north
of the merge column, 2.3 mm from its pin. The scan stage now snakes the
top's chains from north to south and runs the last band toward the scan
output pin (``scan_end_at_output``), so the long wire of each chain is on
its input, where the late capture clock helps. Chain 19 now ends at
``u_ring_merge/g_source[2].u_fifo/entry_q[150]``. The repair stage gained a
last slow-corner session that runs ``repair_design`` alone, after the hold
sessions.

r23 passed the global part (27 extra iterations), but the detailed part
estimated -1.286 ns, and the routed top read -2.245 ns at ss on
``u_tile3/scan_out[0]`` to ``scan_out[12]``: the net from ``place11466`` in
the channel (x 3,418 um) to ``place11465`` in the south strip (x 3,092 um)
carried 1.05 pF and 6.64 ns of wire, a detour of several millimetres
round the SRAM row. The repair stage's first session left -1.967 ns and
then stopped in its first antenna round::

   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 35 diodes.
   [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` had rerouted the diodes' nets without
``-allow_congestion``, which marks every guide congested, and the
detailed router then refuses them.

r24: room on met4 and met5
--------------------------

The top's routing steps now leave the global router 90% of met4 and met5
instead of 80%, and the repair stage's antenna rounds reroute with
``-allow_congestion``.

.. list-table::
   :header-rows: 1

   * - Run
     - Global part, extra iterations
     - Detailed part, extra iterations
     - Setup, global estimate (ns)
     - Setup, routed and extracted at ss (ns)
     - Hold at ss before repair (ns)
   * - r21 (r17's route)
     - \-
     - \-
     - -0.106
     - -0.988
     - -0.779
   * - r23
     - 27
     - 41
     - -1.286
     - -2.245
     - -0.914
   * - r24
     - 19
     - 25
     - +0.959
     - +0.313
     - -0.798

r24 went through the repair stage's six sessions and the finish stage.
Each slow session repaired setup on nets timed without wires, and their
routes gave it back: setup at ss read +0.313 ns before the first
session's routing and -0.886 ns after it, +0.325 ns before the second's
and -0.556 ns after it. The last session, ``repair_design`` alone, spent
35 minutes in the detailed router on 53 nets, most of it on its last one
or two violations. Sign-off of r24 at a625214:

.. list-table::
   :header-rows: 1

   * - Check
     - r21
     - r24
   * - Setup at ss, func
     - -0.181 ns, 1 endpoint (``scan_out[19]``)
     - -0.659 ns, 7 endpoints, worst ``core_reset_n_q`` to
       ``u_ring_merge/g_source[0].u_fifo/head_data_q[15]``
   * - Output setup at ss
     - -0.181 ns
     - passes
   * - Hold, worst of all corners and modes
     - +0.029 ns
     - +0.031 ns (ff, shift)
   * - Slew over 0.75 ns at ss, tt, ff
     - 40, 6, 0 pins, worst 1.313 ns
     - 167, 37, 11 pins, worst 3.03 ns at
       ``u_ring_merge/g_source[1].u_fifo/entry_q[146]``
   * - Capacitance
     - passes
     - 1 pin, ``u_ring_merge/g_source[0].u_fifo/wire17879`` 223.6 fF
       against 181.3 fF
   * - Registers on ports, spread at ss
     - 0.294 ns
     - 0.453 ns
   * - Clock-pin slew at tt
     - 126 ps
     - 136 ps
   * - Power, static drop
     - 131.3 mW, 1.996%
     - 131.1 mW, 1.994%
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL: ``record`` fails on setup, -0.659 ns against the
       recorded -0.181 ns

Every other check passed on r24: equivalence, gate-level runs, DRC, LVS,
antennas, routing, the grid and the bench among them. The scan chains'
new order closed the output paths, and the detours of the repair stage's
rerouted nets opened new misses in the merge.

``make -k checks`` on r24's signed-off netlists: every scan chain of both
levels shifts in order; flat timing fails at ss in ``func`` on the
sign-off's path (-0.659 ns) and passes in the five other mode and corner
pairs, with hold into the tiles at +0.008 ns at ff; the tiles' column
registers sit from -0.09 to +0.31 ns of the top's mean at ss, within
0.5 ns at every corner; the summed drop is 2.003% on VDD and 1.982% on
VSS.

.. figure:: rsu_top_route_r24.png

   r24's routed top, written by the finish stage's picture script.

r26: the repair stage's global route before the wires go
--------------------------------------------------------

The repair stage removed the wires of the nets that it had changed before
it ended its incremental global route. The router frees the tracks of a
wire only when it removes the wire itself, so each reroute was planned
round tracks that were in fact free, and the detailed router followed
those detours. The stage now ends the incremental global route first and
removes the remaining touched wires after it. r26 runs the repair stage
again from r24's route with that order (commit b00876f). After its first
session setup at ss read +0.041 ns, where r24 read -0.886 ns.

After its second slow session (``6_repair_slow``) r26 was timed at ss in
the ``func`` mode with ``flow/timing.tcl`` on its own extraction:

.. list-table::
   :header-rows: 1

   * - After the second slow session
     - r24
     - r26
   * - Setup at ss
     - -0.556 ns
     - -0.234 ns
   * - Pins over the 0.75 ns slew limit (flow's count)
     - 179
     - 173
   * - Worst slew
     - 3.036 ns
     - 2.969 ns

The worst setup path is the same in both, ``core_reset_n_q`` to
``u_ring_merge/g_source[0].u_fifo/head_data_q[15]``, through
``wire17587``, a ``clkbuf_2`` that drives 0.198 pF from (1,885, 167) to
(2,304, 594) um. The worst slew is on ``u_ring_merge/g_source[1].u_fifo/net17353``,
from a ``buf_16`` at (3,433, 108) under packet buffer 3 to eight FIFO
entries at (3,702 to 3,709, 301 to 322) um: 0.551 pF of wire for a span
of 470 um. ``repair_design`` sizes and buffers a net by the span of its
pins, so it leaves such detoured nets as they are. The same path and the
same slew pins are the worst of r24's sign-off. The repair fix lowers the
loss of each session but does not remove these detours, which lie round
the lower merge column and packet buffer 3's corner, where the ECO's
shorts lie too (r25). The detour is the global router's own: the guide
of ``net17353`` in r26's database spans 3,574 um. It climbs on met2 in
the gcell column at x 2,905 to 2,912 um, which straddles tile 2's east
edge, runs along the north strip on met1 at y 1,028 um to x 3,892 um, and
comes down the gcell column on the core's east edge to the merge column,
where a direct route would run 470 um along the south strip and up the
column. The routing steps close the gaps between tiles to the global
router with region adjustments of 1.0 on met1 to met4, but only over the
gap itself. One trial ran the route stage's global part on r24's tree
with the closures widened to whole gcells and extended to the die's west
and east edges. It gave the same detours, 15 nets more than 300 um and
2.5 times their span, 24 mm over their spans in all, against 13 nets and
25 mm on r24's global part. The guide of one of them,
``u_ring_merge/g_source[1].u_fifo/net11343``, still climbs the gcell
column at x 2,905 to 2,912 um on met2, inside the widened closure, and
runs along the north strip. The region adjustment does not keep the
router out of those columns, so the next step is routing obstructions
over them, which the global and the detailed router both respect, and
then room for these nets in the lower merge column. Neither was tried.

r26's fast session finished (hold at ff +0.030 ns timed before its
routing). Its shift session then stopped in its first antenna round::

   [INFO DPL-0035]  ANTENNA_1674
   [ERROR DPL-0036] Detailed placement failed.

``repair_antennas`` found no site for one diode within the 10 um of
fillers cleared round the rerouted nets' cells. Commit c0011ed clears the
widest window (60 um) before each antenna round instead. It has not been
run.

Sign-off with ``--release``
---------------------------

``signoff run --release`` passed on the tile (SIGNOFF PASS, 29 passed) at
commit 6ca2d25. On r24's top at commit a625214 it gave SIGNOFF FAIL, with
27 checks passed and ``slack``, ``electrical`` and ``record`` failed, the
same as the run without ``--release``.

Not run
-------

r26's shift and slew sessions, its finish stage and its sign-off did not
run. ``make signoff`` from a clean checkout was not run. The
hand-off views were not built again from r24.
