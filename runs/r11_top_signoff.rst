Both levels from a clean checkout: make signoff
================================================

Runs: ``make signoff NUM_THREADS=8`` in a fresh clone with an empty build
folder, started at 22:03 on commit 604511a. The repair stage after routing
stopped the run three times, and each fix was pulled into the clone and the
same command run again, which rebuilt only the stages whose inputs had
changed: at 22:58 (commit aab51fd to e56d29a, repair stage only) and at
00:23 on commit d1cc862, which builds the final databases from the route
stage. Every earlier stage's inputs were unchanged, so the layout equals a
clean build of d1cc862. ``make -k checks`` followed at 00:39 on commit
1cdd22d, because ``make checks`` had stopped at the first failing check.
Layout pictures: ``rsu_top_route.png`` and ``rsu_tile_route.png``; worst
paths: ``rsu_top_worst_paths.rst`` and ``rsu_tile_worst_paths.rst``.

The tile rebuilt from the clean clone byte for byte (its final DEF and its
three timing views equal those of r06) and passed again::

   SIGNOFF PASS rsu_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The top, with the changes of r10 (hold to 0.1 ns at the tree, clock gates
resized, clock sinks clustered within 80 um, tile gaps closed to the
router, extra supply straps between tiles, supply feeds on the
manufacturing grid)::

   SIGNOFF FAIL rsu_top (not signed off): 25 passed; failed: ir, drc; open: slack, clocks, electrical, record

``ir`` and ``drc`` failed only because their pending rows had nothing left
under them, and the rows are removed. With the rows gone, ``signoff run
--only ir,drc`` passed both at 00:54::

   PASS  ir           2 of 2 items passed, 160 s
   PASS  drc          3 of 3 items passed, 499 s Global routing had no overflow,
detailed routing ended with no violation (1,460 antenna diodes at global
route, 5 more in one round after detailed routing), and the top holds
1,716 mm of wire (r09: 1,808 mm). Eight nets longer than 200 um were routed
over twice their pin distance (r09: 15).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - r09
     - r11
   * - setup at ss_100C_1v60
     - >= 0
     - -0.900 ns
     - +0.152 ns
   * - hold at ff_n40C_1v95
     - >= 0
     - -1.053 ns, 366 endpoints
     - -0.071 ns, 95 endpoints (-0.040 ns at tt)
   * - slew at ss
     - 0.75 ns
     - 195 pins, worst 5.785 ns
     - 42 pins, worst 2.424 ns
   * - capacitance
     - Liberty
     - 6 pins
     - none
   * - clock-pin slew at tt
     - 150 ps
     - 1,428 ps, 289 pins
     - 401 ps, 27 pins
   * - port-register skew at ss
     - 0.5 ns
     - 0.961 ns
     - 0.479 ns (pass)
   * - static drop, top share
     - 2%
     - 2.31%
     - 1.99% (pass)
   * - DRC
     - 0
     - 192
     - 0 (pass)
   * - power
     - reported
     - 133.4 mW
     - 130.2 mW
   * - placed cells
     - reported
     - 18,660
     - 16,212

The hold misses run from packet buffer 3's read-data registers into the
merge FIFO of source 4. The slew misses are the tiles' tied ``tile_id``
inputs (a tie cell on a long net, 2.424 ns), the buffers on the clock
root's net (1.42 ns), scan-enable pins in packet buffer 3 and a few merge
FIFO buffers. The clock-pin slew misses are worst on the elastic buffer's
read-data registers.

The repair stage (``make repair``), which extracts the routed top and
repairs slew and setup at the slow corner and hold at the fast one, was
built for these misses but is not in the final database. On this layout it
read setup -0.183 ns and 42 slew misses before repair with the flow's
constraints, inserted 137 buffers and resized 174 cells, and then its
detailed routing started from 11,933 violations and still had 432 after 55
minutes, when the run was stopped. A second attempt, on the top routed by
hand from the same scripts before the supply straps between tiles were
added, reached 9 violations in its first detailed routing, then inserted
172 antenna diodes, and the routing after them stalled at 256 violations.
Three faults of the stage were found and
fixed on the way: ``read_spef -corner`` needs a named corner, the extractor
reorders the database's wires into paths that the router refuses
(DRT-1010), and resized cells held in place overlapped their neighbours
(DPL-0033).

At its end, ``make signoff`` deleted the top's final database as an
intermediate file (``rm build/rsu_top/final.odb`` in its log), after the
sign-off command had read it. The ``finish`` target now names both final
databases, and ``make finish`` wrote the top's again from the same route
checkpoint at 00:53.

Own checks (``make -k checks``) are listed in ``signoff/pending`` with
their figures.
