r36: the late change's placement, judged at global route
=========================================================

The ECO's detailed routing did not converge on r35's tops
(``runs/r35_top_signoff.rst``). r36 looks for the cause at global route,
where a trial takes minutes instead of hours, and compares every way of
placing the change with the same procedure run on the frozen netlist.

Method
------

Each trial runs the ECO stage's first session on r35f's final database
(``build/rsu_top/final.odb``, the frozen top signed off in r35f) up to the
end of its incremental global route, with a variant of ``flow/eco.tcl``
kept outside the repository (not committed: none of the variants was
better than what it replaces by enough to be worth a detailed route).
A second session then routes every net without wires globally, with every
other wire kept, the route stage's layer adjustments and overflow allowed
(4 threads). The figures are its total overflow (gcells, all layers), the
wire length of its guides and the number of nets routed.

A control runs the same variant with the frozen netlist's own listing in
place of the patched one. The edit then swaps the three modules for a
copy of themselves, so its overflow is what the procedure costs with no
change of logic; the difference between a trial and its control is what
the change costs. The frozen database alone needs no route and shows no
overflow.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement of the changed modules' cells
     - Wires removed besides the changed nets
     - Overflow, patched
     - Overflow, frozen netlist
     - Nets routed, wire length (patched)
   * - e1 (the committed flow)
     - token state in the room of 100 x 98 um, the checker at its
       neighbours' mean, padding 2 sites
     - nets through the new cells' gcells (727)
     - 3,504
     - 1,797
     - 1,600, 585,692 um
   * - e2
     - as e1
     - none
     - 2,912
     - \-
     - 892, 357,965 um
   * - e3
     - every module at its neighbours' mean within its old cells' area
       (joined with the room), padding 2 sites
     - none
     - 1,150
     - \-
     - 893, 222,518 um
   * - e5
     - as e3, padding 4 sites
     - none
     - 1,052
     - \-
     - 895, 233,427 um
   * - c1
     - as e3; then every standard cell of the merge column (taps, clock
       tree cells and port buffers excepted) legalized again with the
       column's fillers cleared, padding 1 site
     - nets through the column's gcells (4,146)
     - 1,299
     - 704
     - 5,010, 720,815 um
   * - c8
     - the column's 4,533 cells placed again by the global placer in a
       region of the column's fence, routability-driven, then legalized
     - as c1 (4,034)
     - 21,397
     - 7,998
     - 4,916, 1,468,306 um

Two trials gave no usable figure. The global placer run on the new cells
alone (fillers cleared round the changed modules) spread them over every
unfilled area of the core, the north strip and the gaps beside the SRAMs
among them, and the legalizer then moved cells by up to 575 um. The
global placer's incremental mode skipped the column (GPL-0156: every
instance already placed), which made c2 and c3 equal c1.

Findings
--------

* The room costs routing. With the token state packed into the room
  (e1), 1,600 nets are routed again with 3,504 gcells of overflow;
  placed among their modules' old cells (e3), 893 nets with 1,150. The
  detailed routes of earlier records point the same way: after four
  passes, eco-5 (cells among the old ones, r27 record) stood at 5,775
  violations and r35b's ECO (token state in the room) at 13,352.
* The change's own nets are long for where they go. The 883 unrouted
  nets of e3 span 80.4 mm (half-perimeter) and their global routes
  222.5 mm, 2.8 times as much; e2's nets span 88.7 mm and route 4.0 times
  as long. The 740 nets of the same three modules in the frozen
  database, with their wires removed and routed again, span 57.6 mm and
  route in 119.2 mm (2.1 times) with an overflow of 1.
* The change costs overflow whatever the placement: 595 gcells over its
  control when the column is legalized again (c1), 1,707 in the room
  (e1). The column holds the change's 214 extra cells (3,989 cells fenced
  in the column against 3,775) only by detours that the kept wires leave
  no room for.
* Placing the column again from scratch with the global placer (c8, and
  its control) is far worse than the frozen top's placement, which the
  place stage made with the whole top movable and timing-driven; a
  column-only placement is not a route to the ECO.
* Routed track use of r35f's final database, in bins of 27.6 um: the
  merge column's met2 at 50 to 67% of its tracks, met3 at 10 to 50% and
  met4 at 20 to 50%, from the sum of wire lengths per layer (no bin
  counts the power grid or pin shapes).

Not run: detailed routing of any of these variants.

The patched top placed from scratch
-----------------------------------

p1 ran the patched netlist through the top's own floorplan, power grid,
placement, clock tree and the route stage's global part, with the frozen
top's scripts and settings (commit 736868e, 6 threads). The floorplan
fences 3,989 cells into the merge column against the frozen top's 3,775,
with 88,268 um2 of cells against 86,607. The route stage's last full
global route ends with no overflow on any layer (the frozen top's: none
either), and it reads setup +0.075 ns at ss with estimated parasitics
(the frozen top: +0.438 ns); placement read +0.726 ns (frozen: +2.048 ns).

.. list-table::
   :header-rows: 1

   * - Top
     - Cells fenced in the merge column
     - Setup after placement (ns)
     - Setup, last global route (ns)
     - Overflow, last global route
   * - frozen (r35f's stages)
     - 3,775
     - +2.048
     - +0.438
     - 0
   * - patched, p1
     - 3,989
     - +0.726
     - +0.075
     - 0

So the change fits the frozen floorplan when the top is placed with it,
and does not fit the frozen top's placement and routes however its cells
are added to them. One more trial took the places of the changed
modules' cells from p1 (g1: 3,772 cells moved to p1's sites, 1,256 cells
that the frozen top's repairs had added left where they were): 30,822
gcells of overflow, because the frozen top's buffers and clock tree stay
where the old placement needed them.

Decision
--------

The late change's top is laid out anew from the frozen floorplan by the
top's own stages (commit 903878d): ``flow/pnr.mk`` defines the top's
stages once for the frozen top and for the late change's top, and
``make eco`` builds the patched netlist through them. The floorplan and
power grid scripts are the frozen top's, so the outline, the pins, the
macros and the supply entries stay; the placement, the clock tree and the
routes are new. The edit of the frozen routed database stays in the flow
as ``make eco-edit``, and its failure stands as recorded here and in the
r25, r27 and r35 records. The ECO configuration's frozen table keeps the
ports, the pins, their order and the outline. ``make -n`` for the frozen
top prints the same commands before and after the change to
``flow/pnr.mk``.

``make eco`` rebuilt the patched netlist and its floorplan and power
grid byte for byte equal to p1's (sha256), and went on from there.

The late change's top, first build
----------------------------------

``make eco NUM_THREADS=8`` at commit 903878d, in r35f's build folder with
the tile's and the frozen top's files held (``make -o``). Its synthesis,
floorplan, power grid, placement and clock tree equal p1's byte for byte.
The route stage's figures, against the frozen top's (r35):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top (r35)
     - Late change's top
   * - Overflow, last full global route
     - 0
     - 0
   * - Setup at ss after the global part's repairs (estimated)
     - +0.438 ns
     - -0.467 ns (-1.450 ns total), from the token state's source
       register to the east data register through the new turn logic
   * - Violations after detailed passes 1 to 4
     - 16,801, 10,539, 10,451, 2,600
     - 17,447, 11,903, 10,970, 3,844
   * - Detailed routing
     - 0 violations
     - 0 violations after 4,064 s
   * - Antenna rounds
     - \-
     - done after 10,101 s: the first round's reroute held 3 violations
       through its stubborn-tile passes (up to 9 minutes each) before it
       ended clean; a second round of 3 diodes ended clean
   * - Repair stage, first session, before and after its repairs
     - setup -0.750 ns, hold -0.922 ns, 105 slew pins
     - setup -1.247 ns, hold -0.869 ns, 115 slew pins, 6 capacitance
       pins; after: setup +0.050 ns and hold +0.031 ns estimated

The repair stage was running when this record was written; its result,
the final database and the sign-off of the late change's top are not in
it.

``runs/rsu_top_eco_route_r36.png`` shows the late change's routed database
after the route stage (``build/rsu_top_eco/5_route.odb``, written with
``scripts/layout_picture/layout_picture.tcl``), before its repair stage.
