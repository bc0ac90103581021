r43: the frozen top's last slew misses, and the late change's clock balance
===========================================================================

r42 left the frozen top at GDS with 61 slew pins and one capacitance pin
over at ss in sign-off, and the late change's top stopped in its route
stage. r43 mends the first in the repair stage and the second in the tree
and route stages, and builds both tops again from r42's databases: the
frozen top from its routed database (repair stage onwards), the late
change's top from synthesis, whose netlist is r42's. 6 layout threads for
each top, 8 for the late change's repair stage.

Frozen top: what sign-off found
-------------------------------

Sign-off's slew report on r42 (``--only slack,electrical``), read against
the routed database with sign-off's parasitics at ss, names six nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Worst slew at ss
     - Cause
   * - ``net18118`` and three more
     - repeaters of the fix session (``wire18151``, a clkbuf_2, and
       ``wire18150``, ``wire18153``, buf_6) in the south strip
     - 1.725 ns, on the antenna diodes beside the load
     - 1,071 to 1,687 um of wire from the south strip up a gap between
       SRAMs to the merge column; the fix session splits on the line from
       driver to loads, and these wires run far off that line
   * - ``u_ring_merge/g_source[0].u_fifo/_191_``
     - a222oi_1
     - 1.17 ns
     - 19 fF of short net; the kit has the cell in one size only, so
       neither repair_design nor the splits mend it
   * - ``u_ring_merge/g_source[1].u_fifo/_107_``
     - a222oi_1
     - 0.84 ns
     - the same, 12 fF

A trial by hand on r42's fix session (scratch databases, not kept) ran the
late change's wires session on the frozen top: it split the four long nets
along their routed wires and left the two a222oi_1 nets. With a buf_2 put
beside a driver that has no stronger size (``flow/repair.tcl``,
``split_routed_nets``), a third session buffered both. The last fast
session, which repairs hold at ff, then put two dlygate4sd3_1 hold buffers
on scan inputs of the east data register at 1.35 and 0.95 ns at ss, so the
repair stage now ends with one more wires session at ss after that fast
session. Splitting only adds delay to a path, so it costs no hold.

Late change's top: why the clock balance ran away
-------------------------------------------------

Read on r42's tree database (``4_cts.odb``) in scratch sessions:

* The tree stage's balance times a pass before the buffers that it chains
  at a group's head are legalized, so each clkbuf_4 is timed beside the
  next at about 0.2 ns, the step it assumes. Legalized, the late change's
  chain buffers in the merge column lay up to 80 um apart (264 balancing
  buffers, 232 of them in the merge column, against 134 and 101 in the
  frozen top), and each stage took about 0.31 ns. The merge's gated groups
  then read up to 6.414 ns on the placement against the 5.437 ns target.
* On the route stage's congested global routes, the merge column's north
  groups (``g_source[0]`` and ``g_source[3]``) read 0.85 ns later again,
  while the ungated registers and the tiles moved by 0.04 to 0.10 ns: the
  trunk that feeds them runs along the south strip to ``clock_repeat31``
  at the south-east corner of the last SRAM, where the overflow lies
  (0.98 ns from ``delaybuf_4_clk`` to ``clock_repeat31`` over 390 um, and
  0.75 ns on to the leaf buffer). The route stage's balance took the
  latest group (7.322 ns) as its target and chained 256 more buffers into
  the merge column, and the stage's last global route stopped
  (``GRT-0232``).

The first global route's overflow (891 gcells, 694 on met5) is there
before any balance of the route stage. It lies at y 150 to 210 um along
the SRAMs' south edges and most of all at x 3,640 to 3,890 um, where the
south strip's nets turn north into the merge column. On the global routes
the late change's nets take more met2 (68,387 against 56,881 tracks of
demand) and met5 (3,890 against 3,170) than the frozen top's; the
``pkt_data`` nets alone take 7.8 mm of met5 in the channel against 2.0 mm,
since the late change's supply straps fill the gaps between SRAMs on met4.

Changes (late change only, ``flow/rsu_top_eco.cfg.tcl``):

* ``flow/cts_top_eco.tcl`` follows every balance with a trim: on the
  legalized placement it takes buffers out of each chain whose group
  arrives later than the latest group without a chain, by the chain's own
  measured delay per buffer. On r42's tree database (after its hold
  session) it took 12 buffers out and the latest group fell from 6.414 to
  5.981 ns; in r43's tree stage it took 18 out, and the latest group fell
  from 5.820 to 5.545 ns against a target of 5.426 ns.
* The route stage balances no more (``route_clock_balance 0``); hold is
  repaired on the routed and extracted database.

The overflow itself is not mended by these changes: r43's first global
route, after the trimmed tree, ended with 1,001 overflowed gcells (809 on
met5), and the detailed router is left to resolve them.

Frozen top, r43a: the repair stage with the wires sessions
-----------------------------------------------------------

``make build/rsu_top/final.gds`` at commit 919d050 (the wires
sessions for both tops, the driver buffer, the last slow session after
the hold session), from r42's routed database, 6 threads. Full sign-off
(``signoff run -j 8 signoff/rsu_top.toml``)::

   PASS  slack        36 of 36 items passed
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 8 pins over; worst u_ring_merge/wire_split_018183/A 0.8474 ns (at most 0.75)
   FAIL  clocks       10 of 13 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.57084 ns (at most 0.5), u_ring_merge/east_data_q[17]$_SDFF_PN0_/CLK at 6.539, mean 5.968
         fail slew/func/tt_025C_1v80: 434.18 ps (at most 150), u_ring_merge/east_data_q[17]$_SDFF_PN0_/CLK
   FAIL  record       19 of 20 items passed
         fail wire_length_um: 1.8879e+06, recorded as 1.8397e+06 (within 3.68e+04)
   SIGNOFF FAIL rsu_top (not signed off): 29 passed; failed: clocks, record; open: electrical

Setup +0.272 ns at ss, hold +0.032 ns at ff, static drop 1.947%, power
131.93 mW, DRC, LVS and antennas clean. The 61 slew pins of r42 fell to 8,
and the misses left were read on the database:

* The repeater ``clock_repeat11`` (clkbuf_16) at the last SRAM's south-east
  corner drives six leaf buffers of the merge column over 1,288 um of
  wire (291 fF): 0.81 ns at their inputs at ss. The wires sessions left
  clock nets alone.
* The fix session's four clock delay cells for the east data registers
  (``east_data_q[17]``, ``[19]``, ``[21]``, ``[22]``), which it times at
  the register, were inserted near the leaf buffer and legalized 100 to
  175 um from their registers, because the gaps of fillers beside those
  registers are narrower than a clkdlybuf4s50_1. ``east_data_q[17]`` then
  clocked 0.571 ns after the mean, with 434 ps of slew at tt.
* The last fast session's hold buffer ``hold18174`` lay 110 um from both
  its driver and its load (0.85 ns at ss), and so did ``hold18119`` of an
  earlier fast session.

Changes (commits b69945d and 1736074): the wires sessions split a clock
trunk (a clock net of clock buffers only) with a buffer of the driver's
kind; the fix session puts each clock delay cell, and each fast session
each of its hold buffers, into the nearest gap of fillers wide enough for
it, near the register or the load. Trials on r43a's databases: a wires
session split the trunk at 773 of 1,288 um and left no slew miss by
estimate; a fix session's delay cells legalized 13 to 33 um from their
registers; a fast session's hold buffers within 20 um of their loads.
The repair stage then ran again from the routed database (r43).

Frozen top, r43
---------------

``make build/rsu_top/final.gds`` at commit 1736074, from r42's routed
database, 6 threads; repair stage 18:57 to 20:44. The fix session delayed
the same four east data registers, now from gaps beside them; the first
wires session split the clock trunk at 773 of 1,288 um; the hold session
moved its 3 hold buffers next to their loads; the last wires session found
nothing to split. Full sign-off (``signoff run -j 8 --record
signoff/rsu_top.toml``, with the pending list of r42 still in place)::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row rsu_top:electrical: remove the row
   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.51295 ns (at most 0.5), u_regs/east_packets_q[7]$_SDFFE_PP0P_/CLK at 5.43, mean 5.943; 1 of 81 port registers over
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rsu_top (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, record

Every other check passed: lock, design, bench, coverage, mutants, faults,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions, levels and goals. Electrical has no pin over any
limit at any corner (worst 0.698 ns at an SRAM address pin at ss, held to
the SDC's 0.75 ns). With the electrical row taken off ``signoff/pending``
and a clocks row put in, ``signoff run --only clocks,electrical`` gave
electrical PASS and clocks OPEN (SIGNOFF PARTIAL, since the run was
partial).

Figures: setup +0.255 ns at ss, hold +0.042 ns at ff (+0.284 ns at ss,
+0.120 ns at tt), shift setup +20.05 ns; clock-pin slew 130 ps at tt;
17,202 cells placed, 177,777 um2 of cells, 73.2%; power 131.88 mW;
static drop 1.857% VDD and 1.947% VSS; DRC, LVS and antennas clean.

The clocks miss: sign-off puts ``u_regs/east_packets_q[7]`` (register
block, leaf ``clkbuf_leaf_42_clk_regs``; the last register of a scan
chain, whose output reaches ``scan_out[16]``, which makes it a port
register) at 5.43 ns at ss, 0.513 ns before
the mean of 5.943 ns (0.271 ns at tt, 0.173 ns at ff). The repair stage's
fix session, whose mean agrees (5.944 ns), timed the same register at
5.702 ns, 0.242 ns before it, and so left it alone (it delays registers
more than 0.35 ns early); OpenSTA on the final database with sign-off's
parasitics and the func constraints also gives 5.702 ns, the same as on
the fix session's database. Why sign-off's arrival for this register is
0.27 ns earlier than the flow's was not found in r43. The miss is listed
in ``signoff/pending``.

Own checks on r43's frozen top (``make -k checks``): scan shift of every
chain of both levels in order, flat timing in both modes at every corner
(setup +0.255 ns at ss, hold +0.023 ns at ff into the tiles from
``dc_valid[181]``), the port registers against the top's mean at every
corner, and the summed drop (1.865% VDD, 1.955% VSS against 3%) pass.
``make tile-budgets`` fails: the top leaves the tile pins less than the
tile was signed off with in these groups (func; margins in ns, maximum /
minimum):

.. list-table::
   :header-rows: 1

   * - Port group
     - Top
     - Tile's budget
     - Margin
   * - ``dc_addr`` input
     - 8.142 / 1.963
     - 9.209 / 2.451
     - +1.067 / -0.488
   * - ``dc_valid`` input
     - 8.173 / 1.977
     - 9.209 / 2.451
     - +1.036 / -0.474
   * - ``dc_ready`` output
     - 4.157 / -1.963
     - 3.791 / -2.451
     - -0.366 / +0.488
   * - ``scan_in`` input
     - 10.861 / 2.233
     - 10.609 / 2.201
     - -0.252 / +0.032
   * - ``stat_rdata`` output
     - 6.275 / -0.653
     - 4.541 / -2.451
     - -1.734 / +1.798

In shift, ``dc_addr`` (-0.499), ``dc_valid`` (-0.484) and ``pkt_ready``
(-0.231) miss their minimums. The flat timing across both levels, which
times these same pins with both layouts' parasitics, passes; the tile's
budgets are narrower than what the top leaves, so the tile is signed off
against budgets that this top does not keep.

Late change's top, r43
----------------------

``make eco NUM_THREADS=8`` at commit b30b75e, rebuilt from synthesis
(netlist as r42's). Tree stage: 264 balancing buffers, then the trim (18
out). Route stage: the first global route ended with 1,001 overflowed
gcells (809 on met5), the global part's repairs left setup -0.188 ns on
the global routes, and the detailed part's global route ended with 804
(575 on met5). Detailed routing went from 19,575 violations to 325 by its
16th pass, and to one violation by about the 50th (the frozen top's
reached 0 at its 16th pass). The session ended before the route stage did,
so the late change's top has no routed database, no repair and no
sign-off in r43.
