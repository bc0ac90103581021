r42: all three levels rebuilt after RTL and budget changes
===========================================================

Four RTL faults were mended at once: the packer lost a hit when it joined
two readouts with the same 8-bit bc (tile), the register slave lost a
started tile write to a register reset and performed a write that was never
taken (top), and one stuck net turned the checker's checking off unseen
(both tops). The tile's port budgets were set from the top's figures, the
synthesis stamps now hash only what synthesis reads, and the late change's
stamps and synthesis guard were completed. No earlier database matches
these sources, so r42 builds the tile, the frozen top and the late change's
top anew in an empty build folder on a new build machine, with 6 layout
threads each.

Tile budgets
------------

Three tile builds at larger minimum input delays failed before one routed
(``make build/rsu_tile/final.gds``, commits 673b97f to 59be88f):

.. list-table::
   :header-rows: 1

   * - Build
     - Minimum input delay
     - Outcome
   * - r42a
     - -1.0 ns on every input
     - the tree stage's hold repair found 3,578 endpoints short, added
       14.4% of area and left -0.651 ns (``RSZ-0064``); utilization 69%;
       stopped in the route stage
   * - r42b
     - -0.5 ns on every input
     - 1,519 delay cells, 65% after the tree; first global route 235
       overflowed gcells, ``GRT-0116``
   * - r42c
     - -0.25 ns on every input
     - 63% after the tree; the incremental route after the antenna repair
       ended congested, ``GRT-0232``
   * - r42 (tile)
     - -0.25 ns on inputs that the top's registers drive, 0 on ``dc_*``
     - routed: detailed routing 571 s, antennas 668 s, SIGNOFF PASS

A build with 0 ns on every input (the earlier budgets) also passed the
route stage's global part in a second clone and was stopped once r42
routed. The minimums of the specification's Tile port budgets are the
last row. ``make tile-budgets`` measures the routed tops against them.

Tile sign-off
-------------

``signoff run -j 3 signoff/rsu_tile.toml`` on r42's tile::

   PASS  slack        30 of 30 items passed, 297 s
   PASS  bench        10 of 10 items passed, 296 s
   SIGNOFF PASS rsu_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r16a
     - r42
   * - Setup at ss
     - +0.654 ns
     - +0.420 ns
   * - Hold
     - +0.049 ns
     - +0.033 ns
   * - Port registers from their mean
     - 0.178 ns
     - 0.190 ns
   * - Clock-pin slew at tt
     - 109 ps
     - 107 ps
   * - Placed cells, utilization
     - 15,245, 63.7%
     - 15,253, 63.6%
   * - Power, static drop
     - 16.39 mW, 0.008%
     - 16.33 mW, 0.008%

The die is one row taller (944.84 x 356.32 um), because the floorplan
sizes the tile at 50% of its synthesized cells, so the top is 3,900 x
1,058.08 um.

Frozen top
----------

Floorplan to the route stage by make. The route stage's global part met
setup at +0.258 ns after the clock balance (82 balancing buffers); its
detailed part took 1,310 s and its antenna rounds ended after 4,512 s, with
setup at -0.175 ns on the global routes before the detailed route.

The repair stage (make) read the routed, extracted top far worse than the
global routes had estimated. Its sessions' own lines, at ss unless named:

.. list-table::
   :header-rows: 1

   * - Session
     - Before, setup / hold
     - After, before rerouting
   * - setup
     - -4.043 / -0.821 ns, 122 slew, 4 capacitance pins
     - -2.591 / +0.032 ns, 87 slew, 1 capacitance
   * - slow
     - -0.112 / +0.026 ns, 212 slew, 4 capacitance
     - -0.099 / +0.036 ns, 69 slew, 0 capacitance
   * - fast (ff)
     - hold -0.074 ns
     - hold +0.030 ns
   * - shift (ff)
     - hold +0.030 ns
     - unchanged
   * - slew
     - \-
     - -0.099 / +0.116 ns, 29 slew, 7 nets split
   * - slew2
     - \-
     - -0.098 / +0.121 ns, 30 slew, 1 capacitance

The fix session started from -0.103 ns, 63 slew and 2 capacitance pins,
pulled in three port registers up to 0.915 ns late and delayed the clock
of east_data registers 0.520 ns early; the last fast session found setup
+2.909 ns and hold -0.152 ns at ff and left hold at +0.030 ns. The finish
stage and GDS followed. ``signoff run -j 8 signoff/rsu_top.toml --only
slack,electrical`` on that database::

   PASS  slack        36 of 36 items passed, 37 s
   FAIL  electrical   13 of 19 items passed, 37 s
         fail slew/func/ss_100C_1v60: 61 pins over; worst ANTENNA_1602/DIODE 1.725 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire18151/X 202.1 fF (at most 181.3)
         fail slew/func/tt_025C_1v80: 8 pins over; worst ANTENNA_1602/DIODE 1.056 ns (at most 0.75)
   figures: setup_slack_ns=0.27289 hold_slack_ns=0.028071

Setup (+0.273 ns) and hold (+0.028 ns) pass, but 61 pins at ss sit over
the slew limit, the worst on antenna diodes, and one repeater drives
202.1 fF. The other checks, the full sign-off and the own checks have not
run on this database.

Late change's top
-----------------

The route stage's first global route ended with 891 overflowed gcells, 694
of them on met5, east of the last SRAM among the ring merge's nets and its
clock root, and stopped the stage::

   met5             18556          3890           20.96%             4 /  0 / 694
   [ERROR GRT-0116] Global routing finished with congestion.

The frozen top's route of the same floorplan had none. The late change's
top now lets each global route of the route stage end congested
(``global_route_options``), as its detailed part already did, and the
detailed router resolves the rest. Adding that setting changed the
settings file that every stage's stamp hashes, so ``make`` synthesized
the late change again and placed it again; the netlist came out with the
same 7,428 cells, and the tree stage ran again from that placement.

The rerun's global part then routed with the same overflow (891 gcells,
694 on met5), and the clock balance on those routes ran away: its first
pass found a group 1.2 to 1.6 ns later than the ungated registers and the
tiles (latest 7.322 ns against 6.077 and 5.747 ns, where the frozen top's
first pass read 5.935, 5.622 and 5.472 ns), and four passes inserted 256
balancing buffers and left the tiles at 8.187 ns against 7.534 ns for the
ungated registers. The overflowed gcells lie at x 3,640 to 3,870 um and y
100 to 300 um, over the south end of the last SRAM and the merge column,
and the nets in them are the ring merge's data nets and the branches of
its gated clock (``clknet_0_u_ring_merge`` and its leaves). At placement
the late change's global route had no overflow (met5 3,054 against 2,888
in the frozen top), so the overflow comes with its clock tree. The cause
is not yet found, and the run was left to go on.
