r35: the top's repair, its fix session and sign-off
===================================================

Runs: r35, the top of commit dce795e (the late change's room 100 um above
the token state, experiment e1 in ``runs/r34_top_rebuild.rst``), routed
in detail at that commit; its repair stage run by make with 12 threads;
then the repair stage's new fix session and last fast session of commits
7530add, eeca602 and e3ea773, run by hand on r35's last slew session with
the environment that the recipe in ``flow/pnr.mk`` gives them (r35b, r35e,
r35f), each followed by the finish stage by make and ``signoff run`` on
``signoff/rsu_top.toml``. Every figure below is from those runs.

The repair stage as make ran it
-------------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair: setup at ss, hold, slew pins
     - After repair, before routing
     - Cells placed or moved
     - Seconds
   * - 6_repair_setup (slow)
     - -0.750 ns, -0.922 ns (ss), 105
     - +0.035, +0.031, 64
     - 230
     - 1,489
   * - 6_repair_slow (slow)
     - -0.193, +0.031, 148
     - +0.075, +0.031, 60
     - 100
     - 1,683
   * - 6_repair_fast (ff)
     - hold -0.078
     - hold +0.031
     - 208
     - 411
   * - 6_repair_shift (ff, shift)
     - hold -0.005
     - hold +0.031
     - 3
     - 125
   * - 6_repair_slew (slow)
     - +0.080, +0.219, 110
     - 7 nets split, 16 slew pins
     - 42
     - 294
   * - last slew session (slow)
     - +0.044, +0.218, 20
     - 2 nets left unsplit, 15 slew pins
     - 2
     - 145

The last slew session left ``u_regs/net10629`` and ``net17182``: no point
on the line from driver to loads had 70 um2 of filler within 15 um.

Sign-off of r35 (r35a)
----------------------

SIGNOFF FAIL: 27 checks passed. Every path met setup and hold: setup
+0.076 ns at ss, hold +0.031 ns, so the pending row of ``slack`` matched
nothing (``pending/*`` fails then). ``electrical`` stayed open with 20
pins over the slew limit at ss (worst 2.21 ns), 5 at tt and 5 at ff, and
one capacitance pin (``wire17943/X``, 120.8 fF against 81.5), on the two
nets above, their antenna diodes, two scan-enable buffers (0.763 ns) and
three SRAM data pins (0.750 to 0.756 ns). ``clocks`` failed on port skew:
``u_checker/rail_q[0]`` clocked 0.719 ns before the mean of the clk port
registers at ss (limit 0.5 ns), 3 of 81 over. ``record`` failed on setup,
+0.076 ns against the recorded -0.181 ns.

The fix session
---------------

``REPAIR_STEPS=fix`` is a last slow session of the repair stage. It pulls
in each port register more than 0.35 ns after the mean of its clock's port
registers (onto the net above its leaf buffer), puts a clock delay cell at
the clock pin of each one more than 0.35 ns before it (of ``clkbuf_1`` and
``clkdlybuf4s15/18/25/50_1``, the one that brings it nearest the mean
without costing setup), runs ``repair_design``, and splits each slow net
with a split point up to five 10 um bins off the line from driver to
loads. A fast hold session follows it. The earlier sessions run as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the sessions
     - What the fix session did
     - Sign-off
   * - r35b
     - 7530add (fix session alone)
     - port registers counted through buffers alone (41 of clk, mean
       5.894 ns); two checker rail registers given ``clkdlybuf4s50_1``;
       the two nets split
     - FAIL: hold -0.021 ns at ff into ``u_checker/rail_q[0]/SCD``; port
       skew 0.505 ns (``u_pkt_buffer3/write_pointer_q[5]``, late, not among
       the flow's 41); 3 SRAM data pins over the slew limit at ss (worst
       0.756 ns)
   * - r35e
     - eeca602 (then a fast session)
     - port registers counted as sign-off counts them, every register that
       starts a timed path to an output or ends one from an input (81 of
       clk, mean 5.848 ns); 5 pulled in, 2 delayed
     - FAIL: setup +0.094 ns, hold +0.031 ns, port skew 0.434 ns; clock
       slew at tt 173 ps on two registers pulled onto a clock repeater's
       net (limit 150 ps); the same 3 SRAM data pins
   * - r35f
     - e3ea773
     - a repeater's net takes no register; a macro's bus pin is looked up
       by its index, so the three SRAM data nets were split too; 3 pulled
       in, 2 delayed, 5 nets split, 0 slew pins estimated before routing
     - see below

Causes found on the way: the flow's own count of port registers followed
buffers alone, and its mean lay 0.12 ns after sign-off's; a clock delay
costs hold, which only a fast session sees; and ``split_slow_nets``
escaped every bracket of a violating pin's name, which finds a register's
pin but not a macro's bus pin such as ``din0[1]``, so those nets were never
split in any session. Runs r35c and r35d, the fix session at eeca602's
first form and with port registers followed through logic cells (77 of
81), were stopped before their finish stage.

Sign-off of r35f
----------------

SIGNOFF PASS, at commit e3ea773 with ``signoff/pending`` emptied, in the
run with ``--record`` that renewed ``runs/signoff.csv``: 30 checks passed,
with ``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable. An
earlier run of the same database, with the two pending rows still in,
failed only on those rows, which matched nothing, and on ``record``.
``signoff run --release`` on the same database at commit 518196b gave
SIGNOFF PASS with 31 checks passed, ``record`` among them, and ``make -k
checks`` passed: every scan chain of both levels shifts in order, flat
timing passes in both modes at every corner (setup +0.082 ns at ss, hold
+0.025 ns at ff into the tiles), the tiles' column registers sit -0.109 to
+0.260 ns from the top's mean at ss, and the summed drop is 2.005% VDD
and 1.984% VSS against 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35a
     - r35f
     - Limit
   * - Setup at ss, func
     - +0.076 ns
     - +0.082 ns
     - >= 0
   * - Hold, worst (ff)
     - +0.031 ns
     - +0.031 ns (ss +0.215, tt +0.085)
     - >= 0
   * - Slew pins over 0.75 ns, ss / tt / ff
     - 20 / 5 / 5
     - 0 / 0 / 0 (worst 0.680 ns at ss, an SRAM address pin)
     - 0
   * - Capacitance pins over
     - 1
     - 0
     - 0
   * - clk port registers from their mean, ss / tt / ff
     - 0.719 ns at ss
     - 0.434 / 0.223 / 0.147 ns
     - 0.5 ns
   * - Clock-pin slew at tt
     - 105 ps
     - 99 ps
     - 150 ps
   * - Static drop, VDD / VSS
     - \-
     - 1.997% / 1.976%
     - 2%
   * - Power, workload
     - 131.73 mW
     - 131.74 mW
     - reported
   * - Cell area, placed cells
     - 174,630 um2
     - 174,753 um2, 16,992 cells
     - \-

A fault in the late change's edit
---------------------------------

The ECO's first session, tried on r35's routed database before its repair
stage, stopped in detailed routing with DRT-0106 (``Component pin
u_pkt_buffer1/hold17662/DIODE not found``). A scan of every net's pins at
points of the session found none out of place after the edit and 241
after ``repair_timing -hold``, and antenna diode ``ANTENNA_1168`` gone. A
probe that creates cells until the database's free slots are used showed
the slot list already broken after the edit: the second new cell was
given the slot of the first. Probes at each step of ``flow/eco.tcl`` found
the break after the new cells' legalization, where the edit set every
cell that it had locked back to PLACED, fillers included, after
``clear_fillers`` had destroyed some of them: the handle wrote into a
freed slot. Commit ab46dbf locks the cells only after the clearing and
unlocks them right after legalization, as the repair stage does, and
removes the wire of each net that gains or loses a pin in the scan relink
and the sweep. The same probe then found the free slots intact after the
edit. The ECO runs since the edit legalized its own cells (r25 on) kept handles
the same way, so their routing figures in ``runs/r25_eco_route.rst`` may
include cells that a later step overwrote.

With that fixed, the ECO's first session ran by make (8 threads) on
r35b's final database. Its edit cleared 1,175 fillers from the room,
placed 779 new cells for 545 old ones, and handed 1,600 nets to the
detailed router, which left 22,476, 17,234, 16,114 and 13,352 violations
after its first four passes, about 15 minutes a pass beside the sign-off
runs. It was stopped there: at that pace it would not end within this
session, and the frozen top's final database changed again after r35b.
The room did not change the router's pace against the ECO runs of
``runs/r25_eco_route.rst`` (16,473 and 13,601 after two passes there).
The trial of the same session on r35's unrepaired route, with the fault
above fixed, read 25,689, 17,601, 16,345 and 13,139.

A diagnostic run of the same session on r35f's final database, stopped
after the router's second pass (``-droute_end_iter 1``, 23,890 and 17,368
violations), wrote the violations' report, 13,254 markers: 10,000 shorts
and 3,174 spacing, on met1 (4,803), met2 (3,240), met3 (2,487), met5
(1,570) and met4 (1,075). 4,633 lie inside the room (x 3,755 to 3,855 um,
y 400 to 498 um) and 7,119 within 100 um of it; the token state's nets
appear 8,535 times among the markers' sources, packet buffer 3's SRAM in 3,460 markers (met3 1,774, met2
865, met4 807) and the supply nets in 1,977. The room is not crowded with
pins: its 476 new cells fill 37% of it with 18.9 signal pins per 100 um2,
against 15.1 and 11.5 in the placed areas below and west of it. The
incremental global route ended with congestion (GRT-0115) before the
detailed router began. So the new logic's nets, and the 726 kept nets
whose wires crossed the new cells and were removed, find too few free
tracks round the room, and some are guided over the SRAM beside it. Not
run yet: a routing blockage on the lower layers over the room in the
frozen top's route, so that the through nets keep out of it.

Two more runs of the session's first part on r35f, after this record's
first landing, looked at capacity. A fresh global route of the edited
database (every wire kept, ``global_route -allow_congestion`` with the
route stage's layer adjustments) routed the 1,600 unwired nets with 3,504
gcells of overflow on all five layers (met2 1,346, met4 773, met1 756, met3
507, met5 122); 1,462 of the 2,440 congested gcells have no free track
left, and they spread over x 3,400 to 3,900 um and y 0 to 500 um, the
merge column, the south strip beside it and packet buffer 3's SRAM. The
same frozen database alone needs no new route and shows none. A trial
that also removed the wires of every net crossing the merge column or the
south strip beside it (4,372 nets, 5,231 to route) did not help: the
incremental global route still ended congested, and the detailed router
left 25,488 and 20,005 violations after its first two passes. The merge
column's routing is full once the frozen top is routed, so the change's
logic needs room where the routing has room too, or tracks kept free for
it in the frozen top's route; either changes the frozen top.

Note on the build folder
------------------------

``make -s build/rsu_top/6_repair.inputs``, run in r35's worktree to
refresh one content stamp, rebuilt its prerequisites first: synthesis,
the tile's route stage and the top's floorplan to global route, for 30
minutes, before it was stopped. The rebuilt synthesis netlist and the
tile's routed database were byte for byte the earlier ones (the tile's
equals run e5's), and r35's routed and repaired databases were not
touched. The stamps of r35's fix sessions were then written by hand with
the recipe's command.

A clean build
-------------

``make signoff NUM_THREADS=6`` was started at 17:10 from a fresh clone of
commit cde84f2 into an empty build folder, stopped by the end of a session
in the top's detailed routing, and resumed by make in the next session
from its content stamps (the top's global route ran again and gave the
same database). It rebuilt every stage by make with 6 threads, where r35f
had run the route stage's detailed part and its last three repair
sessions by hand and its first repair sessions with 12 threads. Each of
these files equals r35's byte for byte (sha256): the tile's routed and
final databases, netlist and ss Liberty view; the top's synthesized
netlist, floorplan, power grid, placement, clock tree, global route, hold
repair, routed database, the repair stage's first session and its last
database, and the final database, DEF and netlist. The GDS files differ
only in the time stamps that the stream writer puts in them: each has the
same size as r35's, and every differing byte (1,280 in the tile's, 2,208
in the top's) lies in a library or structure header record (BGNLIB,
BGNSTR), which carry the dates.

The run ended with SIGNOFF PASS for the tile (28 checks passed) and for
the top (30 checks passed; ``lock`` is not applicable in a clone outside
the project's folder, and ``frozen``, ``rebuilt`` and ``faults`` as in
r35f), with r35f's figures: setup +0.082 ns at ss, hold +0.031 ns, power
131.74 mW, cell area 174,753 um2. Its ``make eco`` step was the edit of
the frozen database of commit cde84f2, whose detailed routing does not
converge (r36 record); that session was stopped on purpose after the
edit's first seconds, so make signoff ended with an error on that step
alone. ``make -k checks`` then passed in full: scan shift of every chain
of both levels, flat timing in both modes at every corner (hold into the
tiles +0.026 ns at ff in func), the port registers against the top's mean
at every corner, and the summed drop (2.005% on VDD, 1.984% on VSS).

Release bars again
------------------

``signoff run --release`` on the tile and on r35f's top (build folder of
r35f, which the clean run equals) at commit 6a3b6db, 4 threads each, with
their own output folders:

.. code-block:: text

   SIGNOFF PASS rsu_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rsu_top: 31 passed; not applicable: frozen, rebuilt, faults
