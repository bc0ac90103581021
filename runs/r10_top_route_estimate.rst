Top routing estimate: hold margin, clock clusters, fences and grid
==================================================================

Runs: global routing of the top's clock-tree database in scratch sessions
between 20:20 and 21:30 (six threads, slow corner loaded, so hold below is
at ss_100C_1v60), each followed by a timing estimate on the global routes.
The databases came from the stage scripts run by hand on the files of
commit 0a1c236 with the changes named in each row; the changes kept are in
commit b568f3e.

The routed top of r09 missed slew, clock slew, port skew and hold because
nets were routed several times their length. The global routes of its
clock-tree database already held the detours, so every idea was judged at
global route. Two causes showed. A net that found the channel full climbed a
gap between tiles to the north strip, ran along it on met1 and came down
another gap (``u_clock_ctrl/net12347``: 585 um between pins, 2,913 um
routed). Inside the merge column, which ended at 69% utilization with one
hold buffer for each of its 1,413 registers, FIFO nets and clock leaves left
the column and came back.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets over 2x (3x) their length
     - Setup (ns)
     - Hold at ss (ns)
     - Slew misses
     - Clock pins over 0.15 ns at ss (worst)
   * - r09 tree, hold margin 0.3 ns
     - 91 (27)
     - +0.095
     - -0.038
     - 523
     - 483 of 2,169 (1.772 ns)
   * - hold margin 0.1 ns (397 to 481 hold buffers, was 2,435)
     - 80 (15)
     - +0.768
     - +0.036
     - 450
     - 483 (0.529 ns)
   * - and tile gaps closed to the router, layers by resistance (dropped, see below)
     - 65 (13)
     - +1.213
     - +0.132
     - 401
     - 477 (0.376 ns)
   * - and clock gates resized to sdlclkp_4
     - 63 (11)
     - +1.398
     - +0.308
     - 350
     - 477 (0.373 ns)
   * - and clock sinks clustered within 80 um
     - 61 (15)
     - +0.459
     - +0.295
     - 301
     - 61 (0.407 ns)

The clock tree's H-tree had stopped at 15 sinks a leaf. Along this sparse
strip that gave leaf nets of up to 1.4 mm at global route (for example
``clknet_6_31__leaf_clk_regs``, 11 sinks, 1,380 um), driven from level-6
buffers that the legalizer had put beside an SRAM. With sinks clustered
first, the insertion delay fell from 6.6 to 4.9 ns and nearly every clock
pin came within 0.15 ns at ss. The 61 that did not hang on upper-level
nets of the tree, among them the elastic buffer's west registers.

Two trials failed and were dropped:

- The merge fence was extended into the south strip under packet buffer 3
  (228,140 um2 instead of 116,400) with a placement density of 0.4. The
  placer formed the fenced logic into diamond shapes across the L, the
  send decision's path ran through nine wire buffers, and setup at the
  placement stage fell to -17.226 ns with ideal clocks. Five buffers that
  repair put over packet buffer 3 also found no legal row within reach
  (DPL-0036).
- Straps of 3.2 um instead of 1.6 um on met4, meant to cut the static drop,
  took 40% of met4's routing resources (103,928 to 62,194) and left 1,014
  gcells of overflow, 689 of them on met5. The grid keeps 1.6 um straps and
  gains extra straps of both nets only in the gaps between tiles, which
  the router no longer uses.

Global routing by resistance (``global_route -resistance_aware``) was
part of the third trial, but the route stage then stopped in
``repair_design`` after the antenna repair::

   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 43 EST-0104

It stopped the same way without that option and with diodes alone
(``-diode_only``), so the cause was the estimator's edit tracking: the
first ``repair_timing`` found no setup violation and left it running, and
the 2,000 diodes of the antenna repair then marked their nets invalid. A
``repair_design`` on the global routes ahead of ``repair_timing`` closes
that tracking, and the stage then passed (setup +0.356 ns on the global
routes with both corners loaded). The resistance option was not tried
again, because its gain in the third trial was small and not separated
from that of the closed gaps.

Not judged here: the static drop with the extra straps, and every figure
after detailed routing. Both come from the whole run that follows.
