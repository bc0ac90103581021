Late change: detailed routing of the ECO
========================================

Runs: the first session of the ECO stage (``6_eco_edit``, the repair
stage's script with ``flow/eco.tcl`` as its edit) on r21's routed top,
``build/rsu_top/final.odb``, with 4 threads. Make would have rebuilt the
frozen top, whose scripts changed after r21, so the sessions were run by
hand with the environment that ``flow/eco.mk`` gives them. The diagnostic
sessions stopped after the global route or after one or two passes of the
detailed router.

Cause
-----

The edit itself is sound. Every new cell has its row's orientation (388
``MX``, 391 ``R0``), its supply pins are connected, ``check_placement
-verbose`` reports nothing, no new cell overlaps another cell, every net
to route has guides, and pin access leaves 4 standard-cell pins without an
access point.

The global router saw the lower merge column full. The repair stage opens
the incremental global route before it runs the edit. On opening, the
router counts every wire in the database as a blockage, and it frees a
wire's tracks only when it removes that wire itself. The edit removed the
old cells' 467 nets and the stage removed the wires of the nets that it
changed, both outside the router, so the old logic's tracks stayed
blocked. Two sessions that removed the old cells and their nets' wires,
one after the router opened and one before, gave this usage in the old
cells' area (x 3,770 to 3,870 um, y 190 to 320 um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity
     - Wires removed after opening
     - Wires removed before opening
   * - met1
     - 5,404
     - 4,999
     - 3,178
   * - met2
     - 3,990
     - 3,880
     - 2,596
   * - met3
     - 2,702
     - 2,160
     - 1,646

The 863 nets that it routed again then took 269 mm of global route,
about four times their half-perimeter, with 4,746 gcells of overflow, and 24 of them were guided
over packet buffer 3 on met1 and met2. The detailed router follows its
guides, so it laid shorts against the SRAM's obstructions (932 markers)
and against the rails and straps (1,248 markers with ``VDD`` or ``VSS``)::

   violation type: Short
     srcs: inst:u_pkt_buffer3/u_sram/u_macro net:u_checker/_103_
     bbox = (3412.4400, 185.1150) - (3412.5800, 192.2850) on Layer met2

Two more causes were in the edit's placement. The legalizer packed the new
logic into the free sites nearest its targets, 50 to 69 signal pins per
100 um2 in two clusters, where the frozen column has 48 at most. The
targets were clamped to the three modules' areas joined, which reached the
checker's output registers beside packet buffer 3, so the token state's
logic drifted into the prefetch FIFOs there while its own old sites stayed
nearly empty. The kept nets that crossed the new cells' sites could not move in
the router's first three passes, which leave old wires fixed.

Fix
---

``flow/eco.tcl`` closes the router's session before the old cells are
removed, removes the wires of the nets that lose pins and of every signal
net that crosses a gcell holding a new cell, and opens the session again.
The router routes again only a net whose pins moved, so one pin of each
old net without wires is taken off before the session opens and put back
after. The edit legalizes the new cells itself with two free sites on each
side (``eco_padding``), every other cell locked, and takes the padding off
again before the repair stage's own legalization and fill. With the
padding the clusters fell to 42 signal pins per 100 um2 at most. Each
logic cell's target is clamped to the 5th to 95th percentile of its own
module's old cells, joined with the room.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Nets without wires
     - Global route of the rerouted nets
     - Violations after each pass
     - Minutes a pass
   * - Edit as in r20
     - 895
     - 269 mm, 4,746 overflow
     - 22,706, 17,663
     - 11.3, 9.1
   * - Router reopened
     - 895
     - 271 mm, 2,426 overflow
     - 20,749
     - 10.0
   * - Router reopened, crossing nets unwired, no padding
     - 1,854
     - 114 mm, 5 overflow
     - 22,157
     - 9.8
   * - Router reopened, padding
     - 898
     - 316 mm, 1,916 overflow
     - 15,562
     - 9.3
   * - Padding, own module's area, crossing nets unwired with their old
       guides
     - 1,475
     - 123 mm, no overflow
     - 16,473, 13,601, 12,677, stopped
     - 8.9, 9.6, 7.3
   * - Padding, own module's area, crossing nets routed again
       (committed)
     - 1,469
     - congestion reported
     - 15,307, 8,186, 7,092, 5,794, 5,397, stopped
     - 7.6, 6.5, 4.9, 15.0, 15.6

In the committed session the crossing nets are planned again with the new
ones, and the router reports congestion in the column, as the frozen top's
global route did. The detailed router still removed half of its
violations in its second pass, where with the old guides it removed 17%
and then 7%. From the fourth pass, the first that may move old wires, it
removed only 18% and then 7% in 15 minutes a pass, mostly shorts on met1
(2,619 after the fourth pass) and met2 (948). Where these markers lie was
not read, because the session was stopped before it wrote its report.

The repair stage had the same order for its own edits: it removed the
wires of the nets it changed before it closed the router's session, so
their tracks stayed blocked too. On the frozen top that cost more than
expected: its rerouted nets detoured, and setup at ss fell by up to
1.2 ns once they were routed (r24 in the record of the top's rebuild).
Commit b00876f closes the session first.

The same edit, ``make eco`` at commit 6ca2d25, ran on r24's final
database with 4 threads, the frozen top's files held as built. Its first
session's detailed router gave 15,624, 8,651 and 7,876 violations after
its first three passes (7.1, 6.8 and 4.9 minutes), and was stopped there
to free the machine.

Not run
-------

The first session was stopped after five passes of its detailed router,
at 5,397 violations, so its antenna repair, the setup and hold sessions,
extraction, the final database, GDS and the ECO's sign-off did not run,
and the timing of the changed logic with wires is unknown. The scan
chains are stitched from the legalized places now, and neither the scan
shift simulation nor equivalence was run on this edit.
